#!/usr/bin/env python3
"""Compare the wire parasitics of two SPEF files of the same layout.

Usage: spef_compare.py A.spef B.spef [NET ...]

Prints the number of nets, the total capacitance and resistance of each file,
the spread of B's capacitance over A's on nets above 2 fF, B over A on the
clock nets (names with clk or clock), the nets that differ most, and the named
NETs. It is a measurement for the run records, not a pass or fail check. It
exits 1 when a file holds no net, when a net's header or a resistor line
cannot be read, or when the two files do not hold the same nets.
"""

import re
import sys


def load(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    caps = {}
    ress = {}
    net = None
    section = None
    units = {}
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("*C_UNIT", "*R_UNIT") and len(words) == 3:
                units[words[0]] = (float(words[1]), words[2].upper())
            if words[0] == "*D_NET":
                if len(words) != 3:
                    raise ValueError(f"{path}:{number}: unread net header: {line.strip()}")
                net = names.get(words[1], words[1])
                caps[net] = float(words[2])
                ress[net] = 0.0
                section = None
            elif words[0] == "*RES":
                section = "res"
            elif words[0] in ("*CAP", "*CONN"):
                section = None
            elif words[0] == "*END":
                net = None
                section = None
            elif net is None:
                if re.fullmatch(r"\*\d+", words[0]) and len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                if len(words) != 4:
                    raise ValueError(f"{path}:{number}: unread resistor: {line.strip()}")
                ress[net] += float(words[3])
    if not caps:
        raise ValueError(f"{path}: no *D_NET")
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise ValueError(f"{path}: units {units}, expected 1 PF and 1 OHM")
    return caps, ress


def quantile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main(argv):
    if len(argv) < 3:
        print(__doc__.strip().splitlines()[2])
        return 1
    try:
        cap_a, res_a = load(argv[1])
        cap_b, res_b = load(argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    if set(cap_a) != set(cap_b):
        only = sorted(set(cap_a) ^ set(cap_b))
        print(f"FAIL the files hold different nets ({len(only)} in one only, such as {only[0]})")
        return 1
    print(f"nets {len(cap_a)}")
    print(f"capacitance A {sum(cap_a.values()) * 1e3:.1f} fF, B {sum(cap_b.values()) * 1e3:.1f} fF in all")
    print(f"resistance A {sum(res_a.values()):.4g} ohm, B {sum(res_b.values()):.4g} ohm in all")
    ratios = sorted(cap_b[n] / cap_a[n] for n in cap_a if cap_a[n] > 0.002)
    if ratios:
        print(f"B over A on {len(ratios)} nets above 2 fF: 10th percentile {quantile(ratios, 0.1):.3f}, "
              f"median {quantile(ratios, 0.5):.3f}, 90th percentile {quantile(ratios, 0.9):.3f}")
    clocks = [n for n in cap_a if re.search(r"clk|clock", n, re.I)]
    if clocks:
        total_a = sum(cap_a[n] for n in clocks)
        total_b = sum(cap_b[n] for n in clocks)
        print(f"clock nets {len(clocks)}: A {total_a * 1e3:.1f} fF, B {total_b * 1e3:.1f} fF, B over A {total_b / total_a:.3f}")
    print("largest differences (fF, A then B):")
    for net in sorted(cap_a, key=lambda n: -abs(cap_b[n] - cap_a[n]))[:5]:
        print(f"  {net} {cap_a[net] * 1e3:.2f} {cap_b[net] * 1e3:.2f}")
    for net in argv[3:]:
        if net not in cap_a:
            print(f"FAIL no net {net}")
            return 1
        print(f"{net}: A {cap_a[net] * 1e3:.2f} fF {res_a[net]:.1f} ohm, B {cap_b[net] * 1e3:.2f} fF {res_b[net]:.1f} ohm")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
