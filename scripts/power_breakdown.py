#!/usr/bin/env python3
"""Power of a signed-off layout by class, by unit and by SRAM, for the run records.

    power_breakdown.py SIGNOFF_OUT CONFIG

SIGNOFF_OUT is the folder of a sign-off run that made its power check
(build/signoff/NAME): its report.json gives the figures by class, its
power/instances.tsv the power of each instance, and its activity/activity.tcl
the activity that the power was computed with, from which each SRAM port's
enable duty (the share of the workload that the enable is high) is read.
CONFIG is the sign-off configuration of that run, whose files give the power
that sign-off adds to each SRAM ([power.macro_mw]), which instances.tsv leaves
out.

Every figure is printed in mW. The script exits 1 if a file is missing, a
line can't be read, a figure is absent, or the instances don't add up to the
sign-off figure within 0.1 mW.
"""

import json
import os
import re
import sys
import tomllib
from collections import defaultdict

# Enable pins of the SRAM macros, by the clock pin that each qualifies
ENABLES = {"wen_in": "wclk", "ren_in": "rclk", "ce_in": "clk"}
CLASSES = ["clock", "sequential", "combinational", "macro"]


def fail(message):
    print(f"FAIL power breakdown: {message}")
    sys.exit(1)


def macro_addition(config):
    """[power.macro_mw] of a configuration and the files that it includes"""
    if not os.path.isfile(config):
        fail(f"no {config}")
    with open(config, "rb") as handle:
        data = tomllib.load(handle)
    added = dict(data.get("power", {}).get("macro_mw", {}))
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added.update(macro_addition(include))
    return added


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as handle:
        return handle.read().splitlines()


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    out = sys.argv[1]
    macro_mw = macro_addition(sys.argv[2])

    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        fail(f"no {report_path}")
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    needed = ["power_mw", "leakage_power_mw", "workload_ns"] + [f"{name}_power_mw" for name in CLASSES]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"figures missing from {report_path}: {', '.join(missing)}")

    # Instances
    units = defaultdict(lambda: [0.0, 0])
    macros = {}
    lines = read_lines(os.path.join(out, "power", "instances.tsv"))
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail("instances.tsv has no header of the expected columns")
    total = 0.0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {number} has {len(fields)} fields")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
        except ValueError:
            fail(f"instances.tsv line {number}: {line}")
        total += power
        if cell.startswith("fake"):
            macros[name] = {"cell": cell, "internal": internal, "switching": switching,
                            "leakage": leakage, "total": power, "duty": {}}
            continue
        unit = name.split(".")[0] if "." in name else "chan (top)"
        units[unit][0] += power
        units[unit][1] += 1
    if not macros:
        fail("no SRAM in instances.tsv")

    # Enable duties
    pattern = re.compile(r'^set "::so::activity\((\S+)\)" \{(\S+) (\S+)\}$')
    for line in read_lines(os.path.join(out, "activity", "activity.tcl")):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"activity line not read: {line}")
        pin_name, _, duty = match.groups()
        instance, _, pin = pin_name.rpartition(".")
        if instance in macros and pin in ENABLES:
            macros[instance]["duty"][ENABLES[pin]] = float(duty)
    for name, macro in macros.items():
        if not macro["duty"]:
            fail(f"no enable activity of {name}")

    # Figures by class
    power = figures["power_mw"]
    print(f"Power of {out}: {power:.1f} mW over a workload of {figures['workload_ns']:.0f} ns")
    print("  by class (sign-off figures):")
    for name in CLASSES:
        print(f"    {name:<14} {figures[name + '_power_mw']:8.2f}")
    print(f"    {'(leakage, in all)':<14} {figures['leakage_power_mw']:8.2f}")
    views = sum(macro["total"] for macro in macros.values())
    missing = sorted({macro["cell"] for macro in macros.values()} - set(macro_mw))
    if missing:
        fail(f"no power.macro_mw for {', '.join(missing)} in {sys.argv[2]}")
    added = sum(macro_mw[macro["cell"]] for macro in macros.values())
    print(f"  SRAMs: {figures['macro_power_mw']:.2f} = {views:.2f} from their views "
          f"+ {added:.2f} added by sign-off ({len(macros)} SRAMs)")
    if abs(figures["macro_power_mw"] - views - added) > 0.1:
        fail(f"SRAM power {figures['macro_power_mw']:.2f} is not the views' {views:.2f} and {added:.2f} added")
    if abs(total + added - power) > 0.1:
        fail(f"instances add up to {total + added:.2f} mW with the SRAM addition, against {power:.2f}")
    print(f"  standard cells: {power - figures['macro_power_mw']:.2f}")

    print("  by unit (standard cells):")
    for unit, (unit_power, count) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"    {unit:<14} {unit_power:8.2f}  {count:6d} cells")

    print("  by SRAM (views only; duty of each clock pin's enable over the workload):")
    for name in sorted(macros):
        macro = macros[name]
        duties = "  ".join(f"{pin} {duty * 100:5.1f}%" for pin, duty in sorted(macro["duty"].items()))
        print(f"    {name:<34} {macro['cell']:<20} {macro['total']:6.2f}"
              f" (internal {macro['internal']:.2f}, leakage {macro['leakage']:.3f})  {duties}")
    print("PASS power breakdown")


if __name__ == "__main__":
    main()
