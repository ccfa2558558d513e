#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_insertion.py    Insertion arcs of the models against the layout
# ------------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time
from bisect import bisect_right
from concurrent.futures import ThreadPoolExecutor

from check_views import read_model

# sta forms the writer's own figures from the same parasitics, so only the
# two delay calculators and the model's rounding to 0.01 ps stand between them.
TOLERANCE_PS = 0.5

# Sink sets of the session, and the derates, case analysis and port drivers
# of its conditions
SETS = ("port_registers", "registers", "register_clocks", "clock_checks")
CONDITIONS = (("constraints", "mode", "transition"), ("none", "mode", "transition"), ("none", "none", "transition"),
              ("none", "none", "driver"), ("none", "mode", "driver"), ("constraints", "mode", "driver"))

# The model writer's rule: every pin that clocks a register, latch or SRAM
# read out, without derates, case analysis or input driver, one arc point
# for each port transition
RULE = ("register_clocks", "none", "none", "transition", False)

SET_TITLES = {"port_registers": "port registers", "registers": "registers", "register_clocks": "register clock pins",
              "clock_checks": "clock pins with checks"}

# Source edge and pin transition of each arc and table of the models
ARC_EDGES = {("positive_unate", "cell_rise"): ("rise", "rise"), ("positive_unate", "cell_fall"): ("fall", "fall"),
             ("negative_unate", "cell_rise"): ("fall", "rise"), ("negative_unate", "cell_fall"): ("rise", "fall")}
OPPOSITE = {"rise": "fall", "fall": "rise"}


# Linear between the table points, and beyond the ends along the last segment
def lookup(index, values, point):
    at = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    share = (point - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def point_name(value):
    return f"{value:g}"


# The committed constraints without their input drivers, and the driver,
# derate and case analysis lines, each as a file of its own
def split_constraints(path, work):
    lines = pathlib.Path(path).read_text().splitlines()
    drivers = [line for line in lines if re.match(r"\s*set_driving_cell\b", line)]
    derates = [line for line in lines if re.match(r"\s*set_timing_derate\b", line)]
    cases = [line for line in lines if re.match(r"\s*set_case_analysis\b", line)]
    if any(line.rstrip().endswith("\\") for line in drivers + derates + cases):
        raise ValueError(f"{path}: a driver, derate or case line continues on the next line")
    stem = pathlib.Path(path).stem
    files = {name: work / f"{stem}_{name}.tcl" for name in ("drivers", "derates", "case", "uncase")}
    files["sdc"] = work / f"{stem}_model.sdc"
    files["sdc"].write_text("\n".join(line for line in lines if line not in drivers) + "\n")
    files["drivers"].write_text("\n".join(drivers) + "\n")
    files["derates"].write_text("\n".join(derates) + "\n")
    files["case"].write_text("\n".join(cases) + "\n")
    files["uncase"].write_text("\n".join(re.sub(r"set_case_analysis\s+\S+", "unset_case_analysis", line)
                                         for line in cases) + "\n")
    return files


# Transitions of each clock's tree arcs in a model
def tree_points(pins):
    points = {}
    for clock, entry in pins.items():
        for (index, _values) in entry["tree"].values():
            points.setdefault(clock, set()).update(index)
    return {clock: sorted(values) for clock, values in points.items()}


def run_session(args, mode, corner, points):
    work = pathlib.Path(args.work) / mode
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    files = split_constraints(pathlib.Path(args.constraints) / f"rbe_{mode}.sdc", work)
    slews = " ".join(f"{clock} {{{' '.join(point_name(value) for value in values)}}}"
                     for clock, values in points.items())
    env = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, CHECK_NETLIST=args.netlist,
               CHECK_SPEF=str(pathlib.Path(args.views) / f"rbe_{corner}.spef"), CHECK_SDC=str(files["sdc"]),
               CHECK_DRIVERS=str(files["drivers"]), CHECK_DERATES=str(files["derates"]),
               CHECK_CASE=str(files["case"]), CHECK_UNCASE=str(files["uncase"]), CHECK_SLEWS=slews,
               CHECK_OUT=str(out))
    with open(log, "w") as channel:
        status = subprocess.run(args.sta.split() + ["-threads", "1", "-no_splash", "-exit", args.script],
                                env=env, stdout=channel, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or "check_insertion: " not in log.read_text():
        raise RuntimeError(f"layout timing of {mode} at {corner} failed, see {log}")
    return out


# Clock edges, port transitions under the drivers, the earliest early and
# latest late arrival of each clock edge at the port registers, and the
# extremes of every sink set under each condition
def read_arrivals(path):
    clocks, slews, arrivals, registers = {}, {}, {}, 0
    sizes, conditions, condition = {}, {}, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            clocks[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
        elif words[0] == "sinks":
            sizes[words[1]] = int(words[2])
        elif words[0] == "condition":
            condition = conditions.setdefault(" ".join(words[1:]), {})
        elif words[0] == "sink" and condition is not None and len(words) == 10:
            set_name, clock, edge, end = words[1:5]
            condition[(set_name, clock, edge, end)] = {"min": float(words[5]), "max": float(words[6]),
                                                        "count": int(words[7]), "min pin": words[8],
                                                        "max pin": words[9]}
        elif words[0] == "port":
            slews[words[1]] = dict(zip(("min rise", "max rise", "min fall", "max fall"), map(float, words[2:6])))
        elif words[0] == "register":
            registers += 1
        elif match := re.match(r"\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$", line.strip()):
            clock, mark = match.group(1), match.group(2)
            edge = "rise" if mark == "^" else "fall"
            for early, late in ((match.group(3), match.group(4)), (match.group(5), match.group(6))):
                if early == "---":
                    continue
                key = (clock, edge)
                entry = arrivals.setdefault(key, {"min": [], "max": []})
                entry["min"].append(float(early) - clocks[clock][edge])
                entry["max"].append(float(late) - clocks[clock][edge])
        elif line.strip() and not line.startswith(("Clock", "-")):
            raise ValueError(f"{path}: line not understood: {line}")
    if not registers or not arrivals:
        raise ValueError(f"{path}: no port register")
    if set(sizes) != set(SETS) or not all(sizes.values()):
        raise ValueError(f"{path}: sink sets missing or empty: {sizes}")
    ports = {key: {"min": min(value["min"]), "max": max(value["max"]), "count": len(value["min"])}
             for key, value in arrivals.items()}
    return clocks, slews, ports, sizes, conditions


# Differences of an arc to one candidate at each of its table points (no
# driver) or at the driven port transition (driver)
def compare(candidate, conditions, slews, clock, side, edge, end, table):
    set_name, derate, case, driver, swap = candidate
    if swap:
        edge, end = OPPOSITE[edge], OPPOSITE[end]
    index, values = table
    rows = []
    if driver == "transition":
        for point, model in zip(index, values):
            label = f"{derate} {case} transition {clock} {point_name(point)}"
            entry = conditions[label][(set_name, clock, edge, end)]
            rows.append((point, model, entry[side], entry))
    else:
        point = slews[clock][f"{side} {end}"]
        entry = conditions[f"{derate} {case} driver"][(set_name, clock, edge, end)]
        rows.append((point, lookup(index, values, point), entry[side], entry))
    return max(rows, key=lambda row: abs(row[1] - row[2])), len(rows)


def candidate_name(candidate):
    set_name, derate, case, driver, swap = candidate
    parts = [SET_TITLES[set_name], "derated" if derate == "constraints" else "no derate",
             "case analysis" if case == "mode" else "no case analysis",
             "driven" if driver == "driver" else "port transition"]
    if swap:
        parts.append("other edge")
    return ", ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the SPEF")
    parser.add_argument("--models", help="folder of the Liberty models, the views by default")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--constraints", required=True, help="folder of the committed rbe_MODE.sdc")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_suffix(".tcl")))
    args = parser.parse_args()
    args.models = args.models or args.views
    start = time.time()

    failed = 0
    keys = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    models, runs = {}, {}
    with ThreadPoolExecutor(args.jobs) as pool:
        for mode, corner in keys:
            name = f"rbe_{corner}.lib" if mode == "func" else f"rbe_{mode}_{corner}.lib"
            try:
                models[(mode, corner)] = read_model(pathlib.Path(args.models) / name)
            except (OSError, ValueError) as error:
                print(f"check-insertion: {mode} {corner}: {error}")
                failed += 1
                continue
            points = tree_points(models[(mode, corner)])
            runs[(mode, corner)] = pool.submit(run_session, args, mode, corner, points)

    candidates = [(set_name, *condition, swap) for set_name in SETS for condition in CONDITIONS
                  for swap in (False, True)]
    report, table = [], []
    for mode, corner in keys:
        if (mode, corner) not in runs:
            continue
        try:
            clocks, slews, ports, sizes, conditions = read_arrivals(runs[(mode, corner)].result())
        except (RuntimeError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            print(f"check-insertion: {mode} {corner}: {error}")
            failed += 1
            continue
        pins = models[(mode, corner)]
        compared = 0
        for clock in sorted(clocks):
            tree = pins.get(clock, {}).get("tree", {})
            for (sense, kind), (edge, end) in ARC_EDGES.items():
                for side in ("min", "max"):
                    key = (f"{side}_clock_tree_path", sense, kind)
                    label = f"{mode} {corner} {clock:4s} {side} {end}"
                    if sense == "negative_unate" and key not in tree:
                        continue
                    if key not in tree:
                        print(f"check-insertion: {label}: no arc in the model, FAIL")
                        failed += 1
                        continue
                    if sense == "negative_unate":
                        label += " from " + edge

                    try:
                        results = {candidate: compare(candidate, conditions, slews, clock, side, edge, end,
                                                      tree[key]) for candidate in candidates}
                    except KeyError as error:
                        print(f"check-insertion: {label}: no arrival for {error} in the layout, FAIL")
                        failed += 1
                        continue
                    (point, model, layout, entry), count = results[RULE]
                    difference = model - layout
                    verdict = "pass" if abs(difference) <= TOLERANCE_PS else "FAIL"
                    compared += 1
                    failed += verdict == "FAIL"
                    line = (f"{label}: model against the {entry['count']} {SET_TITLES[RULE[0]]} at {count} "
                            f"transitions, worst at {point:g} ps: model {model:7.2f} ps, layout {layout:7.2f} ps "
                            f"({entry[side + ' pin']}), difference {difference:+6.2f} ps "
                            f"(limit {TOLERANCE_PS:.2f}) {verdict}")
                    print(f"check-insertion: {line}")
                    report.append(line)

                    # Port registers under the drivers, for the integration notes
                    layout = ports.get((clock, edge))
                    if layout is not None:
                        slew = slews[clock][f"{side} {end}"]
                        model = lookup(*tree[key], slew)
                        line = (f"{label}: port registers {layout[side]:7.2f} ps at {slew:5.1f} ps over "
                                f"{layout['count']}, model there {model:7.2f} ps, difference "
                                f"{model - layout[side]:+6.2f} ps (information)")
                        print(f"check-insertion: {line}")
                        report.append(line)

                    for candidate, ((point, model, layout, entry), count) in results.items():
                        table.append((candidate, mode, corner, clock, side, end, point, model, layout,
                                      model - layout, count))
        if not compared:
            print(f"check-insertion: {mode} {corner}: no insertion arc compared")
            failed += 1
        sizes_text = ", ".join(f"{SET_TITLES[name]} {sizes[name]}" for name in SETS)
        report.append(f"{mode} {corner}: sinks {sizes_text}")

    # Every candidate against every arc, the worst point of each
    lines = [f"{'candidate':80s} {'mode':5s} {'corner':6s} {'clock':5s} {'side':4s} {'edge':4s} {'at ps':>7s} "
             f"{'model':>8s} {'layout':>8s} {'diff':>7s}"]
    worst = {}
    for candidate, mode, corner, clock, side, end, point, model, layout, difference, count in table:
        lines.append(f"{candidate_name(candidate):80s} {mode:5s} {corner:6s} {clock:5s} {side:4s} {end:4s} "
                     f"{point:7.2f} {model:8.2f} {layout:8.2f} {difference:+7.2f}")
        worst[candidate] = max(worst.get(candidate, 0.0), abs(difference))
    lines.append("")
    lines.append(f"{'candidate':80s} {'worst |diff| ps':>16s}")
    for candidate in sorted(worst, key=worst.get):
        lines.append(f"{candidate_name(candidate):80s} {worst[candidate]:16.2f}")

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.work, "report.txt").write_text("\n".join(report) + "\n")
    pathlib.Path(args.work, "candidates.txt").write_text("\n".join(lines) + "\n")
    print(f"check-insertion: {len(runs)} timing sessions in {time.time() - start:.0f} s")
    print("check-insertion: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
