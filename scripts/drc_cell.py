# ------------------------------------------------------------------------------
# drc_cell.py    One kit cell alone for the kit's DRC deck
# ------------------------------------------------------------------------------

# A marker of the full-die run in a rule that the sign-off's list does not
# name is traced to its cause here: the cell under the marker is cut out of
# the kit's GDS alone, the deck runs on it, and its markers by rule, in the
# cell's own coordinates, show whether the cell's drawing breaks the rule by
# itself.

import argparse
import glob
import os
import sys
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

from drc_full import rule_name


def cut(args):
    found = []
    for path in sorted(glob.glob(os.path.join(args.gds_dir, "*.gds"))):
        layout = db.Layout()
        layout.read(path)
        if layout.has_cell(args.cell):
            found.append((path, layout))
    if not found:
        raise ValueError(f"no GDS in {args.gds_dir} holds cell {args.cell}")
    if len(found) > 1:
        raise ValueError(f"cell {args.cell} is in {len(found)} GDS files: {', '.join(path for path, _ in found)}")
    path, layout = found[0]
    cell = layout.cell(args.cell)
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(args.out, options)
    print(f"drc-cell: {args.cell} from {path}, box {cell.dbbox()}")
    return 0


def markers(args):
    database = rdb.ReportDatabase("")
    database.load(args.markers)
    counts = Counter()
    lines = []
    for item in database.each_item():
        rule = rule_name(database, item)
        counts[rule] += 1
        for value in item.each_value():
            lines.append(f"drc-cell:   {rule:24} {value.to_s()}")
    print("\n".join(lines))
    print(f"drc-cell: {sum(counts.values())} markers in {len(counts)} rules"
          + "".join(f", {rule} {count}" for rule, count in sorted(counts.items())))
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("cut")
    step.add_argument("cell")
    step.add_argument("--gds-dir", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("markers")
    step.add_argument("markers")
    args = parser.parse_args()
    try:
        return cut(args) if args.step == "cut" else markers(args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc-cell: {error}")
        print("drc-cell: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
