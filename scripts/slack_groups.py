#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_groups.py    Setup endpoints by unit and pipeline stage
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

ENDPOINT = re.compile(r"^(?P<pin>\S+) \((?P<cell>[^)]+)\)\s+(?P<required>-?[\d.]+)\s+(?P<arrival>-?[\d.]+)\s+"
                      r"(?P<slack>-?[\d.]+) \((?P<state>MET|VIOLATED)\)$")
GROUP = re.compile(r"^max_delay/setup group (?P<clock>\S+)")
HEADER = re.compile(r"^(Endpoint\s.*|\s+Required\s+Actual|-+|\s*|\[(WARNING|INFO) \S+\] .*)$")


def place(pin):
    """unit with lane numbers folded, and the register's base name"""
    name = pin.rsplit("/", 1)[0]
    parts = re.split(r"\.(?![^\[]*\])", name)
    unit = re.sub(r"\[\d+\]", "[*]", parts[0]) if len(parts) > 1 else "(top)"
    register = parts[-1]
    register = re.sub(r"\$.*", "", register)
    register = re.sub(r"\[\d+\]", "", register)
    inner = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[1:-1])
    return unit, (inner + "." if inner else "") + register


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks -format end listing")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit", type=int, default=25, help="groups shown")
    args = parser.parse_args()

    clock = None
    groups = collections.defaultdict(list)
    unread = []
    with open(args.report) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip()
            found = GROUP.match(line)
            if found:
                clock = found["clock"]
                continue
            found = ENDPOINT.match(line)
            if found:
                if clock == args.clock:
                    groups[place(found["pin"])].append(float(found["slack"]))
                continue
            if not HEADER.match(line):
                unread.append(f"line {number}: {line}")

    if unread:
        print("slack_groups: lines not read", file=sys.stderr)
        print("\n".join(unread[:10]), file=sys.stderr)
        return 1
    if clock is None:
        print(f"slack_groups: no path group in {args.report}", file=sys.stderr)
        return 1

    total = sum(len(slacks) for slacks in groups.values())
    print(f"{'unit':<14} {'stage':<34} {'endpoints':>9} {'worst ps':>9} {'failing':>8}")
    for (unit, stage), slacks in sorted(groups.items(), key=lambda item: min(item[1]))[:args.limit]:
        failing = sum(1 for slack in slacks if slack < 0)
        print(f"{unit:<14} {stage:<34} {len(slacks):>9} {min(slacks):>9.1f} {failing:>8}")
    print(f"{total} {args.clock} endpoints in {len(groups)} groups, "
          f"{sum(1 for slacks in groups.values() for slack in slacks if slack < 0)} failing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
