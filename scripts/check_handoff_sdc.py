#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_sdc.py    Hand-off SDC read back against the committed one
# ------------------------------------------------------------------------------

import argparse
import os
import pathlib
import re
import statistics
import subprocess
import sys

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
WARNING = re.compile(r"^\s*(\[?(warning|error)\b|.*\b(not found|does nothing)\b)", re.IGNORECASE)
START = "check_handoff_sdc: reading "


def run_session(args, mode, side, sdc, corner, delay):
    work = pathlib.Path(args.work) / mode
    work.mkdir(parents=True, exist_ok=True)
    stem = f"{side}_{corner}"
    env = dict(os.environ, PLATFORM_DIR=args.platform, TIMING_CORNER=corner, TIMING_NETLIST=args.netlist,
               TIMING_SPEF=str(pathlib.Path(args.views) / f"rbe_{corner}.spef"), CHECK_SDC=str(sdc),
               CHECK_SIDE=side, CHECK_DELAY=delay, CHECK_OUT=str(work / f"{stem}.txt"))
    log = work / f"{stem}.log"
    with open(log, "w") as out:
        status = subprocess.run([*args.sta.split(), "-no_splash", "-exit", args.script], env=env, stdout=out,
                                stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    lines = log.read_text().splitlines()
    if status != 0 or f"check_handoff_sdc: {side} {delay} paths at {corner} written" not in lines:
        errors = [line for line in lines if line.startswith("Error")]
        raise RuntimeError(f"{side} session of mode {mode} at {corner} failed"
                           + (f" ({errors[0]})" if errors else "") + f", see {log}")
    starts = [index for index, line in enumerate(lines) if line.startswith(START)]
    if len(starts) != 1:
        raise RuntimeError(f"{log}: no single start of the constraints")
    warnings = [line for line in lines[starts[0] + 1:] if WARNING.match(line)]
    slacks = {}
    for line in (work / f"{stem}.txt").read_text().splitlines():
        words = line.split()
        if len(words) != 6:
            raise RuntimeError(f"{work / stem}.txt: unreadable line: {line}")
        port, direction, clock, slack, start, end = words
        slacks[port] = (direction, clock, None if slack == "untimed" else float(slack), start, end)
    if not slacks:
        raise RuntimeError(f"{work / stem}.txt: no port")
    return slacks, warnings, log


# Each port's slack difference against the common one of the ports that
# share its direction and clock. A wrong number on any delay line stands out
# from that offset, or moves the inputs and outputs of its clock by other than
# opposite amounts, which one arrival of the clock must give. The common
# difference itself must stay under a limit, since the hand-off numbers are
# the arrivals that the committed reference pins give. A port under a bound
# without a clock, whose lines are copied as they are, must not move.
def compare(handoff, committed, tolerance, accepted, offset_limit):
    faults = []
    waived = []
    rows = []
    groups = {}
    for port in sorted(set(handoff) | set(committed)):
        if port not in handoff or port not in committed:
            faults.append(f"{port} is listed on one side only")
            continue
        (direction, clock, ours, _, _), (_, their_clock, theirs, _, _) = handoff[port], committed[port]
        if (ours is None) != (theirs is None):
            faults.append(f"{port} is untimed under the {'hand-off' if ours is None else 'committed'} SDC only")
            continue
        if ours is None:
            rows.append((port, None, None, None))
            continue
        if clock != their_clock:
            faults.append(f"{port} is timed on {clock}, under the committed SDC on {their_clock}")
            continue
        rows.append((port, ours, theirs, ours - theirs))
        groups.setdefault((direction, clock), []).append((port, ours - theirs))

    offsets = {}
    for (direction, clock), entries in sorted(groups.items()):
        offset = 0.0 if clock == "none" else statistics.median(difference for _, difference in entries)
        offsets[(direction, clock)] = (offset, len(entries))
        for port, difference in entries:
            if abs(difference - offset) > tolerance:
                fault = f"{port} moves by {difference:+.2f} ps, the {direction}s of {clock} by {offset:+.2f} ps"
                (waived if port in accepted else faults).append(fault)
    for (direction, clock), (offset, count) in sorted(offsets.items()):
        if abs(offset) > offset_limit:
            faults.append(f"the {count} {direction}s of {clock} move by {offset:+.2f} ps, "
                          f"more than {offset_limit:.2f} ps")
    for clock in sorted({clock for _, clock in offsets if clock != "none"}):
        if ("input", clock) in offsets and ("output", clock) in offsets:
            moved_in, moved_out = offsets[("input", clock)][0], offsets[("output", clock)][0]
            if abs(moved_in + moved_out) > tolerance:
                faults.append(f"inputs of {clock} move by {moved_in:+.2f} ps and outputs by {moved_out:+.2f} ps, "
                              "not by opposite amounts")
    return rows, offsets, faults, waived


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff-dir", required=True, help="folder of the hand-off SDC files")
    parser.add_argument("--committed-dir", required=True, help="folder of the committed SDC files")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--views", required=True, help="folder of the SPEF files")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest departure in ps of a port's slack difference from its clock's")
    parser.add_argument("--offset-limit", type=float, default=0.5,
                        help="largest common slack difference in ps of the ports of one direction and clock")
    parser.add_argument("--accept", default="", help="ports whose departure is known, with the reason in the caller")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--script", default=str(pathlib.Path(__file__).with_suffix(".tcl")))
    args = parser.parse_args()

    failed = 0
    report = []
    for mode in args.modes.split():
        handoff_sdc = pathlib.Path(args.handoff_dir) / f"rbe_{mode}.sdc"
        committed_sdc = pathlib.Path(args.committed_dir) / f"rbe_{mode}.sdc"
        for check, corner, delay in CHECKS:
            try:
                handoff, warnings, log = run_session(args, mode, "handoff", handoff_sdc, corner, delay)
                committed, committed_warnings, _ = run_session(args, mode, "committed", committed_sdc, corner, delay)
            except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
                print(f"check-sdc: {mode} {check}: {error}")
                failed += 1
                continue

            for line in warnings[:10]:
                print(f"check-sdc: {mode} {corner}: {line}")
            if warnings:
                print(f"check-sdc: {mode} {corner}: {len(warnings)} warnings reading {handoff_sdc}, see {log}")
                failed += 1
            if committed_warnings:
                kinds = sorted(set(committed_warnings))
                print(f"check-sdc: {mode} {corner}: {len(committed_warnings)} warnings in the session of "
                      f"{committed_sdc}, {len(kinds)} distinct, first: {kinds[0]}")

            rows, offsets, faults, waived = compare(handoff, committed, args.tolerance, args.accept.split(),
                                                    args.offset_limit)
            timed = [row for row in rows if row[1] is not None]
            if not timed:
                faults.append("no timed port")
            for port, ours, theirs, difference in rows:
                report.append(f"{mode:5s} {check:5s} {corner} {port:16s} " + (
                    f"{ours:9.2f} {theirs:9.2f} {difference:7.2f}" if ours is not None else "untimed"))
            if timed:
                worst_ours = min(timed, key=lambda row: row[1])
                worst_theirs = min(timed, key=lambda row: row[2])
                print(f"check-sdc: {mode} {check} at {corner}: {len(timed)} ports timed, "
                      f"{len(rows) - len(timed)} untimed on both sides; worst slack {worst_ours[1]:.2f} ps "
                      f"({worst_ours[0]}) against {worst_theirs[2]:.2f} ps committed ({worst_theirs[0]}), "
                      f"difference {worst_ours[1] - worst_theirs[2]:+.2f} ps")
                print(f"check-sdc: {mode} {check} at {corner}: slack moves by " + ", ".join(
                    f"{offset:+.2f} ps at {count} {direction}s of {clock}"
                    for (direction, clock), (offset, count) in offsets.items()))
            for fault in waived:
                print(f"check-sdc: {mode} {check} at {corner}: accepted: {fault}")
            for fault in faults[:10]:
                print(f"  {fault}")
            if len(faults) > 10:
                print(f"  and {len(faults) - 10} more")
            failed += bool(faults)

    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    pathlib.Path(args.work, "report.txt").write_text(
        f"{'mode  check corner port':33s} {'hand-off':>9s} {'committed':>9s} {'diff':>7s}\n" + "\n".join(report) + "\n")
    print("check-sdc: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
