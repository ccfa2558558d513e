#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# skew_netlist.py    Seeded D-pin delays for every flop of a netlist
# ------------------------------------------------------------------------------

import argparse
import hashlib
import pathlib
import re
import sys

# Flops and latches of the kit, each with one D pin
SEQUENTIAL = re.compile(r"^(DFF|ASYNC_DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
INSTANCE = re.compile(r"^[ \t]*(?P<cell>[A-Za-z_]\w*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)[ \t]*\((?P<pins>.*?)\);",
                      re.S | re.M)
D_PIN = re.compile(r"\.D\(\s*(?P<net>\\\S+\s|[^\s()]+)\s*\)")
CONSTANT = re.compile(r"^\d+'[bh][01xz]+$")


def delay_ps(seed, register, max_ps):
    digest = hashlib.sha256(f"{seed}/{register}".encode()).digest()
    return int.from_bytes(digest[:4], "little") % (max_ps + 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--max-ps", type=int, required=True)
    parser.add_argument("--flops", type=int, required=True, help="registers that synthesis reported")
    args = parser.parse_args()

    text = pathlib.Path(args.netlist).read_text()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        sys.exit("skew_netlist: expected a flat netlist of one module")
    if args.max_ps < 0:
        sys.exit("skew_netlist: --max-ps must not be negative")

    pieces = []
    wires = []
    delays = []
    rows = []
    last = 0
    for match in INSTANCE.finditer(text):
        cell = match.group("cell")
        if not SEQUENTIAL.match(cell):
            continue
        pins = match.group("pins")
        found = list(D_PIN.finditer(pins))
        if len(found) != 1:
            sys.exit(f"skew_netlist: {cell} {match.group('name')} has {len(found)} D pins")
        net = found[0].group("net").strip()
        instance = match.group("name").strip().lstrip("\\")
        register = instance.split("$")[0]
        delay = delay_ps(args.seed, register, args.max_ps)
        rows.append(f"{register}\t{cell}\t{delay}\n")

        # A constant D never changes, so it keeps its tie
        if CONSTANT.match(net):
            continue
        index = len(delays)
        wire = f"skew_d_{index}"
        wires.append(f"  wire {wire};\n")
        # An escaped name ends at white space
        source = net + " " if net.startswith("\\") else net
        delays.append(f"  skew_delay #(.DELAY_PS({delay})) skew_{index} (.a({source}), .y({wire}));\n")
        start = match.start("pins") + found[0].start()
        end = match.start("pins") + found[0].end()
        pieces.append(text[last:start])
        pieces.append(f".D({wire})")
        last = end
    pieces.append(text[last:])
    if not rows or len(rows) != args.flops:
        sys.exit(f"skew_netlist: {len(rows)} flops found, synthesis reported {args.flops}")

    # The new wires go in front of the first cell, inside the module
    body = "".join(pieces)
    first = next(match for match in INSTANCE.finditer(body) if match.group("cell") != "module")
    body = body[:first.start()] + "".join(wires) + "\n" + body[first.start():]
    end = body.rindex("endmodule")
    body = body[:end] + "\n" + "".join(delays) + "\n" + body[end:]

    pathlib.Path(args.out).write_text(body)
    pathlib.Path(args.table).write_text("register\tcell\tdelay_ps\n" + "".join(sorted(rows)))
    values = [int(row.split("\t")[2]) for row in rows]
    print(f"skew_netlist: seed {args.seed}, {len(rows)} flops, {len(delays)} delays, "
          f"{min(values)} to {max(values)} ps, mean {sum(values) / len(values):.1f} ps")


if __name__ == "__main__":
    main()
