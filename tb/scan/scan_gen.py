#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_gen.py    Chain tables and shift patterns for the scan bench
# ------------------------------------------------------------------------------

import argparse
import pathlib
import random
import re
import sys

CHAINS = 16
CORE_CHAINS = 15
WALK_BITS = 64
EXTRA_BITS = 64

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")

# Output pin of each register kind and the edge that it captures on
REGISTER_KINDS = [
    (re.compile(r"^DFFHQNx\d+_ASAP7_75t_\w+$"), "QN", "rise"),
    (re.compile(r"^DFFLQNx\d+_ASAP7_75t_\w+$"), "QN", "fall"),
    (re.compile(r"^DFFHQx\d+_ASAP7_75t_\w+$"), "Q", "rise"),
    (re.compile(r"^DFFLQx\d+_ASAP7_75t_\w+$"), "Q", "fall"),
    (re.compile(r"^SDFHx\d+_ASAP7_75t_\w+$"), "QN", "rise"),
    (re.compile(r"^SDFLx\d+_ASAP7_75t_\w+$"), "QN", "fall"),
]


def fail(message):
    sys.exit(f"scan_gen: {message}")


def register_kind(master):
    for pattern, pin, edge in REGISTER_KINDS:
        if pattern.match(master):
            return pin, edge
    return None


def read_netlist(path):
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            found = INSTANCE.match(line)
            if not found:
                continue
            master, name = found.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            masters[name[1:] if name.startswith("\\") else name] = master
    if not masters:
        fail(f"no cell instances in {path}")
    return masters


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            chains.setdefault(chain, []).append((position, clock, instance))
    return chains


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    masters = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        fail(f"expected chains 0 to {CHAINS - 1}, found {sorted(chains)}")

    # Chain checks and probe table
    lengths = []
    inverts = []
    probes = []
    seen = {}
    for chain in range(CHAINS):
        rows = chains[chain]
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"chain {chain}: positions are not 0 to {len(rows) - 1} in order")
        clock = "clk" if chain < CORE_CHAINS else "pclk"
        if any(row[1] != clock for row in rows):
            fail(f"chain {chain}: expected clock {clock}")
        if len(rows) < 3:
            fail(f"chain {chain}: no scan flip-flop between the retiming flops")
        head, tail = rows[0][2], rows[-1][2]
        if not head.startswith(f"u_scan.scan_in_retime[{chain}]"):
            fail(f"chain {chain}: head is {head}")
        if not tail.startswith(f"u_scan.scan_out_retime[{chain}]"):
            fail(f"chain {chain}: tail is {tail}")

        # A register holds its RTL value, so a link inverts where the driving
        # register offers only QN. The age counts the shift edges since the
        # bit was driven, as seen in the high phase after a rising edge.
        inverted = 0
        last = len(rows) - 1
        for position, _, instance in rows:
            if instance in seen:
                fail(f"{instance} is in chain {seen[instance]} and chain {chain}")
            seen[instance] = chain
            master = masters.get(instance)
            if master is None:
                fail(f"chain {chain} position {position}: {instance} is not in the netlist")
            kind = register_kind(master)
            if kind is None:
                fail(f"chain {chain} position {position}: {instance} is a {master}, no register")
            pin, edge = kind
            wanted = "fall" if position in (0, last) else "rise"
            if edge != wanted:
                fail(f"chain {chain} position {position}: {instance} captures on the {edge} edge")
            if position == 0:
                age = 2
            elif position == last:
                age = last + 1
            else:
                age = position + 1
            value_polarity = inverted
            probes.append((chain, age, value_polarity ^ (pin == "QN"), instance, pin))
            if pin == "QN":
                inverted ^= 1
        lengths.append(len(rows) - 2)
        # scan_out carries the tail's value, not its QN
        inverts.append(value_polarity)

    # Pattern: a walking one and a walking zero, then random bits
    longest = max(lengths)
    pattern_bits = longest + 2 + WALK_BITS + EXTRA_BITS
    cycles = pattern_bits + longest + 2
    generator = random.Random(args.seed)
    bits = []
    for chain in range(CHAINS):
        walk = []
        for step in range(WALK_BITS):
            half = step // (WALK_BITS // 2)
            hot = step % (WALK_BITS // 2) == (chain + 4) % (WALK_BITS // 2)
            walk.append(int(hot) ^ half)
        bits.append(walk + [generator.getrandbits(1) for _ in range(cycles - WALK_BITS)])

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "scan_pattern.mem", "w") as memory:
        for cycle in range(cycles):
            word = sum(bits[chain][cycle] << chain for chain in range(CHAINS))
            memory.write(f"{word:04x}\n")

    with open(out / "scan_probes.mem", "w") as memory:
        for chain, age, polarity, _, _ in probes:
            memory.write(f"{(polarity << 24) | (chain << 16) | age:07x}\n")

    with open(out / "scan_chains.svh", "w") as header:
        header.write("// Generated by tb/scan/scan_gen.py from the chain order and the netlist\n")
        header.write(f"// chains {args.chains}\n// netlist {args.netlist}\n\n")
        header.write(f"localparam int CYCLES = {cycles};\n")
        header.write(f"localparam int PROBES = {len(probes)};\n")
        header.write(f"localparam int FULL_CYCLE = {longest + 2};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(map(str, inverts)) + "};\n")

    with open(out / "scan_probes.svh", "w") as header:
        header.write("// Generated by tb/scan/scan_gen.py from the chain order and the netlist\n")
        for index, (_, _, _, instance, pin) in enumerate(probes):
            header.write(f"assign probe[{index}] = dut.{escaped(instance)}.{pin};\n")

    print(f"scan_gen: {len(probes)} registers in {CHAINS} chains, {cycles} shift cycles")
    for chain in range(CHAINS):
        print(f"scan_gen: chain {chain:2d} {'clk' if chain < CORE_CHAINS else 'pclk':4s} "
              f"{lengths[chain]:5d} scan flip-flops, scan_out {'inverted' if inverts[chain] else 'true'}")


if __name__ == "__main__":
    main()
