#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_sdc.py    Stand-alone constraints of one mode for integration
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

RULE = "# " + "-" * 78

ARRIVAL_VARIABLE = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_SOURCE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
PORT_DELAY = re.compile(r"^(\s*set_(?:input|output)_delay\s+)\{\*\}\$(\w+)(\s+)-(max|min)(\s+)(-?\d+(?:\.\d+)?)(\s.*)$")
RESET_BOUND = re.compile(r"^\s*set_max_delay\s+(\d+(?:\.\d+)?)\s+-ignore_clock_latency\s+-from\s+(\[get_ports\s.*\])\s*$")
UNRESOLVED = ("at_mean_arrival", "mean_clock_arrival", "-reference_pin", "{*}$", "source ")


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] != "arrival" or len(words) != 4:
            raise ValueError(f"{path}:{number}: unreadable line")
        arrivals[words[1]] = (float(words[2]), words[3])
    if not arrivals:
        raise ValueError(f"{path}: no arrival")
    return arrivals


def convert(lines, slow, fast):
    variables = {}
    body = []
    outputs = []
    for number, line in enumerate(lines, 1):
        match = ARRIVAL_VARIABLE.match(line)
        if match:
            variables[match.group(1)] = match.group(2)
            continue
        if HELPER_SOURCE.match(line):
            continue
        match = PORT_DELAY.match(line)
        if match:
            head, variable, _, kind, _, value, tail = match.groups()
            if variable not in variables:
                raise ValueError(f"line {number}: ${variable} is not an arrival of a clock")
            clock = variables[variable]
            arrivals = slow if kind == "max" else fast
            if clock not in arrivals:
                raise ValueError(f"line {number}: no arrival of {clock}")
            # An input arrives later by the clock arrival, and an output is
            # captured later by it, which leaves it less external delay.
            shift = arrivals[clock][0] if "input" in head else -arrivals[clock][0]
            body.append((head, clock, kind, float(value) + shift, tail))
            if "output" in head and kind == "max":
                outputs.append((clock, tail.strip()))
            continue
        match = RESET_BOUND.match(line)
        if match:
            # A bound that ignores clock latency counts the output delay from
            # the ideal edge, where the committed delay had the arrival in it.
            # Each output then gets the bound less its clock's arrival, so the
            # reset-to-output paths keep the committed required time.
            body.append(line)
            bound, ports = match.groups()
            for clock, tail in outputs:
                body.append(f"set_max_delay {float(bound) - slow[clock][0]:.2f} -ignore_clock_latency "
                            f"-from {ports} -to {tail}")
            continue
        if any(word in line for word in UNRESOLVED) and not line.lstrip().startswith("#"):
            raise ValueError(f"line {number}: not resolved: {line.strip()}")
        body.append(line)

    # Clocks and numbers in one column across the file
    delays = [entry for entry in body if isinstance(entry, tuple)]
    clock_width = max((len(entry[1]) for entry in delays), default=0)
    value_width = max((len(f"{entry[3]:.2f}") for entry in delays), default=0)
    text = []
    for entry in body:
        if isinstance(entry, tuple):
            head, clock, kind, value, tail = entry
            text.append(f"{head}-clock {clock:<{clock_width}s} -{kind} {value:{value_width}.2f} {tail.strip()}")
        elif not (entry == "" and text and text[-1] == ""):
            text.append(entry)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="committed constraints of the mode")
    parser.add_argument("--slow", required=True, help="arrivals at SS")
    parser.add_argument("--fast", required=True, help="arrivals at FF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        source = pathlib.Path(args.sdc)
        lines = source.read_text().splitlines()
        slow = read_arrivals(args.slow)
        fast = read_arrivals(args.fast)
        if set(slow) != set(fast):
            raise ValueError("SS and FF name different clocks")

        # The committed banner gives way to the generated one
        if len(lines) > 3 and lines[0] == RULE and lines[2] == RULE:
            lines = lines[3:]
        body = convert(lines, slow, fast)
        clocks = [index for index, line in enumerate(body) if line.startswith("create_clock")]
        if not clocks:
            raise ValueError("no create_clock")
    except (OSError, ValueError) as error:
        print(f"handoff_sdc: {args.sdc}: {error}")
        return 1

    name = pathlib.Path(args.out).name
    mode = source.stem.split("_", 1)[-1]
    header = [
        RULE,
        f"# {name}    Mode {mode} constraints of the routed rbe macro",
        RULE,
        f"# Generated by flow/handoff_sdc.py from {source.as_posix()}",
        "# and the routed layout, do not edit.",
        "#",
        "# Every port delay counts from the edge at the clock port. The committed",
        "# budgets count from the mean clock arrival at the registers of their clock,",
        "# so that arrival is added to each input delay and taken from each output",
        "# delay. The SS arrival is used for every -max delay and the FF arrival for",
        "# every -min delay, since setup binds at SS and hold at FF. Each number is",
        "# exact at the corner where its check binds and holds only for this layout",
        "# with its clock tree propagated. The committed constraints take the derated",
        "# arrival at one register near the mean instead, so their port slacks differ",
        "# from these by a constant for each clock, which check-sdc reports.",
        "#",
        "#   Clock   Arrival SS   Arrival FF",
    ]
    for clock in sorted(slow):
        header.append(f"#   {clock:<6s} {slow[clock][0]:9.2f}    {fast[clock][0]:9.2f}")
    header.append("#")

    # Propagation goes in right after the clocks, which the delays rely on
    text = []
    for index, line in enumerate(body):
        text.append(line)
        if index == clocks[-1]:
            text += ["", "set_propagated_clock [all_clocks]"]

    pathlib.Path(args.out).write_text("\n".join(header + text) + "\n")
    print(f"handoff_sdc: {name} written, arrivals "
          + ", ".join(f"{clock} {slow[clock][0]:.2f} (SS) {fast[clock][0]:.2f} (FF)" for clock in sorted(slow)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
