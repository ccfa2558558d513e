#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_lengths.py    Scan chain lengths from the stitched chain list
# ------------------------------------------------------------------------------

import argparse
import csv
import re
import sys

COLUMNS = ["chain", "clock", "position", "instance"]


class ChainError(Exception):
    pass


# A chain's length is the number of scan flops between its two retiming flops,
# the L of the shift latency in the interface description.
def read_chains(path):
    chains = {}
    seen = {}
    with open(path, newline="") as text:
        rows = list(csv.reader(text, delimiter="\t"))
    if not rows or rows[0] != COLUMNS:
        raise ChainError(f"{path}: header {rows[0] if rows else 'missing'}, {COLUMNS} expected")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(COLUMNS):
            raise ChainError(f"{path} line {number}: {len(row)} columns")
        chain, clock, position, instance = row
        if not chain.isdigit() or not position.isdigit() or not clock or not instance:
            raise ChainError(f"{path} line {number}: '{chr(9).join(row)}' not understood")
        if instance in seen:
            raise ChainError(f"{path} line {number}: {instance} is already in chain {seen[instance]}")
        seen[instance] = chain
        entry = chains.setdefault(int(chain), {"clock": clock, "members": []})
        if clock != entry["clock"]:
            raise ChainError(f"{path} line {number}: chain {chain} changes clock from {entry['clock']} to {clock}")
        if int(position) != len(entry["members"]):
            raise ChainError(f"{path} line {number}: chain {chain} position {position}, "
                             f"{len(entry['members'])} expected")
        entry["members"].append(instance)
    if not chains:
        raise ChainError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise ChainError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")

    lengths = {}
    for chain, entry in sorted(chains.items()):
        members = entry["members"]
        head = re.fullmatch(rf"u_scan\.scan_in_retime\[{chain}\].*", members[0])
        tail = re.fullmatch(rf"u_scan\.scan_out_retime\[{chain}\].*", members[-1])
        if len(members) < 2 or not head or not tail:
            raise ChainError(f"{path}: chain {chain} does not run from u_scan.scan_in_retime[{chain}] "
                             f"to u_scan.scan_out_retime[{chain}]")
        lengths[chain] = (entry["clock"], len(members) - 2)
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain list: chain, clock, position, instance")
    parser.add_argument("--out", required=True, help="CSV of chain, clock, length")
    parser.add_argument("--reference", help="chain list of the reference release")
    args = parser.parse_args()

    try:
        lengths = read_chains(args.chains)
        reference = read_chains(args.reference) if args.reference else None
    except (ChainError, OSError, UnicodeDecodeError, csv.Error) as error:
        print(f"scan-lengths: FAIL, {error}")
        return 1

    with open(args.out, "w", newline="") as text:
        writer = csv.writer(text, lineterminator="\n")
        writer.writerow(["chain", "clock", "length"])
        for chain, (clock, length) in sorted(lengths.items()):
            writer.writerow([chain, clock, length])
    total = sum(length for clock, length in lengths.values())
    print(f"scan-lengths: {len(lengths)} chains, {total} scan flops, longest {max(l for c, l in lengths.values())}, "
          f"written to {args.out}")
    if reference is None:
        return 0

    changed = 0
    print(f"{'chain':>5s}  {'clock':6s}{'reference':>10s}{'revised':>10s}{'change':>8s}")
    for chain in sorted(set(lengths) | set(reference)):
        before, after = reference.get(chain), lengths.get(chain)
        if before is None or after is None or before != after:
            changed += 1
        clock = (after or before)[0] if before is None or after is None or before[0] == after[0] \
            else f"{before[0]}>{after[0]}"
        old = before[1] if before else "-"
        new = after[1] if after else "-"
        change = f"{after[1] - before[1]:+d}" if before and after else "-"
        print(f"{chain:5d}  {clock:6s}{old:>10}{new:>10}{change:>8s}")
    print(f"scan-lengths: {'FAIL' if changed else 'PASS'}, {changed} of {len(set(lengths) | set(reference))} "
          f"chains differ from the reference")
    return 1 if changed else 0


if __name__ == "__main__":
    sys.exit(main())
