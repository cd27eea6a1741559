#!/usr/bin/env python3
"""Bound on what clock gates on register groups could save, from a sign-off power run.

    gating_estimate.py SIGNOFF_OUT [MIN_FLOPS] [MAX_DUTY]

A group is one register word of the RTL with a load enable: the flops whose
names share everything but the last bit index and end in synthesis's enable
suffix ($_DFFE_). Flops behind a clock gate already are not in any group.
Each group of MIN_FLOPS (8) or more is a candidate when its busiest bit changes
on fewer than MAX_DUTY (0.5) of its clock's cycles. The enable is high on at
least that share of the cycles, and a flop's internal power is at least its
clock pin's, so the saving of each group is at most its flops' internal power
times one less that share. One flop's clock power per group is taken off for
the gate. The result is an upper bound, not a measured saving.

It exits 1 if a file is missing or a line can't be read.
"""

import os
import re
import sys
from collections import defaultdict

ENABLE_FLOP = re.compile(r"^(.*?)(\[\d+\])?\$_DFFE_\w+$")


def fail(message):
    print(f"FAIL gating estimate: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (2, 3, 4):
        print(__doc__)
        sys.exit(2)
    out = sys.argv[1]
    min_flops = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    max_duty = float(sys.argv[3]) if len(sys.argv) > 3 else 0.5

    activity = {}
    path = os.path.join(out, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"no {path}")
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                fail(f"activity line not read: {line.strip()}")
            name = match.group(1).replace("\\", "")
            activity[name] = float(match.group(2))

    path = os.path.join(out, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no {path}")
    groups = defaultdict(list)
    flops = 0
    flop_power = 0.0
    with open(path) as handle:
        next(handle)
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"instances.tsv line {number} has {len(fields)} fields")
            name, cell = fields[0], fields[1]
            if not cell.startswith(("SDF", "DFF")):
                continue
            flops += 1
            internal = float(fields[2]) * 1e3
            flop_power += internal
            match = ENABLE_FLOP.match(name)
            if not match:
                continue
            clock = activity.get(name + ".CLK")
            change = activity.get(name + ".QN", activity.get(name + ".Q"))
            if clock is None or change is None:
                fail(f"no activity of {name}")
            if clock == 0:
                continue
            groups[match.group(1)].append((internal, change / (clock / 2)))

    candidates = []
    for word, bits in groups.items():
        if len(bits) < min_flops:
            continue
        duty = max(share for _, share in bits)
        if duty >= max_duty:
            continue
        power = sum(internal for internal, _ in bits)
        saving = power * (1 - duty) - power / len(bits)
        candidates.append((saving, word, len(bits), duty, power))
    candidates.sort(reverse=True)

    total = sum(max(saving, 0.0) for saving, *_ in candidates)
    enabled = sum(len(bits) for bits in groups.values())
    print(f"Register groups of {out}: {flops} flops, {flop_power:.2f} mW internal; "
          f"{enabled} flops with a load enable in {len(groups)} words")
    print(f"  candidates ({min_flops} flops or more, busiest bit under {max_duty:.0%} of cycles): "
          f"{len(candidates)} words, {sum(c[2] for c in candidates)} flops, "
          f"{sum(c[4] for c in candidates):.2f} mW internal")
    print(f"  saving at most {total:.2f} mW")
    for saving, word, count, duty, power in candidates[:15]:
        print(f"    {word:<50} {count:4d} flops  busiest bit {duty:6.1%}  {power:6.3f} mW  at most {saving:6.3f} mW")
    print("PASS gating estimate")


if __name__ == "__main__":
    main()
