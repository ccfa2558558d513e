#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan targets of the placed macro
# ------------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shlex
import sys
from collections import defaultdict

NORTH_ORIENTS = {"S", "FS"}
SOUTH_ORIENTS = {"N", "FN"}
NORTH_ROW = ("lb_bank",)
SOUTH_ROW = ("dwk_bank", "pww_bank", "res_bank")
SHORT_ROW_UM = 14.0
ASPECT = 1.5
KEEP_PLAIN = ("u_core_reset.", "u_apb_reset.", ".first_stage$")
GRID_TOLERANCE_UM = 1e-4
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(platform):
    sizes = {}
    for path in glob.glob(os.path.join(platform, "lef", "*.lef")):
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_track_grid(platform, layer):
    path = os.path.join(platform, "openRoad", "make_tracks.tcl")
    grids = []
    with open(path) as tracks:
        for line in tracks:
            words = line.split()
            if words[:2] == ["make_tracks", layer]:
                options = dict(zip(words[2::2], words[3::2]))
                grids.append((float(options["-y_offset"]), float(options["-y_pitch"])))
    if len(grids) != 1:
        raise ValueError("%s has %d track lines for %s, not one" % (path, len(grids), layer))
    return grids[0]


def section(text, name, needed=True):
    match = re.search(r"^%s\b.*?;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if match:
        return match.group(1)
    if needed:
        raise SystemExit("check_floorplan: the DEF has no %s section" % name)
    return ""


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components[unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                components[unescape(match.group(1))] = (match.group(2), None, None, None)

    pins = {}
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (name and layer and place):
            continue
        lx, ly, ux, uy = (float(v) / units for v in layer.groups()[1:])
        x, y = (float(v) / units for v in place.groups()[:2])
        if place.group(3) in ("E", "W", "FE", "FW"):
            lx, ly, ux, uy = ly, lx, uy, ux
        pins[unescape(name.group(1))] = (layer.group(1), x + lx, y + ly, x + ux, y + uy)

    nets = {}
    for entry in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        terms = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))]
        nets[unescape(match.group(1))] = terms

    special_layers = set(re.findall(r"\b(M\d)\b", section(text, "SPECIALNETS", needed=False)))
    return die, rows, components, pins, nets, special_layers


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, name, ok, detail):
        print("%s %s: %s" % ("PASS" if ok else "FAIL", name, detail))
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_of(component, sizes):
    master, x, y, _ = component
    width, height = sizes[master]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--def", dest="placed", required=True, help="DEF of the placed design")
    parser.add_argument("--chains", required=True, help="scan chain order written by the stitch stage")
    parser.add_argument("--settings", required=True, help="NAME=VALUE words of the flow")
    args = parser.parse_args()

    settings = dict(word.split("=", 1) for word in shlex.split(args.settings) if "=" in word)
    sizes = read_lef_sizes(args.platform)
    checks = Checks()

    die, rows, components, pins, nets, special_layers = read_def(args.placed)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Outline
    outline = [float(settings[k]) for k in ("DIE_WIDTH", "DIE_HEIGHT", "CORE_WIDTH", "CORE_HEIGHT")]
    measured = [die_width, die_height, core_width, core_height]
    checks.judge("frozen_outline", all(abs(a - b) < 0.005 for a, b in zip(outline, measured)),
                 "die %.3f x %.3f um, core %.3f x %.3f um" % tuple(measured))
    checks.judge("die_aspect", abs(die_width / die_height - ASPECT) < 1e-3,
                 "%.3f x %.3f um, %.4f" % (die_width, die_height, die_width / die_height))
    checks.judge("core_aspect", abs(core_width / core_height - ASPECT) < 2e-3,
                 "%.3f x %.3f um, %.4f" % (core_width, core_height, core_width / core_height))

    # Die height on the row and M4 grids of the column
    row_ys = sorted({round(r[1], 4) for r in rows})
    row_height = min((b - a for a, b in zip(row_ys, row_ys[1:])), default=0.0)
    row_count = die_height / row_height if row_height > 0 else 0.0
    checks.judge("die_height_rows", row_height > 0 and abs(die_height - round(row_count) * row_height) < GRID_TOLERANCE_UM,
                 "%.3f um is %.3f rows of %.3f um" % (die_height, row_count, row_height))
    try:
        _, track_pitch = read_track_grid(args.platform, "M4")
        track_count = die_height / track_pitch
        checks.judge("die_height_tracks", abs(die_height - round(track_count) * track_pitch) < GRID_TOLERANCE_UM,
                     "%.3f um is %.3f M4 tracks of %.3f um" % (die_height, track_count, track_pitch))
    except (OSError, KeyError, ValueError) as error:
        checks.judge("die_height_tracks", False, "no M4 track pitch: %s" % error)

    # Utilization at the floorplan, from the synthesized cells and the macros
    target = float(settings["CORE_UTILIZATION"])
    _, fp_rows, fp_components, _, _, _ = read_def(args.floorplan)
    fp_core = (min(r[0] for r in fp_rows), min(r[1] for r in fp_rows),
               max(r[0] + r[2] for r in fp_rows), max(r[1] for r in fp_rows) + 0.27)
    fp_area = (fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1])
    logic = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in fp_components.values() if not c[0].startswith("TAPCELL"))
    utilization = logic / fp_area
    checks.judge("start_utilization", abs(utilization - target) <= float(settings["UTILIZATION_TOLERANCE"]),
                 "%.1f%% of the core against %.0f%%" % (100 * utilization, 100 * target))
    placed = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values())
    print("note placed_utilization: %.1f%% with taps and repair cells" % (100 * placed / (core_width * core_height)))

    # Macros and orientation
    macros = {name: c for name, c in components.items() if c[0].startswith("fake")}
    north = {n: c for n, c in macros.items() if n.startswith(NORTH_ROW)}
    south = {n: c for n, c in macros.items() if n.startswith(SOUTH_ROW)}
    bad = [n for n, c in north.items() if c[3] not in NORTH_ORIENTS] + \
          [n for n, c in south.items() if c[3] not in SOUTH_ORIENTS]
    checks.judge("macro_count", len(north) == 8 and len(south) == 8 and len(macros) == 17,
                 "%d north, %d south, %d in all" % (len(north), len(south), len(macros)))
    checks.judge("macro_orientation", not bad, "wrong: %s" % " ".join(bad) if bad else "north FS/S, south N/FN")

    # Chain column and pair channels
    center = die_width / 2.0
    for row_name, row in (("north", north), ("south", south)):
        spans = sorted((box_of(c, sizes)[0], box_of(c, sizes)[2], n, c[3]) for n, c in row.items())
        west = max((s[1] for s in spans if s[1] <= center), default=core[0])
        east = min((s[0] for s in spans if s[0] >= center), default=core[2])
        straddle = [s[2] for s in spans if s[0] < center < s[1]]
        column = east - west
        checks.judge("chain_column_%s" % row_name, not straddle and column >= float(settings["CHAIN_COLUMN_MIN"]),
                     "%.2f um macro-free at the center" % column)
        channels = []
        for left, right in zip(spans, spans[1:]):
            facing = left[3] in ("S", "FN") and right[3] in ("FS", "N")
            if facing:
                channels.append(right[0] - left[1])
        target_channel = float(settings["MACRO_CHANNEL"])
        checks.judge("pin_channels_%s" % row_name,
                     len(channels) == 4 and all(abs(w - target_channel) < 0.5 for w in channels),
                     " ".join("%.2f" % w for w in channels) + " um between facing pin edges")

    # Keep-outs
    halo = float(settings["MACRO_HALO"])
    keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                for b in (box_of(c, sizes) for c in macros.values())]
    intruders = [n for n, c in components.items()
                 if n not in macros and c[1] is not None and any(overlaps(box_of(c, sizes), k) for k in keepouts)]
    unplaced = [n for n, c in components.items() if c[1] is None]
    checks.judge("keepouts", not intruders,
                 "%d cells inside the %.1f um macro halos%s" % (len(intruders), halo, (" (" + intruders[0] + ")") if intruders else ""))
    checks.judge("placed", not unplaced, "%d unplaced cells" % len(unplaced))

    # Taps in short rows
    taps = defaultdict(list)
    for c in components.values():
        if c[0].startswith("TAPCELL") and c[1] is not None:
            taps[round(c[2], 3)].append(c[1])
    short = [r for r in rows if r[2] < SHORT_ROW_UM]
    bare = [r for r in short if not any(r[0] - 1e-6 <= x < r[0] + r[2] for x in taps[round(r[1], 3)])]
    checks.judge("short_row_taps", not bare,
                 "%d rows under %.0f um, %d without a tap" % (len(short), SHORT_ROW_UM, len(bare)))

    # Pins
    supply_pins = {n: p for n, p in pins.items() if n in ("VDD", "VSS")}
    pins = {n: p for n, p in pins.items() if n not in supply_pins}
    checks.judge("supply_pins", supply_pins and all(p[0] == "M9" for p in supply_pins.values()),
                 "VDD and VSS on %s" % " ".join(sorted({p[0] for p in supply_pins.values()})))
    north_pins = {n: p for n, p in pins.items() if n.startswith("n_")}
    south_pins = {n: p for n, p in pins.items() if n.startswith("s_")}
    west_pins = {n: p for n, p in pins.items() if not n.startswith(("n_", "s_"))}
    wrong_side = [n for n, p in north_pins.items() if abs(p[4] - die[3]) > 1e-3] + \
                 [n for n, p in south_pins.items() if abs(p[2] - die[1]) > 1e-3] + \
                 [n for n, p in west_pins.items() if abs(p[1] - die[0]) > 1e-3]
    checks.judge("pin_sides", not wrong_side and len(pins) >= 270,
                 "%d north, %d south, %d west%s" % (len(north_pins), len(south_pins), len(west_pins),
                                                   (", off side: " + " ".join(wrong_side[:5])) if wrong_side else ""))
    mismatched = []
    for name, p in north_pins.items():
        partner = south_pins.get("s_" + name[2:])
        if (partner is None or p[0] != "M5" or partner[0] != "M5" or abs(p[1] - partner[1]) > 1e-4
                or abs((p[3] - p[1]) - (partner[3] - partner[1])) > 1e-4):
            mismatched.append(name)
    order_north = [n[2:] for n, p in sorted(north_pins.items(), key=lambda item: item[1][1])]
    order_south = [n[2:] for n, p in sorted(south_pins.items(), key=lambda item: item[1][1])]
    checks.judge("north_south_match", not mismatched and order_north == order_south and len(north_pins) == len(south_pins),
                 "%d pairs on M5 at equal x and width%s" % (len(north_pins), (", mismatched: " + " ".join(mismatched[:5])) if mismatched else ""))
    clock = west_pins.get("clk")
    checks.judge("clock_pin", clock is not None and abs((clock[2] + clock[4]) / 2 - die_height / 2) < 0.1,
                 "clk at y %.3f of %.3f um" % ((clock[2] + clock[4]) / 2 if clock else -1, die_height))

    # Routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    pin_layers = {p[0] for p in pins.values()}
    layers_ok = (LAYERS.index(low) >= 0 and LAYERS.index(high) <= LAYERS.index("M7")
                 and all(LAYERS.index(l) <= LAYERS.index("M7") for l in pin_layers)
                 and {"M8", "M9"} <= special_layers)
    checks.judge("routing_layers", layers_ok,
                 "signals %s-%s, pins on %s, supply on %s" % (low, high, " ".join(sorted(pin_layers)), " ".join(sorted(special_layers))))

    # Scan chains
    chains = defaultdict(list)
    clocks = {}
    with open(args.chains) as table:
        next(table)
        for line in table:
            chain, clock_name, position, inst = line.rstrip("\n").split("\t")
            chains[int(chain)].append(inst)
            clocks[int(chain)] = clock_name
    problems = []
    count = int(settings["SCAN_CHAINS"])
    if sorted(chains) != list(range(count)):
        problems.append("chains %s" % sorted(chains))
    for chain, members in chains.items():
        if not members[0].startswith("u_scan.scan_in_retime[%d]" % chain):
            problems.append("chain %d starts at %s" % (chain, members[0]))
        if not members[-1].startswith("u_scan.scan_out_retime[%d]" % chain):
            problems.append("chain %d ends at %s" % (chain, members[-1]))
        if clocks[chain] != ("pclk" if chain == count - 1 else "clk"):
            problems.append("chain %d on %s" % (chain, clocks[chain]))
        plain = [m for m in members if any(p in m for p in KEEP_PLAIN)]
        if plain:
            problems.append("chain %d holds %s" % (chain, plain[0]))
    lengths = [len(chains[c]) - 2 for c in range(count - 1) if c in chains]
    spread = int(settings.get("SCAN_SPREAD", "1"))
    if lengths and max(lengths) - min(lengths) > spread:
        problems.append("core chains of %d to %d" % (min(lengths), max(lengths)))
    stitched = [m for c in chains.values() for m in c[1:-1]]
    scan_cells = {n for n, c in components.items() if c[0].startswith("SDFH")}
    if len(stitched) != len(set(stitched)) or set(stitched) != scan_cells:
        problems.append("%d stitched against %d scan flip-flops" % (len(set(stitched)), len(scan_cells)))

    # Each link joins QN of one flip-flop to SI of the next, through no more
    # than the buffers and inverter pairs that repair put in.
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in ("QN", "Y"):
                driver[net] = (inst, pin)
    input_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if pin in ("A", "SI"):
                input_net[(inst, pin)] = net
    broken = 0
    for members in chains.values():
        for previous, current in zip(members, members[1:]):
            net = input_net.get((current, "SI"))
            inversions = 0
            while net in driver and driver[net][1] == "Y":
                inst = driver[net][0]
                if components[inst][0].startswith(("INV", "CKINV")):
                    inversions += 1
                elif not components[inst][0].startswith(("BUF", "HB")):
                    break
                net = input_net.get((inst, "A"))
            if net not in driver or driver[net] != (previous, "QN") or inversions % 2:
                broken += 1
    if broken:
        problems.append("%d links not joined QN to SI" % broken)
    checks.judge("scan_chains", not problems,
                 "; ".join(problems) if problems else "%d chains, core chains of %d to %d flip-flops, pclk chain %d"
                 % (len(chains), min(lengths), max(lengths), len(chains[count - 1]) - 2))

    print("%d passed, %d failed" % (checks.passed, checks.failed))
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
