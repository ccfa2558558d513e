#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_vt.py    Threshold shares of the placed standard cells
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--skip", default="FILLER TAPCELL", help="master prefixes of physical-only cells")
    parser.add_argument("--max-slvt-pct", type=float, required=True)
    args = parser.parse_args()

    skip = tuple(args.skip.split())
    counts = collections.Counter()
    others = collections.Counter()
    declared = None
    seen = 0
    try:
        inside = False
        for line in open(args.def_file):
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                inside = True
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            seen += 1
            master = match.group(2)
            if master.startswith(skip):
                continue
            flavor = FLAVOR.search(master)
            if flavor:
                counts[flavor.group(1)] += 1
            else:
                others[master] += 1
    except (OSError, ValueError) as error:
        print(f"check-vt: {error}")
        print("check-vt: FAIL")
        return 1
    if declared is None or seen != declared:
        print(f"check-vt: {args.def_file} declares {declared} components, {seen} read")
        print("check-vt: FAIL")
        return 1

    cells = sum(counts.values())
    if not cells:
        print("check-vt: no standard cell found")
        print("check-vt: FAIL")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"check-vt: {cells} standard cells, fill and taps aside; other cells {sum(others.values())} "
          f"({', '.join(sorted(others))})")
    for flavor in ("R", "L", "SL"):
        print(f"check-vt: {NAMES[flavor]:5s} {counts[flavor]:7d}  {100.0 * counts[flavor] / cells:5.1f} %")
    print(f"check-vt: SLVT share {share:.1f} % (limit {args.max_slvt_pct:g} %)")
    print("check-vt: " + ("PASS" if share <= args.max_slvt_pct else "FAIL"))
    return 0 if share <= args.max_slvt_pct else 1


if __name__ == "__main__":
    sys.exit(main())
