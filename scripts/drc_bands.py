# ------------------------------------------------------------------------------
# drc_bands.py    Kit's deck over the die band by band
# ------------------------------------------------------------------------------

import argparse
import os
import signal
import subprocess
import sys
import time
from collections import Counter

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_seam import die_box  # noqa: E402
from drc_full import read_stock_list, rule_name  # noqa: E402

BAND_LIST = "bands.txt"


def band_name(index):
    return f"band_{index:02d}"


# The last core takes the remainder, so no core is under half a step
def cuts(low, high, step):
    if step <= 0:
        return [low, high]
    count = max(1, round((high - low) / step))
    return [low + i * step for i in range(count)] + [high]


# ------------------------------------------------------------------------------
# Cut
# ------------------------------------------------------------------------------

# Band cores tile the die, rows from the south edge and, with a width given,
# columns from the west edge. Each band's GDS holds its core grown by the
# border on every side, clipped out of the top cell with its hierarchy kept.
def cut(args):
    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        raise ValueError(f"{args.gds} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    dbu = layout.dbu
    die = die_box(layout, top)

    border = round(args.border / dbu)
    rows = cuts(die.bottom, die.top, round(args.height / dbu))
    columns = cuts(die.left, die.right, round(args.width / dbu) if args.width else 0)

    os.makedirs(args.out, exist_ok=True)
    lines = [f"gds {os.path.abspath(args.gds)}",
             f"dbu {dbu:.9g}",
             f"die {die.left} {die.bottom} {die.right} {die.top}",
             f"border {border}"]
    if not args.tile_lines and args.height <= 0:
        raise ValueError("neither a band height nor tile lines given")
    if args.tile_lines:
        cores = line_cores(die, round(args.tile_lines / dbu), round(args.tile_border / dbu),
                           round(args.line_core / dbu), round(args.line_piece / dbu))
    else:
        cores = [db.Box(left, bottom, right, top_edge)
                 for bottom, top_edge in zip(rows, rows[1:]) for left, right in zip(columns, columns[1:])]
    index = 0
    for core in cores:
        region = core.enlarged(border, border)
        clipped = layout.cell(layout.clip(top.cell_index(), region))
        clipped.name = f"{top.name}_{band_name(index)}"
        options = db.SaveLayoutOptions()
        options.select_cell(clipped.cell_index())
        layout.write(os.path.join(args.out, band_name(index) + ".gds"), options)
        lines.append(f"band {index} {core.left} {core.bottom} {core.right} {core.top}")
        index += 1

    with open(os.path.join(args.out, BAND_LIST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.tile_lines:
        print(f"drc-bands: {index} strips of {2 * args.line_core:g} um"
              + (f" in pieces of {args.line_piece:g} um" if args.line_piece else "")
              + f" along the edges of tiles of "
              f"{args.tile_lines:g} um with a border of {args.tile_border:g} um, border {args.border:g} um, "
              f"cut from {args.gds}")
    else:
        print(f"drc-bands: {index} bands of {args.height:g} um"
              + (f" by {args.width:g} um" if args.width else " across the die")
              + f", border {args.border:g} um, cut from {args.gds}")
    return 0


# Strips along the inner tile edges of a tiled deck run, for the rules whose
# markers on a tile edge differ from a run in one piece (edge lengths are cut
# at tile edges). The deck lays its tiles over the die grown by the tile
# border, as many as cover it, centred on the die; vertical strips come first,
# then horizontal ones, each the core half-width either side of the edge and
# across the die, or cut into pieces along the edge.
def pairwise(values):
    return list(zip(values, values[1:]))


def line_cores(die, tile, tile_border, half, piece=0):
    cores = []
    for low, high, vertical in ((die.left, die.right, True), (die.bottom, die.top, False)):
        count = -(-(high - low + 2 * tile_border) // tile)
        origin = (low + high - count * tile) // 2
        for step in range(1, count):
            edge = origin + step * tile
            if not low < edge < high:
                continue
            if vertical:
                cores += [db.Box(edge - half, start, edge + half, end)
                          for start, end in pairwise(cuts(die.bottom, die.top, piece))]
            else:
                cores += [db.Box(start, edge - half, end, edge + half)
                          for start, end in pairwise(cuts(die.left, die.right, piece))]
    if not cores:
        raise ValueError("the tiles have no edge inside the die")
    return cores


def read_band_list(folder):
    path = os.path.join(folder, BAND_LIST)
    setup = {}
    bands = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "band" and len(words) == 6:
                bands.append((int(words[1]), db.Box(*(int(word) for word in words[2:]))))
            elif words[0] in ("gds", "dbu", "die", "border") and len(words) >= 2:
                setup[words[0]] = words[1:]
            else:
                raise ValueError(f"{path}:{number}: not a band line")
    for key in ("gds", "dbu", "die", "border"):
        if key not in setup:
            raise ValueError(f"{path}: no {key} line")
    if not bands or [index for index, _ in bands] != list(range(len(bands))):
        raise ValueError(f"{path}: bands missing or out of order")
    return setup, bands


# ------------------------------------------------------------------------------
# Run
# ------------------------------------------------------------------------------

# Resident memory of a band's whole process group, in kB
def resident_kb(group):
    total = 0
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            if int(fields[2]) != group:
                continue
            with open(f"/proc/{entry}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except (OSError, IndexError, ValueError):
            continue
    return total


def start_band(folder, index, command):
    name = band_name(index)
    paths = {kind: os.path.abspath(os.path.join(folder, f"{name}.{kind}")) for kind in ("gds", "lyrdb", "log", "usage")}
    for kind in ("lyrdb", "log", "usage"):
        if os.path.exists(paths[kind]):
            os.remove(paths[kind])
    log = open(paths["log"], "w")
    process = subprocess.Popen(command + ["-rd", f"in_gds={paths['gds']}", "-rd", f"report_file={paths['lyrdb']}"],
                               stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    log.close()
    print(f"drc-bands: {name} started")
    return {"index": index, "process": process, "paths": paths, "start": time.monotonic(), "peak": 0, "stop": None}


def finish_band(band, status, rusage):
    elapsed = time.monotonic() - band["start"]
    peak = max(band["peak"], rusage.ru_maxrss)
    paths = band["paths"]
    if band["stop"]:
        result = band["stop"]
    elif not os.WIFEXITED(status) or os.WEXITSTATUS(status) != 0:
        result = f"signal-{os.WTERMSIG(status)}" if os.WIFSIGNALED(status) else f"exit-{os.WEXITSTATUS(status)}"
    elif not os.path.isfile(paths["lyrdb"]):
        result = "no-report"
    else:
        with open(paths["log"], errors="replace") as handle:
            result = "error" if any(line.startswith("ERROR") for line in handle) else "done"
    with open(paths["usage"], "w") as handle:
        handle.write(f"{result} {elapsed:.1f} {peak}\n")
    print(f"drc-bands: {band_name(band['index'])} {result} in {elapsed:.0f} s, peak {peak / 1024 ** 2:.2f} GB")
    return result


# Bands run side by side up to the job count. The memory limit holds for all
# running bands together, and the largest is stopped first, because the
# machine is shared with layout runs.
def run(args):
    _, bands = read_band_list(args.folder)
    wanted = [index for index, _ in bands]
    if args.only:
        wanted = [int(word) for word in args.only.replace(",", " ").split()]
        unknown = [index for index in wanted if index >= len(bands) or index < 0]
        if unknown:
            raise ValueError(f"no band {unknown[0]}")
    command = args.command
    if not command:
        raise ValueError("no deck command after --")
    limit_kb = args.memory * 1024 ** 2

    waiting = list(wanted)
    running = []
    failed = 0
    while waiting or running:
        while waiting and len(running) < args.jobs:
            running.append(start_band(args.folder, waiting.pop(0), command))
        time.sleep(2)

        for band in running:
            band["resident"] = resident_kb(band["process"].pid)
            band["peak"] = max(band["peak"], band["resident"])
            if args.timeout and time.monotonic() - band["start"] > args.timeout * 60 and not band["stop"]:
                band["stop"] = "stopped-time"
                os.killpg(band["process"].pid, signal.SIGKILL)
        alive = [band for band in running if not band["stop"]]
        if alive and sum(band["resident"] for band in alive) > limit_kb:
            largest = max(alive, key=lambda band: band["resident"])
            largest["stop"] = "stopped-memory"
            os.killpg(largest["process"].pid, signal.SIGKILL)

        for band in list(running):
            pid, status, rusage = os.wait4(band["process"].pid, os.WNOHANG)
            if pid:
                band["process"].returncode = status
                failed += finish_band(band, status, rusage) != "done"
                running.remove(band)
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------

def marker_boxes(path, dbu):
    database = rdb.ReportDatabase("")
    database.load(path)
    boxes = []
    for item in database.each_item():
        rule = rule_name(database, item)
        box = db.DBox()
        for value in item.each_value():
            if value.is_polygon():
                box += value.polygon().bbox()
            elif value.is_edge_pair():
                box += value.edge_pair().bbox()
            elif value.is_edge():
                box += value.edge().bbox()
            elif value.is_box():
                box += value.box()
        if not rule:
            raise ValueError(f"{path}: marker without a rule name")
        if box.empty():
            raise ValueError(f"{path}: marker of rule {rule} without geometry")
        boxes.append((rule, box.to_itype(dbu)))
    return boxes


# A marker counts in the band whose core holds the centre of its box. Cores
# are half open and the outer ones reach past the die, so a marker that two
# bands report counts once.
def in_core(box, core, die):
    twice_x = box.left + box.right
    twice_y = box.bottom + box.top
    return ((core.left == die.left or twice_x >= 2 * core.left)
            and (core.right == die.right or twice_x < 2 * core.right)
            and (core.bottom == die.bottom or twice_y >= 2 * core.bottom)
            and (core.top == die.top or twice_y < 2 * core.top))


def read_usage(path):
    with open(path) as handle:
        words = handle.read().split()
    if len(words) != 3:
        raise ValueError(f"{path}: not a status, time and peak")
    return words[0], float(words[1]), int(words[2])


def judge(args):
    setup, bands = read_band_list(args.folder)
    dbu = float(setup["dbu"][0])
    die = db.Box(*(int(word) for word in setup["die"]))
    border = int(setup["border"][0])
    stock = read_stock_list(args.stock)

    faults = []
    counts = Counter()
    seen = Counter()
    rows = []
    for index, core in bands:
        name = band_name(index)
        usage = os.path.join(args.folder, f"{name}.usage")
        report = os.path.join(args.folder, f"{name}.lyrdb")
        row = {"name": name, "core": core, "status": "not-run", "time": None, "peak": None,
               "region": None, "counted": None}
        rows.append(row)
        if not os.path.isfile(usage):
            faults.append(f"{name}: not run")
            continue
        row["status"], row["time"], row["peak"] = read_usage(usage)
        if row["status"] != "done":
            faults.append(f"{name}: deck {row['status']}")
            continue
        try:
            boxes = marker_boxes(report, dbu)
        except (OSError, RuntimeError, ValueError) as error:
            row["status"] = "unread"
            faults.append(f"{name}: {error}")
            continue
        row["region"] = len(boxes)
        row["counted"] = 0
        for rule, box in boxes:
            key = (rule, box.left, box.bottom, box.right, box.top)
            seen[key] += 1
            if in_core(box, core, die):
                counts[rule] += 1
                row["counted"] += 1

    def microns(value):
        return f"{value * dbu:.2f}"

    band_lines = [f"{'band':8} {'core x':>15} {'core y':>15} {'status':>14} {'time s':>8} {'peak GB':>8} "
                  f"{'markers':>9} {'counted':>9}"]
    for row in rows:
        core = row["core"]
        band_lines.append(
            f"{row['name']:8} {microns(core.left) + '-' + microns(core.right):>15} "
            f"{microns(core.bottom) + '-' + microns(core.top):>15} {row['status']:>14} "
            f"{'-' if row['time'] is None else format(row['time'], '.0f'):>8} "
            f"{'-' if row['peak'] is None else format(row['peak'] / 1024 ** 2, '.2f'):>8} "
            f"{'-' if row['region'] is None else row['region']:>9} "
            f"{'-' if row['counted'] is None else row['counted']:>9}")

    rule_lines = [f"{'rule':30} {'markers':>9}  stock"]
    for rule in sorted(set(counts) | stock):
        rule_lines.append(f"{rule:30} {counts.get(rule, 0):9}  {'yes' if rule in stock else 'no'}")
    for rule in sorted(rule for rule in counts if rule not in stock):
        faults.append(f"{rule}: {counts[rule]} markers, not a stock rule")

    finished = [row for row in rows if row["counted"] is not None]
    shared = sum(1 for count in seen.values() if count > 1)
    stock_markers = sum(count for rule, count in counts.items() if rule in stock)
    summary = [f"drc-bands: {len(finished)} of {len(rows)} bands judged, border {microns(border)} um",
               f"drc-bands: {sum(counts.values())} markers in {len(counts)} rules, "
               f"{stock_markers} of them in {len(set(counts) & stock)} of the {len(stock)} stock rules",
               f"drc-bands: {shared} markers reported by more than one band, each counted once"]
    if finished:
        summary.append(f"drc-bands: longest band {max(row['time'] for row in finished) / 60:.1f} min, "
                       f"highest peak {max(row['peak'] for row in finished) / 1024 ** 2:.2f} GB")
    summary += [f"  {fault}" for fault in faults]
    summary.append("drc-bands: " + ("FAIL" if faults else "PASS"))

    for line in band_lines + [""] + rule_lines:
        print(f"drc-bands:   {line}" if line else "")
    print("\n".join(summary))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(f"# Generated by scripts/drc_bands.py from {args.folder} ({setup['gds'][0]})\n\n")
            handle.write("\n".join(band_lines + [""] + rule_lines + [""] + summary) + "\n")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    step = steps.add_parser("cut", help="cut the GDS into bands")
    step.add_argument("gds")
    step.add_argument("--out", required=True)
    step.add_argument("--height", type=float, default=0, help="core height in um")
    step.add_argument("--width", type=float, default=0, help="core width in um, 0 for the full die width")
    step.add_argument("--border", type=float, required=True, help="border around each core in um")
    step.add_argument("--tile-lines", type=float, default=0,
                      help="strips along the edges of a tiled run's tiles of this size in um, in place of bands")
    step.add_argument("--tile-border", type=float, default=0, help="tile border of that run in um")
    step.add_argument("--line-core", type=float, default=2, help="strip core half-width in um")
    step.add_argument("--line-piece", type=float, default=0, help="strip length in um, 0 for across the die")

    step = steps.add_parser("run", help="run the deck on each band")
    step.add_argument("folder")
    step.add_argument("--jobs", type=int, default=1)
    step.add_argument("--memory", type=float, required=True, help="GB for all running bands together")
    step.add_argument("--timeout", type=float, default=0, help="minutes per band, 0 for none")
    step.add_argument("--only", help="band numbers to run, the rest left as they are")

    step = steps.add_parser("judge", help="count markers in the cores against the stock rules")
    step.add_argument("folder")
    step.add_argument("--stock", required=True, nargs="+", help="marker lists of the sign-off's DRC check")
    step.add_argument("--out")

    # The deck command follows "--" and keeps its own options
    words = sys.argv[1:]
    split = words.index("--") if "--" in words else len(words)
    args = parser.parse_args(words[:split])
    args.command = words[split + 1:]
    try:
        return {"cut": cut, "run": run, "judge": judge}[args.step](args)
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc-bands: {error}")
        print("drc-bands: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
