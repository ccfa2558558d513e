#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py    Test vectors for the top-level testbench
# ------------------------------------------------------------------------------

import argparse
import math
import random
import shutil
from dataclasses import replace
from pathlib import Path

import rbe_model as m

# ------------------------------------------------------------------------------
# Case description
# ------------------------------------------------------------------------------

class Case:
    def __init__(self, name, strip, seed, instance_id, out_dest, **options):
        self.name = name
        self.strip = strip
        self.seed = seed
        self.instance_id = instance_id
        self.out_dest = out_dest
        self.options = options


def random_input(rng, strip, style):
    if style == "extreme":
        choices = [-128, -127, -1, 0, 1, 126, 127]
        return [[[rng.choice(choices) for _ in range(strip.cin)]
                 for _ in range(m.TILE_WIDTH)] for _ in range(strip.rows)]
    return [[[rng.randint(-128, 127) for _ in range(strip.cin)]
             for _ in range(m.TILE_WIDTH)] for _ in range(strip.rows)]


def random_kernel(rng, channels, kernel, outer_taps):
    """Seven taps per row, unused rows filled; outer taps zero unless asked for."""
    h = 3 if outer_taps else (kernel - 1) // 2
    rows = []
    for _ in range(channels):
        taps = []
        for r in range(7):
            if r >= kernel:
                taps.append([rng.randint(-128, 127) for _ in range(7)])
            else:
                taps.append([rng.randint(-128, 127) if abs(j - 3) <= h else 0
                             for j in range(7)])
        rows.append(taps)
    return rows


def pick_shift(values, scale, target):
    """Shift that maps the 90th percentile magnitude of values near target."""
    magnitudes = sorted(abs(v) for v in values)
    level = max(1, magnitudes[int(0.9 * (len(magnitudes) - 1))])
    return max(0, min(31, round(math.log2(level * max(scale, 1) / target))))


# ------------------------------------------------------------------------------
# Parameters calibrated on the input
# ------------------------------------------------------------------------------

def make_parameters(rng, case, x, kernel):
    strip = case.strip
    channels = max(strip.cin, strip.cout)
    s1 = [rng.randint(1 << 14, 0xFFFF) for _ in range(channels)]
    s2 = [rng.randint(1 << 14, 0xFFFF) for _ in range(channels)]
    n1 = [rng.randint(0, 31) for _ in range(channels)]
    n2 = [rng.randint(0, 31) for _ in range(channels)]
    pointwise = [[rng.randint(-128, 127) for _ in range(strip.cin)] for _ in range(strip.cout)]

    probe = m.Weights([k[:strip.kernel] for k in kernel], s1, n1, s2, n2, pointwise)
    pixels = [(y, px) for y in range(strip.rows) for px in range(m.TILE_WIDTH)]
    depth = {(y, px, c): m.depthwise(x, probe, strip, y, px, c)
             for (y, px) in pixels for c in range(strip.cin)}
    for c in range(strip.cin):
        n1[c] = pick_shift([depth[(y, px, c)] for (y, px) in pixels], s1[c], 100)

    arith = case.options.get("arith")
    if arith:
        arith(s1, n1, s2, n2, "dw")

    accumulators = {}
    for (y, px) in pixels:
        a = [m.requantize(depth[(y, px, c)], s1[c], n1[c], strip.dw_relu)
             for c in range(strip.cin)]
        for o in range(strip.cout):
            acc = sum(w * v for w, v in zip(pointwise[o], a))
            if strip.res_en:
                acc += x[y][px][o] * strip.res_scale
            accumulators.setdefault(o, []).append(acc)
    for o in range(strip.cout):
        n2[o] = pick_shift(accumulators[o], s2[o], 100)
    if arith:
        arith(s1, n1, s2, n2, "pw")
    return s1, n1, s2, n2, pointwise


def arith_shifts(s1, n1, s2, n2, stage):
    """Every shift from 0 to 31 once, with zero, unit and full scales."""
    if stage == "dw":
        for c in range(16):
            n1[c] = 2 * c
        s1[0] = 1
        s1[3] = 0xFFFF
        s1[5] = 0
    else:
        for o in range(16):
            n2[o] = 31 - 2 * o
        s2[0] = 0xFFFF
        s2[15] = 1
        s2[9] = 0


def arith_extremes(s1, n1, s2, n2, stage):
    """Shift 0 with full scale saturates, shift 31 keeps a few levels."""
    if stage == "dw":
        n1[0], s1[0] = 0, 0xFFFF
        n1[1], s1[1] = 31, 0xFFFF
        n1[2], s1[2] = 1, 1
        n1[3], s1[3] = 0, 1
    else:
        n2[0], s2[0] = 0, 1
        n2[1], s2[1] = 31, 0xFFFF
        n2[2], s2[2] = 1, 3
        n2[3], s2[3] = 0, 0xFFFF
        n2[4], s2[4] = 2, 1


# ------------------------------------------------------------------------------
# Saturation cases on one set of weights
# ------------------------------------------------------------------------------

# Each channel has only its centre tap, S = 1 and N = 0, so every requantized
# value is a plain sum of inputs. The input ranges keep every value inside
# -128 to 127 and reach both ends, and a few planted pixels push one value just
# past them.
SAT_TAPS = [1, 1, 3, 1, 1, 1, 1, 2]
SAT_RANGES = [(-128, 127), (-128, 127), (-42, 42), (-64, 63),
              (-64, 63), (-63, 63), (-64, 64), (-64, 63)]

# Planted inputs, channel to value
DW_HIGH = {7: 64}             # depthwise 2 * 64 = 128
DW_LOW = {2: -43}             # depthwise 3 * -43 = -129
PW_HIGH = {3: 64, 6: 64}      # output 7 = a3 + a6 = 128
PW_LOW = {4: 64, 5: 65}       # output 5 = -(a4 + a5) = -129
RESIDUAL = {0: 100}           # output 0 = 100 + 100 with RES_SCALE 1

# Pixels that reach the ends of the range without passing them
SAT_EDGES = [{0: 127}, {0: -128}, {7: -64}, {3: 63, 6: 64}, {3: -64, 6: -64},
             {4: -64, 5: -63}]


def sat_weights(rng, strip):
    h = (strip.kernel - 1) // 2
    kernel = []
    for c in range(strip.cin):
        rows = []
        for r in range(7):
            if r < strip.kernel:
                rows.append([SAT_TAPS[c] if (r, j) == (h, 3) else 0 for j in range(7)])
            else:
                rows.append([rng.randint(-128, 127) for _ in range(7)])
        kernel.append(rows)
    pointwise = [[int(c == o) for c in range(strip.cin)] for o in range(strip.cout)]
    pointwise[5] = [-int(c in (4, 5)) for c in range(strip.cin)]
    pointwise[7] = [int(c in (3, 6)) for c in range(strip.cin)]
    channels = max(strip.cin, strip.cout)
    return kernel, [1] * channels, [0] * channels, [1] * channels, [0] * channels, pointwise


def sat_input(planted, narrow=None):
    """Input in the safe ranges with the edge pixels, and planted[(y, x)] on top."""
    def build(rng, strip):
        ranges = [narrow or SAT_RANGES[c] for c in range(strip.cin)]
        x = [[[rng.randint(*ranges[c]) for c in range(strip.cin)]
              for _ in range(m.TILE_WIDTH)] for _ in range(strip.rows)]
        if narrow is None:
            for index, values in enumerate(SAT_EDGES):
                pixel = x[(index * 7) % strip.rows][(5 * index + 2) % m.TILE_WIDTH]
                for c, value in values.items():
                    pixel[c] = value
        for (y, px), values in planted.items():
            for c, value in values.items():
                x[y][px][c] = value
        return x
    return build


def exactly(*saturations):
    return lambda found: sorted(found) == sorted(saturations)


# ------------------------------------------------------------------------------
# Packets
# ------------------------------------------------------------------------------

def junk(rng, bits):
    return rng.getrandbits(bits)


def memory_words(rng, strip, kernel, s1, n1, s2, n2, pointwise):
    kernel_words = {}
    for c in range(strip.cin):
        for r in range(7):
            word = m.pack_bytes(kernel[c][r]) | junk(rng, 8) << 56
            kernel_words[m.kernel_address(c, r)] = word
    for c in range(max(strip.cin, strip.cout)):
        word = m.scale_word(s1[c], n1[c], s2[c], n2[c])
        word |= junk(rng, 11) << 21 | junk(rng, 11) << 53
        kernel_words[m.scale_address(c)] = word
    point_words = {}
    for g in range(strip.cout // 8):
        for c in range(strip.cin):
            point_words[m.pointwise_address(g, c)] = m.pack_bytes(
                [pointwise[8 * g + n][c] for n in range(8)])
    return kernel_words, point_words


def split_packets(rng, words, longest):
    """Runs of consecutive addresses, cut at random into packets."""
    addresses = sorted(words)
    runs, start = [], 0
    for index in range(1, len(addresses) + 1):
        if index == len(addresses) or addresses[index] != addresses[index - 1] + 1:
            runs.append(addresses[start:index])
            start = index
    packets = []
    for run in runs:
        while run:
            size = rng.randint(1, longest)
            packets.append((run[0], [words[a] for a in run[:size]]))
            run = run[size:]
    rng.shuffle(packets)
    return packets


def build_packets(rng, destination, kind, packets):
    beats = []
    for address, data in packets:
        packet = m.weight_packet(destination, kind, address, data)
        packet[0].data |= junk(rng, 55) << 9
        beats += packet
    return beats


def packet_ends(rng, strip, cut_mid_pixel):
    per_pixel = strip.cin // 8
    total = strip.rows * m.TILE_WIDTH
    ends, pixel = [], 0
    while pixel < total:
        pixel += rng.randint(1, 9)
        ends.append(min(pixel, total) * per_pixel - 1)
    if cut_mid_pixel:
        ends.append(per_pixel * 40 + per_pixel // 2 - 1)
    return ends


# ------------------------------------------------------------------------------
# Case generation
# ------------------------------------------------------------------------------

def generate(case, memory, shared, lanes):
    """Return config words and beat lists; memory holds the loaded pairs."""
    rng = random.Random(case.seed)
    strip = case.strip
    style = case.options.get("input", "uniform")
    x = style(rng, strip) if callable(style) else random_input(rng, strip, style)

    weight_beats = []
    weight_events = 0
    reuse = case.options.get("reuse")
    if reuse is None:
        if "weights" in case.options:
            kernel, s1, n1, s2, n2, pointwise = case.options["weights"](rng, strip)
        else:
            kernel = random_kernel(rng, strip.cin, strip.kernel,
                                   case.options.get("outer_taps", False))
            s1, n1, s2, n2, pointwise = make_parameters(rng, case, x, kernel)
        kernel_words, point_words = memory_words(rng, strip, kernel, s1, n1, s2, n2, pointwise)
        shared[case.name] = (kernel_words, point_words)
        malformed = case.options.get("malformed_load", False)
        tail = [kernel_words.pop(a) for a in (510, 511)] if malformed else []
        kernel_packets = split_packets(rng, kernel_words, case.options.get("longest", 48))
        point_packets = split_packets(rng, point_words, case.options.get("longest", 48))
        if malformed:
            # The last two words run past the pair and must be dropped, not wrapped
            kernel_packets.append((510, tail + [junk(rng, 64), junk(rng, 64)]))
            point_packets.append((17, []))
            weight_events |= m.MALFORMED
        loaded = {}
        for address, data in kernel_packets:
            covered = [address + i for i in range(len(data))]
            loaded.update({a: True for a in covered})
        missing = [a for a in kernel_words if a not in loaded]
        assert not missing, f"kernel words not loaded: {missing[:4]}"
        weight_beats += build_packets(rng, case.instance_id, m.KIND_KERNEL, kernel_packets)
        weight_beats += build_packets(rng, case.instance_id, m.KIND_POINT, point_packets)
        for address, data in kernel_packets:
            if memory["dwk"].apply_load(address, data):
                assert weight_events & m.MALFORMED
        for address, data in point_packets:
            memory["pww"].apply_load(address, data)
    elif case.options.get("new_pointwise"):
        kernel_words, _ = shared[reuse]
        pointwise = [[rng.randint(-128, 127) for _ in range(strip.cin)]
                     for _ in range(strip.cout)]
        point_words = {}
        for g in range(strip.cout // 8):
            for c in range(strip.cin):
                point_words[m.pointwise_address(g, c)] = m.pack_bytes(
                    [pointwise[8 * g + n][c] for n in range(8)])
        point_packets = split_packets(rng, point_words, 64)
        weight_beats += build_packets(rng, case.instance_id, m.KIND_POINT, point_packets)
        for address, data in point_packets:
            memory["pww"].apply_load(address, data)

    weights = m.read_weights(memory["dwk"], memory["pww"], strip)
    saturations = []
    out = m.compute_strip(x, weights, strip, saturations)
    expect = case.options.get("saturations")
    assert expect is None or expect(saturations), f"{case.name}: saturations {saturations}"
    if case.options.get("residual_only"):
        # The same strip without the residual must stay in range
        plain = []
        m.compute_strip(x, weights, replace(strip, res_en=False), plain)
        assert not plain, f"{case.name}: saturates without the residual"

    cut = case.options.get("cut_mid_pixel", False)
    act_beats = m.activation_beats(x, strip, case.instance_id, packet_ends(rng, strip, cut))
    act_events = m.MALFORMED if cut else 0
    out_beats = m.output_beats(out, strip, lanes, case.out_dest)

    config = [m.chain_word(case.instance_id, case.out_dest), strip.shape_word(),
              strip.ctrl_word(), len(weight_beats), len(act_beats), len(out_beats),
              weight_events, act_events, lanes, m.strip_events(saturations)]
    stats = statistics(out, strip)
    return config, weight_beats, act_beats, out_beats, stats


def statistics(out, strip):
    values = [v for row in out for px in row for v in px]
    return {"zero": sum(v == 0 for v in values) / len(values),
            "saturated": sum(v in (-128, 127) for v in values) / len(values)}


# ------------------------------------------------------------------------------
# Case list
# ------------------------------------------------------------------------------

S = m.Strip

CASES = [
    # workload and shapes
    Case("workload", S(64, 64, 7, 3, dw_relu=True, pw_relu=True, res_en=True, res_scale=181),
         101, 4, 9, longest=64),
    Case("shape_8x8k3", S(8, 8, 3, 33, dw_relu=True, res_en=True, res_scale=300), 102, 2, 7),
    Case("shape_8x8k7", S(8, 8, 7, 10, pw_relu=True, res_en=True, res_scale=2000), 106, 2, 7),
    Case("shape_24x40k5", S(24, 40, 5, 6, pw_relu=True), 103, 2, 7),
    Case("shape_16x64k3", S(16, 64, 3, 3, dw_relu=True), 104, 2, 7),
    Case("shape_64x56k7", S(64, 56, 7, 1), 105, 2, 7),
    Case("shape_8x16k3", S(8, 16, 3, 3, pw_relu=True), 107, 2, 7),
    Case("shape_16x24k3", S(16, 24, 3, 3, dw_relu=True), 108, 2, 7),
    Case("shape_8x24k3", S(8, 24, 3, 3, res_en=False), 109, 2, 7),
    Case("shape_8x40k5", S(8, 40, 5, 4, dw_relu=True), 110, 2, 7),

    # pacing and back-pressure
    Case("paced_32x32k7", S(32, 32, 7, 4, res_en=True, res_scale=90), 111, 6, 1),
    Case("paced_16x16k3", S(16, 16, 3, 4, dw_relu=True, res_en=True, res_scale=400), 113, 6, 1),
    Case("stall_16x32k3", S(16, 32, 3, 4, dw_relu=True, pw_relu=True), 112, 0, 15,
         outer_taps=True),

    # chain traffic
    Case("pass_8x16k3", S(8, 16, 3, 3, res_en=False), 121, 5, 12),

    # back-to-back strips on one set of weights
    Case("b2b_a", S(16, 16, 3, 4, dw_relu=True, res_en=True, res_scale=700), 131, 3, 10),
    Case("b2b_b", S(16, 8, 3, 1, pw_relu=True), 132, 3, 10, reuse="b2b_a"),
    Case("b2b_c", S(16, 16, 3, 2, res_en=True, res_scale=45), 133, 3, 10, reuse="b2b_a"),

    # resets
    Case("reset_a", S(16, 16, 3, 3, res_en=True, res_scale=256), 141, 7, 8),
    Case("reset_b", S(16, 16, 3, 2, pw_relu=True), 142, 7, 8, reuse="reset_a",
         new_pointwise=True),
    Case("apbreset_a", S(16, 24, 5, 4, dw_relu=True), 151, 11, 2),
    Case("apbreset_b", S(16, 24, 5, 1, pw_relu=True), 152, 11, 2, reuse="apbreset_a"),

    # errors and arithmetic limits
    Case("error_64x8k3", S(64, 8, 3, 2), 161, 13, 14, malformed_load=True, cut_mid_pixel=True),
    Case("load_16x16k3", S(16, 16, 3, 3, res_en=True, res_scale=1000), 162, 1, 3),
    Case("load_32x32k3", S(32, 32, 3, 4, res_en=True, res_scale=500), 163, 1, 3),
    Case("arith_16x16k3", S(16, 16, 3, 2, res_en=True, res_scale=0xFFFF), 171, 8, 6,
         arith=arith_shifts),
    Case("arith_8x16k5", S(8, 16, 5, 3, dw_relu=True, pw_relu=True), 172, 8, 6,
         arith=arith_extremes, input="extreme", outer_taps=True),

    # registers
    Case("apb_8x8k3", S(8, 8, 3, 1, res_en=True, res_scale=128), 181, 9, 4),

    # saturation events, all on the weights of sat_edge
    Case("sat_edge", S(8, 8, 3, 1), 191, 10, 5, weights=sat_weights,
         input=sat_input({}), saturations=exactly()),
    Case("sat_dw_high", S(8, 8, 3, 1), 192, 10, 5, reuse="sat_edge",
         input=sat_input({(0, 13): DW_HIGH}), saturations=exactly(("dw", 0, 13, 7))),
    Case("sat_dw_low", S(8, 8, 3, 1), 193, 10, 5, reuse="sat_edge",
         input=sat_input({(0, 20): DW_LOW}), saturations=exactly(("dw", 0, 20, 2))),
    Case("sat_pw_high", S(8, 8, 3, 1), 194, 10, 5, reuse="sat_edge",
         input=sat_input({(0, 6): PW_HIGH}), saturations=exactly(("pw", 0, 6, 7))),
    Case("sat_pw_low", S(8, 8, 3, 1), 195, 10, 5, reuse="sat_edge",
         input=sat_input({(0, 27): PW_LOW}), saturations=exactly(("pw", 0, 27, 5))),
    Case("sat_relu_high", S(8, 8, 3, 1, dw_relu=True, pw_relu=True), 196, 10, 5,
         reuse="sat_edge", input=sat_input({(0, 9): DW_HIGH, (0, 17): PW_HIGH}),
         saturations=exactly(("dw", 0, 9, 7), ("pw", 0, 17, 7))),
    Case("sat_relu_low", S(8, 8, 3, 1, dw_relu=True, pw_relu=True), 197, 10, 5,
         reuse="sat_edge", input=sat_input({(0, 3): DW_LOW, (0, 30): PW_LOW}),
         saturations=exactly()),
    Case("sat_residual", S(8, 8, 3, 1, res_en=True, res_scale=1), 198, 10, 5,
         reuse="sat_edge", input=sat_input({(0, 11): RESIDUAL}, narrow=(-20, 20)),
         saturations=exactly(("pw", 0, 11, 0)), residual_only=True),
    Case("sat_last_pw", S(8, 8, 3, 2), 199, 10, 5, reuse="sat_edge",
         input=sat_input({(1, 31): PW_HIGH}), saturations=exactly(("pw", 1, 31, 7))),
    Case("sat_last_dw", S(8, 8, 3, 2), 200, 10, 5, reuse="sat_edge",
         input=sat_input({(1, 31): DW_HIGH}), saturations=exactly(("dw", 1, 31, 7))),
    Case("sat_none", S(8, 8, 3, 2), 201, 10, 5, reuse="sat_edge",
         input=sat_input({}), saturations=exactly()),
    Case("sat_first", S(8, 8, 3, 3), 202, 10, 5, reuse="sat_edge",
         input=sat_input({(0, 0): DW_HIGH, (0, 1): PW_HIGH}),
         saturations=exactly(("dw", 0, 0, 7), ("pw", 0, 1, 7))),
]


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

def write_hex(path, case, what, lines):
    header = [f"// Generated by model/gen_cases.py from the reference model, do not edit",
              f"// case {case.name}, {what}"]
    path.write_text("\n".join(header + lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--out", default="tests/cases")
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
        family = case.options.get("reuse") or case.name
        if family not in memories:
            memories[family] = {"dwk": m.MemoryPair(), "pww": m.MemoryPair()}
        config, weights, acts, out, stats = generate(case, memories[family], shared, args.lanes)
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
              f"acts={len(acts):5d} out={len(out):5d} zero={stats['zero']:.2f} "
              f"saturated={stats['saturated']:.2f} events={config[9] >> 14:02b}")


if __name__ == "__main__":
    main()
