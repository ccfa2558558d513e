#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_activity.py    Net activity of a SAIF window for the timer
# ------------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

SCOPE = ["rbe_tb", "rbe_tb", "dut"]
CLOCKS = ["clk", "pclk"]
STROBES = ["n_tvalid", "s_tready", "psel", "penable", "rst_n", "presetn", "scan_en", "scan_mode"]
NET_LINE = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$")
INSTANCE_LINE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")


def fail(message):
    sys.exit(f"power_activity: FAIL {message}")


def netlist_nets(path):
    text = pathlib.Path(path).read_text()
    nets = set()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output|inout|wire)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(value) for value in re.findall(r"\d+", width)]
                bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            nets.update(bits)
            if kind != "wire":
                for bit in bits:
                    ports[bit] = kind
    return nets, ports


# Verilator writes one net, one scope and one closing parenthesis to a line
def read_saif(path):
    stack = []
    nets = {}
    timescale = None
    with open(path) as handle:
        for line in handle:
            match = NET_LINE.match(line)
            if match:
                if stack == SCOPE + ["NET"]:
                    name = match.group(1).replace("\\", "")
                    nets[name] = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
                continue
            match = INSTANCE_LINE.match(line)
            text = line.strip()
            if match:
                stack.append(match.group(1))
            elif text == "(NET":
                stack.append("NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(TIMESCALE"):
                timescale = text.split()[1].rstrip(")")
    if timescale != "1ps":
        fail(f"{path}: time scale {timescale}, expected 1ps")
    return nets


def run_end(path):
    match = re.search(r"^power_trace: \S+ from 0\.000 to ([\d.]+) ns", pathlib.Path(path).read_text(), re.M)
    if not match:
        fail(f"no line of a run from 0 ns in {path}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--before-saif", required=True)
    parser.add_argument("--before-log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--idle", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Both runs count from time 0, where Verilator also counts a toggle for
    # every net that starts at 1. The window is their difference, which
    # leaves that toggle out.
    start_ns = run_end(args.before_log)
    end_ns = run_end(args.log)
    length_ns = end_ns - start_ns
    if length_ns < 10 * args.period:
        fail(f"window {start_ns} to {end_ns} ns is shorter than ten clk periods")

    nets = read_saif(args.saif)
    before = read_saif(args.before_saif)
    if not nets:
        fail(f"no net under scope {'/'.join(SCOPE)} in {args.saif}")
    nets = {name: [after - early for after, early in zip(values, before.get(name, (0, 0, 0)))]
            for name, values in nets.items()}
    if any(count < 0 for _, _, count in nets.values()):
        fail(f"{args.before_saif} is not the start of the run in {args.saif}")
    known, ports = netlist_nets(args.netlist)
    found = known & set(nets)
    if len(found) < 0.95 * len(known):
        fail(f"{len(found)} of the netlist's {len(known)} nets are in the SAIF scope {'/'.join(SCOPE)}")
    strange = sorted(set(nets) - known)

    # Clock edges: clk at the bench's period, pclk running
    for clock in CLOCKS:
        if clock not in nets or nets[clock][2] == 0:
            fail(f"{clock} does not toggle in the window")
    clk_rate = nets["clk"][2] / length_ns
    if abs(clk_rate * args.period / 2.0 - 1.0) > 0.01:
        fail(f"clk toggles {clk_rate:.4f} times per ns, expected {2.0 / args.period:.4f}")

    # Idle: no valid, select, enable or reset moves, and no output. Data
    # lines may: the bench drives random values on them between transfers.
    if args.idle:
        moving = sorted(name for name in ports if name in nets and nets[name][2] > 0
                        and (ports[name] == "output" or name in STROBES))
        if moving:
            fail(f"window not idle, {len(moving)} ports toggle: {' '.join(moving[:12])}")
        data = sum(1 for name in ports if name not in CLOCKS and name in nets and nets[name][2] > 0)
        print(f"power_activity: idle, {data} data inputs toggle between transfers")

    lines = [f"# Activity of {args.saif} less {args.before_saif}, {start_ns:.3f} to {end_ns:.3f} ns, "
             "toggles per ns"]
    toggles = 0
    for name in sorted(found):
        _, high, count = nets[name]
        density = count / length_ns
        duty = min(max(high / 1000.0 / length_ns, 0.0), 1.0)
        toggles += count
        lines.append(f"net_activity {{{name}}} {density:.6g} {duty:.6g}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    quiet = sum(1 for name in found if nets[name][2] == 0)
    print(f"power_activity: window {start_ns:.3f} to {end_ns:.3f} ns ({length_ns / args.period:.1f} clk cycles), "
          f"{len(found)} nets, {quiet} without a toggle, {toggles} toggles, "
          f"clk {clk_rate:.4f}/ns, pclk {nets['pclk'][2] / length_ns:.4f}/ns"
          + (f", {len(strange)} SAIF names not in the netlist" if strange else ""))


if __name__ == "__main__":
    main()
