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

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02


# Linear between the table points, and beyond the ends along the last segment
def lookup(index, values, point):
    at = min(max(bisect_right(index, point) - 1, 0), len(index) - 2)
    share = (point - index[at]) / (index[at + 1] - index[at])
    return values[at] + share * (values[at + 1] - values[at])


def run_session(args, mode, corner):
    work = pathlib.Path(args.work) / mode
    work.mkdir(parents=True, exist_ok=True)
    out = work / f"{corner}.txt"
    log = work / f"{corner}.log"
    env = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, CHECK_NETLIST=args.netlist,
               CHECK_SPEF=str(pathlib.Path(args.views) / f"rbe_{corner}.spef"),
               CHECK_SDC=str(pathlib.Path(args.constraints) / f"rbe_{mode}.sdc"), CHECK_OUT=str(out))
    with open(log, "w") as channel:
        status = subprocess.run(args.sta.split() + ["-threads", "1", "-no_splash", "-exit", args.script],
                                env=env, stdout=channel, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    if status != 0 or "check_insertion: " not in log.read_text():
        raise RuntimeError(f"layout timing of {mode} at {corner} failed, see {log}")
    return out


# Earliest early and latest late arrival of each clock edge at the port
# registers, counted from that edge at the clock pin
def read_arrivals(path):
    clocks, slews, arrivals, registers = {}, {}, {}, 0
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "clock":
            clocks[words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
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
    return clocks, slews, {key: {"min": min(value["min"]), "max": max(value["max"]), "count": len(value["min"])}
                           for key, value in arrivals.items()}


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

    keys = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
    with ThreadPoolExecutor(args.jobs) as pool:
        runs = {key: pool.submit(run_session, args, *key) for key in keys}

    failed = 0
    report = []
    for mode, corner in keys:
        try:
            clocks, slews, arrivals = read_arrivals(runs[(mode, corner)].result())
            name = f"rbe_{corner}.lib" if mode == "func" else f"rbe_{mode}_{corner}.lib"
            pins = read_model(pathlib.Path(args.models) / name)
        except (RuntimeError, OSError, ValueError, KeyError, subprocess.TimeoutExpired) as error:
            print(f"check-insertion: {mode} {corner}: {error}")
            failed += 1
            continue
        compared = 0
        for clock in sorted(clocks):
            tree = pins.get(clock, {}).get("tree", {})
            for edge, kind in (("rise", "cell_rise"), ("fall", "cell_fall")):
                for side in ("min", "max"):
                    table = tree.get((f"{side}_clock_tree_path", kind))
                    layout = arrivals.get((clock, edge))
                    label = f"{mode} {corner} {clock:4s} {side} {edge}"
                    if table is None or layout is None:
                        print(f"check-insertion: {label}: no "
                              + ("arc in the model" if table is None else "port register in the layout") + ", FAIL")
                        failed += 1
                        continue
                    slew = slews[clock][f"{side} {edge}"]
                    model = lookup(*table, slew)
                    difference = model - layout[side]
                    limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(layout[side]))
                    verdict = "pass" if abs(difference) <= limit else "FAIL"
                    compared += 1
                    failed += verdict == "FAIL"
                    line = (f"{label}: model {model:7.2f} ps at {slew:5.1f} ps, layout {layout[side]:7.2f} ps over "
                            f"{layout['count']} port registers, difference {difference:+6.2f} ps "
                            f"(limit {limit:.2f}) {verdict}")
                    print(f"check-insertion: {line}")
                    report.append(line)
        if not compared:
            print(f"check-insertion: {mode} {corner}: no insertion arc compared")
            failed += 1

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.work, "report.txt").write_text("\n".join(report) + "\n")
    print(f"check-insertion: {len(keys)} timing sessions in {time.time() - start:.0f} s")
    print("check-insertion: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
