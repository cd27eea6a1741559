#!/usr/bin/env python3
"""Supply feed points for the IR drop check, where the SoC's M8 straps cross our M7 straps."""

import re
import sys

PITCH = 30.0
# The rails' M8 straps interleave: VDD's sit half a pitch above VSS's.
FIRST = {"VDD": 15.0, "VSS": 0.0}


def m7_straps(def_text):
    """(net, x, y_low, y_high) in microns for every vertical M7 stripe."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    special = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    straps = []
    for block in re.split(r"\n\s*- ", special)[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(
                r"M7 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 == x2:
                straps.append((net, int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return straps


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py DESIGN.def OUTPUT.toml")
    design, output = sys.argv[1:]
    with open(design) as handle:
        straps = m7_straps(handle.read())
    points = {net: [] for net in FIRST}
    for net, x, low, high in straps:
        if net not in points:
            continue
        y = FIRST[net]
        while y <= high:
            if y >= low:
                points[net].append((x, y))
            y += PITCH
    for net, found in points.items():
        if not found:
            sys.exit(f"no M7 strap of {net} in {design}")

    lines = [
        "# Feed points of the supply: where the SoC's M8 straps, one of each rail every",
        f"# 30 um, cross our M7 straps. Written by signoff/power_sources.py from {design}.",
        "[power.sources]",
    ]
    for net, found in points.items():
        lines.append(f"{net} = [")
        lines.extend(f'  ["M7", {x:.3f}, {y:.3f}],' for x, y in sorted(found))
        lines.append("]")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{output}: " + ", ".join(f"{len(found)} points on {net}" for net, found in points.items()))


if __name__ == "__main__":
    main()
