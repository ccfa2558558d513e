#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_groups.py    Power table by group from the timer's report
# ------------------------------------------------------------------------------

import argparse
import json
import pathlib
import re
import sys
import tomllib

GROUPS = ["clock", "sequential", "combinational", "macro"]


def fail(message):
    sys.exit(f"power_groups: FAIL {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--min-annotated", type=float, default=95.0)
    parser.add_argument("--signoff")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--max-mw", type=float, help="limit of the total, stated macro power included")
    args = parser.parse_args()

    text = pathlib.Path(args.report).read_text()
    pins = re.search(r"^pins (\d+) (\d+) annotated$", text, re.M)
    corner = re.search(r"^corner (\S+)$", text, re.M)
    if not pins or not corner:
        fail(f"no pin count or corner in {args.report}")
    total_pins, annotated = int(pins.group(1)), int(pins.group(2))
    if total_pins == 0 or 100.0 * annotated / total_pins < args.min_annotated:
        fail(f"{annotated} of {total_pins} pins annotated, at least {args.min_annotated} % needed")

    # Watts from the timer, in mW from here on
    groups = {}
    for name in GROUPS:
        match = re.search(rf"^group {name} (\S+) (\S+) (\S+) (\d+)$", text, re.M)
        if not match:
            fail(f"no group {name} in {args.report}")
        groups[name] = [float(match.group(index)) * 1e3 for index in (1, 2, 3)] + [int(match.group(4))]
    timer = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
    if not timer:
        fail(f"no report_power total in {args.report}")
    timer_total = float(timer.group(4)) * 1e3
    cell_total = sum(sum(values[:3]) for values in groups.values())
    if abs(cell_total - timer_total) > 1e-3 * max(timer_total, 1e-9):
        fail(f"groups add up to {cell_total:.4f} mW, report_power gives {timer_total:.4f} mW")

    # The stated macro power comes on top of Liberty's, as in the sign-off
    limits = tomllib.loads(pathlib.Path(args.limits).read_text())
    stated = limits.get("power", {}).get("macro_mw", {})
    netlist = pathlib.Path(args.netlist).read_text()
    stated_mw = 0.0
    stated_text = []
    for macro, value in sorted(stated.items()):
        count = len(re.findall(rf"^\s*{macro}\s", netlist, re.M))
        stated_mw += count * value
        stated_text.append(f"{count} x {value} mW {macro}")
    total = cell_total + stated_mw

    print(f"power: {args.label}, {annotated} of {total_pins} pins annotated")
    print(f"{'Group':<16}{'Cells':>8}{'Internal':>11}{'Switching':>11}{'Leakage':>11}{'Total':>11}  (mW)")
    for name in GROUPS:
        internal, switching, leakage, count = groups[name]
        print(f"{name:<16}{count:>8}{internal:>11.3f}{switching:>11.3f}{leakage:>11.3f}"
              f"{internal + switching + leakage:>11.3f}")
    print(f"{'stated macro':<16}{'':>8}{'':>11}{'':>11}{'':>11}{stated_mw:>11.3f}  {', '.join(stated_text)}")
    leakage = sum(values[2] for values in groups.values())
    print(f"{'total':<16}{'':>8}{'':>11}{'':>11}{leakage:>11.3f}{total:>11.3f}  "
          f"({total / 0.63:.1f} mA at 0.63 V)")

    if args.max_mw is not None:
        verdict = "PASS" if total <= args.max_mw else "FAIL"
        print(f"power: total {total:.3f} mW, limit {args.max_mw:.3f} mW, {verdict}")
        if total > args.max_mw:
            fail(f"total {total:.3f} mW over the limit of {args.max_mw:.3f} mW")

    if args.signoff:
        report = json.loads(pathlib.Path(args.signoff).read_text())
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"no power_mw in {args.signoff}")
        reference = figures["power_mw"]
        difference = 100.0 * (total - reference) / reference
        line = f"power: total {total:.3f} mW against the sign-off's {reference:.3f} mW, {difference:+.2f} %"
        for name in GROUPS:
            key = f"{name}_power_mw"
            if key in figures:
                line += f"; {name} {figures[key]:.3f}"
        print(line)
        if abs(difference) > args.tolerance:
            fail(f"total differs from the sign-off's by {difference:+.2f} %, limit {args.tolerance} %")


if __name__ == "__main__":
    main()
