#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# run_case.py    Reference model run on one test case
# ------------------------------------------------------------------------------

import argparse
import pathlib
import sys

import rbe_model as m

DATA_MASK = (1 << 64) - 1


def read_words(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split("\n")
            if line.strip() and not line.startswith("//")]


def read_beats(path):
    return [m.Beat(word & DATA_MASK, word >> 64 & 0xFF, bool(word >> 72 & 1)) for word in read_words(path)]


def load_weights(beats, instance_id, memory):
    """Apply every weight-load packet addressed to this instance."""
    packet = []
    for beat in beats:
        packet.append(beat)
        if not beat.last:
            continue
        head, data = packet[0], [beat.data for beat in packet[1:]]
        packet = []
        destination, kind = head.user & 0xF, head.user >> 4 & 3
        if destination != instance_id:
            continue
        if kind == m.KIND_KERNEL:
            memory["dwk"].apply_load(head.data & 0x1FF, data)
        elif kind == m.KIND_POINT:
            memory["pww"].apply_load(head.data & 0x1FF, data)
        else:
            raise ValueError(f"weight beat of kind {kind}")
    if packet:
        raise ValueError("weight beats end inside a packet")


def activations(beats, strip):
    groups = strip.cin // 8
    if len(beats) != strip.rows * m.TILE_WIDTH * groups:
        raise ValueError(f"{len(beats)} activation beats, not {strip.rows * m.TILE_WIDTH * groups}")
    pixels = []
    for first in range(0, len(beats), groups):
        words = [beat.data for beat in beats[first:first + groups]]
        pixels.append([m.byte_of(words[c // 8], c % 8) for c in range(strip.cin)])
    return [pixels[row * m.TILE_WIDTH:(row + 1) * m.TILE_WIDTH] for row in range(strip.rows)]


def main():
    parser = argparse.ArgumentParser(description="run the reference model on one case and compare its output")
    parser.add_argument("case", help="folder with config.hex, weights.hex, acts.hex and out.hex")
    args = parser.parse_args()
    case = pathlib.Path(args.case)

    try:
        chain, shape, ctrl, _, _, _, weight_events, act_events, lanes = read_words(case / "config.hex")
        if weight_events or act_events:
            raise ValueError("the case tests a malformed packet, which the bench judges, not the model")
        instance_id, out_dest = chain & 0xFF, chain >> 8 & 0xFF
        strip = m.Strip(cin=shape & 0xFF, cout=shape >> 8 & 0xFF, kernel=shape >> 16 & 0xFF, rows=shape >> 24 & 0xFF,
                        dw_relu=bool(ctrl & 1), pw_relu=bool(ctrl >> 1 & 1), res_en=bool(ctrl >> 2 & 1),
                        res_scale=ctrl >> 16 & 0xFFFF)
        if not strip.valid():
            raise ValueError(f"invalid strip {strip}")

        memory = {"dwk": m.MemoryPair(), "pww": m.MemoryPair()}
        load_weights(read_beats(case / "weights.hex"), instance_id, memory)
        weights = m.read_weights(memory["dwk"], memory["pww"], strip)
        x = activations(read_beats(case / "acts.hex"), strip)
        beats = [beat.hex() for beat in m.output_beats(m.compute_strip(x, weights, strip), strip, lanes, out_dest)]
        expected = [f"{word:019x}" for word in read_words(case / "out.hex")]
    except (OSError, ValueError) as error:
        print(f"run_case: {case.name}: {error}")
        return 1
    except AssertionError as error:
        reason = ", since the case uses weights that an earlier case loaded" if "unwritten" in str(error) else ""
        print(f"run_case: {case.name}: model assertion: {error}{reason}")
        return 1

    mismatches = [index for index, (got, want) in enumerate(zip(beats, expected)) if got != want]
    print(f"run_case: {case.name}: Cin {strip.cin}, Cout {strip.cout}, k {strip.kernel}, {strip.rows} rows, "
          f"{len(beats)} output beats, {len(expected)} expected, {len(mismatches)} differ")
    for index in mismatches[:5]:
        print(f"  beat {index}: model {beats[index]}, expected {expected[index]}")
    passed = len(beats) == len(expected) and not mismatches
    print(f"run_case: {case.name}: " + ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
