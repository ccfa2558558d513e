#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py    Liberty models against full timing of the layout
# ------------------------------------------------------------------------------

import argparse
import json
import os
import pathlib
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02


def run_side(args, corner, side, sdc, drivers):
    work = pathlib.Path(args.work) / corner
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, PLATFORM_DIR=args.platform, CHECK_CORNER=corner, CHECK_SIDE=side,
               CHECK_DIR=str(work), CHECK_SDC=str(sdc), CHECK_DRIVERS=str(drivers), CHECK_NETLIST=args.netlist,
               CHECK_SPEF=str(pathlib.Path(args.views) / f"rbe_{corner}.spef"),
               CHECK_MODEL=str(pathlib.Path(args.views) / f"rbe_{corner}.lib"))
    log = work / f"{side}.log"
    with open(log, "w") as out:
        status = subprocess.run([args.sta, "-no_splash", "-exit", args.script], env=env, stdout=out,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    text = log.read_text()
    if status != 0 or f"check_views: {side} paths at {corner} written" not in text:
        raise RuntimeError(f"{side} timing at {corner} failed, see {log}")
    return {condition: read_paths(work / f"{side}{suffix}_paths.txt")
            for condition, suffix in (("ideal", ""), ("driven", "_driven"))}


# Figure of one path in ps: setup and hold of an input against the clock at
# its pin, or the delay from the clock pin to an output.
def figure(kind, check):
    if kind.startswith("clock_to_output"):
        return (check["data_arrival_time"] - check["source_clock_path"][0]["arrival"]) * 1e12
    data = (check["data_arrival_time"] - check["source_path"][0]["arrival"]) * 1e12
    target = check.get("target_clock_path") or []
    clock = target[-1]["arrival"] * 1e12 if target else 0.0
    margin = check["margin"] * 1e12
    if kind == "setup":
        return data + margin - clock
    return clock + margin - data


# Worst figure of a port over the paths that a clock check ends or a register
# starts. Paths under a delay exception, such as those of the asynchronous
# resets, count from the clock edge without latency, which no Liberty arc can
# hold, so they are left out and named.
def worst(kind, checks):
    if not checks:
        return "untimed"
    if kind.startswith("clock_to_output"):
        kept = [check for check in checks if check["type"] == "output_delay" and "/" in check["startpoint"]]
    else:
        kept = [check for check in checks if check["type"] == "check" and "/" in check["endpoint"]]
    if not kept:
        return "exception"
    figures = [figure(kind, check) for check in kept]
    return min(figures) if kind == "clock_to_output_min" else max(figures)


def read_paths(path):
    figures = {}
    label = None
    body = []
    for line in path.read_text().splitlines() + ["## end"]:
        if line.startswith("## "):
            if label is not None:
                text = "\n".join(body).strip()
                checks = json.loads(text)["checks"] if text else []
                figures[label] = worst(label.split()[1], checks)
            label = line[3:]
            body = []
        else:
            body.append(line)
    if not figures:
        raise RuntimeError(f"no port paths in {path}")
    return figures


def check_corner(args, corner):
    work = pathlib.Path(args.work) / corner
    work.mkdir(parents=True, exist_ok=True)

    # The model's delay arcs are nominal and take the derates at the top, as
    # here, and its checks already hold them. Derates of the block's own
    # cells name nothing in the model.
    model_sdc = work / "model.sdc"
    lines = pathlib.Path(args.sdc).read_text().splitlines()
    model_sdc.write_text("\n".join(line for line in lines if "get_lib_cells" not in line) + "\n")

    # Input drivers as the hand-off constraints give them, for the second pass
    drivers = work / "drivers.sdc"
    driver_lines = [line for line in pathlib.Path(args.driven_sdc).read_text().splitlines()
                    if line.strip().startswith("set_driving_cell")]
    if not driver_lines:
        raise RuntimeError(f"no set_driving_cell in {args.driven_sdc}")
    drivers.write_text("\n".join(driver_lines) + "\n")

    with ThreadPoolExecutor(2) as pool:
        layout = pool.submit(run_side, args, corner, "layout", args.sdc, drivers)
        model = pool.submit(run_side, args, corner, "model", model_sdc, drivers)
        layout, model = layout.result(), model.result()
    layout = {f"{condition} {label}": value for condition in layout for label, value in layout[condition].items()}
    model = {f"{condition} {label}": value for condition in model for label, value in model[condition].items()}
    if set(layout) != set(model):
        raise RuntimeError(f"{corner}: the layout and the model list different ports")

    rows = []
    for label in sorted(layout):
        full, view = layout[label], model[label]
        if isinstance(full, str) or isinstance(view, str):
            verdict = "FAIL" if isinstance(full, str) != isinstance(view, str) else full if full == view else "not compared"
            rows.append((label, full, view, None, None, verdict))
            continue
        difference = view - full
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(full))
        rows.append((label, full, view, difference, limit, "pass" if abs(difference) <= limit else "FAIL"))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--driven-sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--corners", default="SS TT FF")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_suffix(".tcl")))
    args = parser.parse_args()

    failed = 0
    report = []
    corners = args.corners.split()
    with ThreadPoolExecutor(len(corners)) as pool:
        runs = {corner: pool.submit(check_corner, args, corner) for corner in corners}
    for corner in corners:
        try:
            rows = runs[corner].result()
        except (RuntimeError, OSError, ValueError, KeyError, IndexError, subprocess.TimeoutExpired) as error:
            print(f"check-views: {corner}: {error}")
            failed += 1
            continue
        compared = [row for row in rows if row[3] is not None]
        misses = [row for row in rows if row[5] == "FAIL"]
        untimed = sorted({row[0].split()[1] for row in rows if row[5] == "untimed"})
        excepted = sorted({row[0].split()[1] for row in rows if row[5] in ("exception", "not compared")})
        for label, full, view, difference, limit, verdict in rows:
            report.append(f"{corner} {label:51s} " + (
                f"{full:9.2f} {view:9.2f} {difference:7.2f} {limit:5.2f} {verdict}" if difference is not None
                else f"{full} {view} {verdict}"))
        if not compared:
            print(f"check-views: {corner}: no port path compared")
            failed += 1
            continue
        for condition in ("ideal", "driven"):
            kept = [row for row in compared if row[0].startswith(condition + " ")]
            if not kept:
                print(f"check-views: {corner}: no {condition} port path compared")
                failed += 1
                continue
            worst = max(kept, key=lambda row: abs(row[3]) - row[4])
            print(f"check-views: {corner}: {len(kept)} {condition} port figures compared, "
                  f"{sum(row[5] == 'FAIL' for row in kept)} outside the tolerance, "
                  f"worst {worst[3]:+.2f} ps (limit {worst[4]:.2f}) at {worst[0].split(' ', 1)[1]}")
        print(f"check-views: {corner}: untimed in mode func: {' '.join(untimed) or 'none'}")
        print(f"check-views: {corner}: not compared, only under a delay exception: {' '.join(excepted) or 'none'}")
        for label, full, view, difference, limit, verdict in misses[:10]:
            print(f"  {label}: layout {full}, model {view}")
        failed += bool(misses)

    pathlib.Path(args.work, "report.txt").write_text(
        f"{'corner inputs port figure edge':54s} {'layout':>9s} {'model':>9s} {'diff':>7s} {'limit':>5s}\n" + "\n".join(report) + "\n")
    print("check-views: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
