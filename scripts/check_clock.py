#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_clock.py    Insertion delay and skew of the final clock tree
# ------------------------------------------------------------------------------

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--macro-pins", type=int, required=True)
    parser.add_argument("--max-latency-ps", type=float, required=True)
    parser.add_argument("--max-skew-ps", type=float, required=True)
    args = parser.parse_args()

    sinks_file = os.path.join(args.reports, f"{args.stage}_clock_{args.clock}_sinks.txt")
    summary_file = os.path.join(args.reports, f"{args.stage}_clock_{args.clock}.txt")
    macros_file = os.path.join(args.reports, f"{args.stage}_clock_macros.txt")
    faults = []
    try:
        for path in (sinks_file, summary_file, macros_file):
            if os.path.getmtime(path) < os.path.getmtime(args.database):
                raise ValueError(f"{path} is older than {args.database}")

        # Midway and late arrival of each sink at the corner
        arrivals = {}
        for number, line in enumerate(open(sinks_file), 1):
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"{sinks_file}:{number}: unreadable line")
            if words[0] == args.corner:
                arrivals[words[3]] = (float(words[1]), float(words[2]))
        summary = open(summary_file).read()
        if "without an arrival" in summary:
            faults.append(f"sinks without an arrival: {summary_file}")
        listed = [words[2] for words in (line.split() for line in open(summary_file))
                  if len(words) == 8 and words[:2] == [args.clock, args.corner]]
        if len(listed) != 1:
            raise ValueError(f"{summary_file}: no {args.clock} {args.corner} line")
        if int(listed[0]) != len(arrivals):
            raise ValueError(f"{summary_file} counts {listed[0]} sinks, the listing {len(arrivals)}")

        macro_pins = [line.split()[0] for line in open(macros_file).readlines()[1:] if line.strip()]
    except (OSError, ValueError) as error:
        print(f"check-clock: {error}")
        print("check-clock: FAIL")
        return 1

    if len(macro_pins) != args.macro_pins:
        faults.append(f"{len(macro_pins)} macro clock pins, not {args.macro_pins}")
    missing = [pin for pin in macro_pins if pin not in arrivals]
    if missing:
        faults.append(f"macro clock pins without an arrival: {' '.join(missing)}")
    if not arrivals:
        faults.append(f"no {args.clock} sink at {args.corner}")
    else:
        middles = [middle for middle, late in arrivals.values()]
        latest = max(arrivals, key=lambda pin: arrivals[pin][1])
        latency = arrivals[latest][1]
        skew = max(middles) - min(middles)
        print(f"check-clock: {args.clock} at {args.corner}, {len(arrivals)} sinks of which {len(macro_pins)} macro pins")
        print(f"check-clock: insertion delay {latency:.1f} ps (limit {args.max_latency_ps:g}) at {latest}")
        print(f"check-clock: skew {skew:.1f} ps (limit {args.max_skew_ps:g}), arrivals {min(middles):.1f} to {max(middles):.1f} ps")
        if latency > args.max_latency_ps:
            faults.append(f"insertion delay {latency:.1f} ps over {args.max_latency_ps:g}")
        if skew > args.max_skew_ps:
            faults.append(f"skew {skew:.1f} ps over {args.max_skew_ps:g}")

    for fault in faults:
        print(f"  {fault}")
    print("check-clock: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
