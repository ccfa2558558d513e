# ------------------------------------------------------------------------------
# drc_tile_check.py    Flat tiles of the kit's DRC deck against one piece
# ------------------------------------------------------------------------------

# The full-die deck runs in flat tiles with a border that covers the widest
# reach of the rules it runs. This script cuts a window of the die, which the
# deck then runs on flat in one piece and in small tiles, and compares the two
# marker databases rule by rule as merged shapes: away from the tile edges
# every marker area of one must be that of the other. On the tile edges rules
# that filter edges by length may differ, since the tiles cut the edges, and
# drc-tile-lines runs strips along those edges in one piece; the differences
# there are reported and not judged. A tile border under a rule's reach
# loses or gains markers beyond the strips and fails. Both databases must be
# flat: a deep-mode report gives each cell's markers once, not per instance.

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb

from drc_bands import band_name, line_cores, read_band_list
from drc_full import rule_name


def cut(args):
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    box = db.DBox(*args.box).to_itype(layout.dbu)
    window = layout.cell(layout.clip(top.cell_index(), box))
    window.name = f"{top.name}_window"
    options = db.SaveLayoutOptions()
    options.select_cell(window.cell_index())
    layout.write(args.out, options)
    print(f"drc-tile-check: window {' '.join(f'{value:g}' for value in args.box)} um of {args.gds}")
    return 0


# Markers of one database as a merged region per rule, in database units of
# 1 nm. Edge pairs become the polygons they span, and a degenerate one (on
# one line) is grown by 1 nm so that it keeps an area.
def marker_regions(path):
    database = rdb.ReportDatabase("")
    database.load(path)
    regions = {}
    counts = {}
    top = database.top_cell_name
    for item in database.each_item():
        if database.cell_by_id(item.cell_id()).name() != top:
            raise ValueError(f"{path}: a marker lies in cell {database.cell_by_id(item.cell_id()).name()}, "
                             "not in the top cell; the report is not flat")
        rule = rule_name(database, item)
        region = regions.setdefault(rule, db.Region())
        counts[rule] = counts.get(rule, 0) + 1
        for value in item.each_value():
            if value.is_polygon():
                region.insert(value.polygon().to_itype(0.001))
            elif value.is_box():
                region.insert(db.Box(value.box().to_itype(0.001)))
            elif value.is_edge_pair():
                pair = value.edge_pair().to_itype(0.001)
                polygon = pair.polygon(0)
                if polygon.area() == 0:
                    polygon = db.Polygon(polygon.bbox().enlarged(1, 1))
                region.insert(polygon)
            elif value.is_edge():
                edge = value.edge().to_itype(0.001)
                region.insert(db.Polygon(edge.bbox().enlarged(1, 1)))
            else:
                raise ValueError(f"{path}: marker of rule {rule} is neither shape nor edge")
    for region in regions.values():
        region.merge()
    return regions, counts


# Strips of the tile edges in the window, in units of 1 nm
def edge_strips(args):
    window = db.DBox(*args.box).to_itype(0.001)
    strips = db.Region()
    if args.line_core > 0:
        for core in line_cores(window, round(args.tile * 1000), round(args.tile_border * 1000),
                               round(args.line_core * 1000)):
            strips.insert(core)
    return strips.merged()


def compare(args):
    whole, whole_counts = marker_regions(args.whole)
    tiled, tiled_counts = marker_regions(args.tiled)
    strips = edge_strips(args)
    lines = [f"{'rule':30} {'whole':>8} {'tiled':>8}  {'differing area (nm2)':>22}  {'on tile edges':>14}"]
    faults = []
    for rule in sorted(set(whole) | set(tiled)):
        one = whole.get(rule, db.Region())
        other = tiled.get(rule, db.Region())
        differ = one ^ other
        away = (differ - strips).area()
        lines.append(f"{rule:30} {whole_counts.get(rule, 0):8} {tiled_counts.get(rule, 0):8}  {away:22}  "
                     f"{(differ & strips).area():14}")
        if away:
            faults.append(rule)
    summary = (f"drc-tile-check: {len(set(whole) | set(tiled))} rules with markers, {len(faults)} differ "
               f"away from the tile edges (strips of {2 * args.line_core:g} um on the edges of tiles of "
               f"{args.tile:g} um with a border of {args.tile_border:g} um)")
    text = "\n".join(lines + [summary] + [f"drc-tile-check: {rule} differs" for rule in faults])
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    print(text)
    if not whole_counts:
        print("drc-tile-check: the whole window has no marker, so it tests nothing")
        faults.append("no marker")
    print("drc-tile-check: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


# The full-die run in tiles against drc-tile-lines' strips in one piece,
# within the strip cores, rule by rule: a report of the area that each has
# alone, in nm2. Each strip's markers count only in its own core.
def strips(args):
    setup, bands = read_band_list(args.folder)
    scale = round(0.001 / float(setup["dbu"][0]))
    cores = db.Region()
    pieces = {}
    for index, core in bands:
        region = db.Region(db.Box(core.left // scale, core.bottom // scale, core.right // scale, core.top // scale))
        cores.insert(region)
        regions, _ = marker_regions(f"{args.folder}/{band_name(index)}.lyrdb")
        for rule, markers in regions.items():
            pieces.setdefault(rule, db.Region()).insert(markers & region)
    cores.merge()
    tiled, _ = marker_regions(args.tiled)
    lines = [f"{'rule':30} {'tiles only':>12} {'one piece only':>15} {'tiles (nm2)':>14} {'one piece (nm2)':>16}"]
    differ = 0
    for rule in sorted(set(tiled) | set(pieces)):
        one = tiled.get(rule, db.Region()) & cores
        other = pieces.get(rule, db.Region()).merged()
        if one.is_empty() and other.is_empty():
            continue
        only_tiled, only_piece = (one - other).area(), (other - one).area()
        differ += bool(only_tiled or only_piece)
        lines.append(f"{rule:30} {only_tiled:12} {only_piece:15} {one.area():14} {other.area():16}")
    lines.append(f"drc-tile-lines: {differ} rules differ in the strip cores between tiles and one piece")
    text = "\n".join(lines)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Generated by scripts/drc_tile_check.py from {args.tiled} and {args.folder}\n\n{text}\n")
    print(text)
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cutter = commands.add_parser("cut")
    cutter.add_argument("gds")
    cutter.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    cutter.add_argument("--out", required=True)
    comparer = commands.add_parser("compare")
    comparer.add_argument("whole")
    comparer.add_argument("tiled")
    comparer.add_argument("--out")
    comparer.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    comparer.add_argument("--tile", type=float, required=True, help="tile size of the tiled run in um")
    comparer.add_argument("--tile-border", type=float, required=True, help="tile border of the tiled run in um")
    comparer.add_argument("--line-core", type=float, required=True,
                          help="half-width in um of the strips on the tile edges, 0 for none")
    striper = commands.add_parser("strips")
    striper.add_argument("tiled", help="report database of the tiled full-die run")
    striper.add_argument("folder", help="band folder of drc-tile-lines")
    striper.add_argument("--out")
    args = parser.parse_args()
    try:
        return {"cut": cut, "compare": compare, "strips": strips}[args.command](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc-tile-check: {error}")
        print("drc-tile-check: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
