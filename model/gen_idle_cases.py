#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_idle_cases.py    Test vectors for the idle testbench
# ------------------------------------------------------------------------------

import argparse
import random
import shutil
from pathlib import Path

import rbe_model as m
from gen_cases import Case, build_packets, generate, junk, packet_ends, pick_shift, \
    random_input, split_packets

S = m.Strip

# ------------------------------------------------------------------------------
# Case list
# ------------------------------------------------------------------------------

# Every case but config_16x8k3 is addressed to instance 6 with output
# destination 3. The reset and scale families reload their own weights.
CASES = [
    Case("small_8x8k3", S(8, 8, 3, 1), 301, 6, 3),
    Case("load_16x16k5", S(16, 16, 5, 2, dw_relu=True, res_en=True, res_scale=350), 302, 6, 3),
    Case("scale_old", S(16, 16, 3, 3, res_en=True, res_scale=600), 303, 6, 3),
    Case("scale_new", S(16, 16, 3, 3, res_en=True, res_scale=600), 304, 6, 3),
    Case("config_16x8k3", S(16, 8, 3, 2, pw_relu=True), 305, 9, 14),
    Case("reset_a", S(16, 16, 3, 3, res_en=True, res_scale=200), 306, 6, 3),
    Case("reset_b", S(16, 16, 3, 2, pw_relu=True), 307, 6, 3, reuse="reset_a",
         new_pointwise=True),
    Case("abort_8x8k3", S(8, 8, 3, 4), 308, 6, 3),
    Case("rewrite_64x64k3", S(64, 64, 3, 1), 309, 6, 3),
]

# Scale words rewritten on the weights of rewrite_64x64k3, in the order the
# bench runs them. The last number is the spacing in cycles of the last two
# kernel-store writes, which the bench sets by holding TVALID low.
REWRITE_SPACINGS = (2, 3, 4)
for form in ("pair", "run"):
    for address in (224, 480):
        for spacing in REWRITE_SPACINGS:
            CASES.append(Case(f"rewrite_{form}{address}_{spacing}", S(64, 64, 3, 1),
                              310 + len(CASES), 6, 3, reuse="rewrite_64x64k3",
                              rewrite=(form, address)))

# scale_new keeps the kernel and pointwise words of scale_old and loads new
# scale words only
SCALE_BASE = {"scale_new": "scale_old"}


# ------------------------------------------------------------------------------
# New scale words on loaded weights
# ------------------------------------------------------------------------------

def scale_case(case, memory, lanes):
    rng = random.Random(case.seed)
    strip = case.strip
    x = random_input(rng, strip, "uniform")
    old = m.read_weights(memory["dwk"], memory["pww"], strip)
    channels = max(strip.cin, strip.cout)

    # Draw scales that differ from the old ones, then calibrate the shifts
    s1 = [rng.randint(1 << 14, 0xFFFF) for _ in range(channels)]
    s2 = [rng.randint(1 << 14, 0xFFFF) for _ in range(channels)]
    for c in range(channels):
        assert s1[c] != old.s1[c] and s2[c] != old.s2[c], f"scale of channel {c} unchanged"
    pixels = [(y, px) for y in range(strip.rows) for px in range(m.TILE_WIDTH)]
    probe = m.Weights(old.kernel, s1, [0] * channels, s2, [0] * channels, old.pointwise)
    depth = {(y, px, c): m.depthwise(x, probe, strip, y, px, c)
             for (y, px) in pixels for c in range(strip.cin)}
    n1 = [pick_shift([depth[(y, px, c)] for (y, px) in pixels], s1[c], 100)
          if c < strip.cin else rng.randint(0, 31) for c in range(channels)]
    accumulators = {o: [] for o in range(strip.cout)}
    for (y, px) in pixels:
        a = [m.requantize(depth[(y, px, c)], s1[c], n1[c], strip.dw_relu)
             for c in range(strip.cin)]
        for o in range(strip.cout):
            acc = sum(w * v for w, v in zip(old.pointwise[o], a))
            if strip.res_en:
                acc += x[y][px][o] * strip.res_scale
            accumulators[o].append(acc)
    n2 = [pick_shift(accumulators[o], s2[o], 100) if o < strip.cout else rng.randint(0, 31)
          for o in range(channels)]

    # Scale words only, as kernel-kind packets
    words = {}
    for c in range(channels):
        word = m.scale_word(s1[c], n1[c], s2[c], n2[c])
        words[m.scale_address(c)] = word | junk(rng, 11) << 21 | junk(rng, 11) << 53
    packets = split_packets(rng, words, 6)
    weight_beats = build_packets(rng, case.instance_id, m.KIND_KERNEL, packets)
    for address, data in packets:
        memory["dwk"].apply_load(address, data)

    # The strip must tell the new scales from the old ones almost everywhere
    weights = m.read_weights(memory["dwk"], memory["pww"], strip)
    saturations = []
    out = m.compute_strip(x, weights, strip, saturations)
    stale = m.compute_strip(x, old, strip)
    values = [(a, b) for row, row_old in zip(out, stale) for px, px_old in zip(row, row_old)
              for a, b in zip(px, px_old)]
    changed = sum(a != b for a, b in values) / len(values)
    assert changed > 0.5, f"{case.name}: only {changed:.2f} of the outputs change with the scales"

    act_beats = m.activation_beats(x, strip, case.instance_id, packet_ends(rng, strip, False))
    out_beats = m.output_beats(out, strip, lanes, case.out_dest)
    config = [m.chain_word(case.instance_id, case.out_dest), strip.shape_word(),
              strip.ctrl_word(), len(weight_beats), len(act_beats), len(out_beats),
              0, 0, lanes, m.strip_events(saturations)]
    return config, weight_beats, act_beats, out_beats, changed


# ------------------------------------------------------------------------------
# Scale words rewritten one or two at a time
# ------------------------------------------------------------------------------

def rewrite_case(case, memory, lanes):
    """New S2 and N2 in the scale word at the case's address, S1 and N1 kept.

    Form pair writes the word of the channel two above first, then the word
    itself, as two packets of one word. Form run writes the bank from its
    first word to the scale word in one packet, the kernel rows as they are.
    """
    rng = random.Random(case.seed)
    strip = case.strip
    form, address = case.options["rewrite"]
    x = random_input(rng, strip, "uniform")
    old = m.read_weights(memory["dwk"], memory["pww"], strip)
    channel = 2 * (address % 256 - m.SCALE_BASE) + address // 256
    targets = [channel + 2, channel] if form == "pair" else [channel]

    # The final accumulators do not depend on S2 and N2. A new scale is drawn
    # until its channel's outputs differ from those of the old one in every
    # pixel of the first pixel group and in most of the others, because a
    # stale staged scale may serve only the first group of a strip.
    assert not strip.res_en
    accumulators = {o: [] for o in targets}
    for px in range(m.TILE_WIDTH):
        a = [m.requantize(m.depthwise(x, old, strip, 0, px, c), old.s1[c], old.n1[c],
                          strip.dw_relu) for c in range(strip.cin)]
        for o in targets:
            accumulators[o].append(sum(w * v for w, v in zip(old.pointwise[o], a)))
    words = {}
    changed = 1.0
    for o in targets:
        stale = [m.requantize(v, old.s2[o], old.n2[o], strip.pw_relu) for v in accumulators[o]]
        for _ in range(1000):
            s2 = rng.randint(1 << 14, 0xFFFF)
            n2 = min(31, pick_shift(accumulators[o], s2, 100) + rng.randint(0, 1))
            fresh = [m.requantize(v, s2, n2, strip.pw_relu) for v in accumulators[o]]
            differ = sum(a != b for a, b in zip(fresh, stale)) / len(stale)
            if differ > 0.5 and all(fresh[px] != stale[px] for px in range(lanes)):
                break
        else:
            raise AssertionError(f"{case.name}: no new scale of channel {o} shows, "
                                 f"accumulators {accumulators[o][:lanes]}, old {stale[:lanes]}")
        changed = min(changed, differ)
        word = m.scale_word(old.s1[o], old.n1[o], s2, n2)
        words[m.scale_address(o)] = word | junk(rng, 11) << 21 | junk(rng, 11) << 53
    if form == "pair":
        packets = [(m.scale_address(o), [words[m.scale_address(o)]]) for o in targets]
    else:
        first = address - m.SCALE_BASE
        packets = [(first, [memory["dwk"].read(a) for a in range(first, address)]
                    + [words[address]])]
    weight_beats = build_packets(rng, case.instance_id, m.KIND_KERNEL, packets)
    for start, data in packets:
        memory["dwk"].apply_load(start, data)

    weights = m.read_weights(memory["dwk"], memory["pww"], strip)
    saturations = []
    out = m.compute_strip(x, weights, strip, saturations)
    act_beats = m.activation_beats(x, strip, case.instance_id, packet_ends(rng, strip, False))
    out_beats = m.output_beats(out, strip, lanes, case.out_dest)
    config = [m.chain_word(case.instance_id, case.out_dest), strip.shape_word(),
              strip.ctrl_word(), len(weight_beats), len(act_beats), len(out_beats),
              0, 0, lanes, m.strip_events(saturations)]
    return config, weight_beats, act_beats, out_beats, changed


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_hex(path, case, what, lines):
    header = [f"// Generated by model/gen_idle_cases.py from the reference model, do not edit",
              f"// case {case.name}, {what}"]
    path.write_text("\n".join(header + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the idle testbench vectors")
    parser.add_argument("--out", default="tests/idle")
    parser.add_argument("--lanes", type=int, choices=(2, 4), default=4,
                        help="pixel lanes of rbe, which cut the output packets")
    args = parser.parse_args()

    root = Path(args.out)
    if root.exists():
        shutil.rmtree(root)
    root.mkdir(parents=True, exist_ok=True)

    memories = {}
    shared = {}
    for case in CASES:
        family = case.options.get("reuse") or SCALE_BASE.get(case.name) or case.name
        if family not in memories:
            memories[family] = {"dwk": m.MemoryPair(), "pww": m.MemoryPair()}
        if case.name in SCALE_BASE:
            config, weights, acts, out, changed = scale_case(case, memories[family], args.lanes)
            note = f"changed={changed:.2f}"
        elif "rewrite" in case.options:
            config, weights, acts, out, changed = rewrite_case(case, memories[family],
                                                               args.lanes)
            note = f"changed={changed:.2f}"
        else:
            config, weights, acts, out, stats = generate(case, memories[family], shared,
                                                         args.lanes)
            note = f"zero={stats['zero']:.2f} saturated={stats['saturated']:.2f}"
        folder = root / case.name
        folder.mkdir(exist_ok=True)
        write_hex(folder / "config.hex", case,
                  "CHAIN, SHAPE, CTRL, weight beats, activation beats, output beats, "
                  "weight events, activation events, lanes, strip events",
                  [f"{word:08x}" for word in config])
        write_hex(folder / "weights.hex", case, "weight-load beats {tlast, tuser, tdata}",
                  [beat.hex() for beat in weights])
        write_hex(folder / "acts.hex", case, "activation beats {tlast, tuser, tdata}",
                  [beat.hex() for beat in acts])
        write_hex(folder / "out.hex", case, "expected output beats {tlast, tuser, tdata}",
                  [beat.hex() for beat in out])
        print(f"{case.name:16s} P={case.strip.period():4d} weights={len(weights):5d} "
              f"acts={len(acts):5d} out={len(out):5d} {note} events={config[9] >> 14:02b}")


if __name__ == "__main__":
    main()
