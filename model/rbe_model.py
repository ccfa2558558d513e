# ------------------------------------------------------------------------------
# rbe_model.py    Bit-exact reference model of the block engine
# ------------------------------------------------------------------------------

from dataclasses import dataclass

TILE_WIDTH = 32
PAIR_WORDS = 512
BANK_WORDS = 256
SCALE_BASE = 224

KIND_ACT = 0
KIND_KERNEL = 1
KIND_POINT = 2
KIND_RESERVED = 3

VERSION = 0x5242_0102

# STATUS sticky event bits
DONE = 1 << 8
TAKEN = 1 << 9
ABORTED = 1 << 10
LOAD_IN_STRIP = 1 << 11
RESERVED_KIND = 1 << 12
MALFORMED = 1 << 13
DW_SATURATED = 1 << 14
PW_SATURATED = 1 << 15


# ------------------------------------------------------------------------------
# Number formats
# ------------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def byte_of(word, index):
    return to_signed(word >> (8 * index), 8)


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def requantize_flagged(value, scale, shift, relu):
    """Scale, round half up, shift right arithmetically, saturate, ReLU.

    Returns the result and whether the shifted value saturated. A value below
    -128 that ReLU turns into 0 is no saturation.
    """
    assert -(1 << 31) <= value < (1 << 31), "accumulator leaves 32 bits"
    assert 0 <= scale <= 0xFFFF and 0 <= shift <= 31
    product = value * scale
    if shift > 0:
        product += 1 << (shift - 1)
    shifted = product >> shift
    result = max(-128, min(127, shifted))
    saturated = shifted > 127 or (shifted < -128 and not relu)
    if relu and result < 0:
        result = 0
    return result, saturated


def requantize(value, scale, shift, relu):
    return requantize_flagged(value, scale, shift, relu)[0]


# ------------------------------------------------------------------------------
# Strip configuration and register words
# ------------------------------------------------------------------------------

@dataclass
class Strip:
    cin: int
    cout: int
    kernel: int
    rows: int
    dw_relu: bool = False
    pw_relu: bool = False
    res_en: bool = False
    res_scale: int = 0

    def valid(self):
        channels_ok = all(c % 8 == 0 and 8 <= c <= 64 for c in (self.cin, self.cout))
        return (channels_ok and self.kernel in (3, 5, 7) and 1 <= self.rows <= 255
                and not (self.res_en and self.cin != self.cout))

    def shape_word(self):
        return self.cin | self.cout << 8 | self.kernel << 16 | self.rows << 24

    def ctrl_word(self):
        return (int(self.dw_relu) | int(self.pw_relu) << 1 | int(self.res_en) << 2
                | self.res_scale << 16)

    def period(self):
        return self.cin * max(self.kernel, self.cout // 8)


def chain_word(instance_id, out_dest):
    return instance_id | out_dest << 8


# ------------------------------------------------------------------------------
# Weight memory pairs
# ------------------------------------------------------------------------------

def kernel_address(channel, row):
    return BANK_WORDS * (channel % 2) + 7 * (channel // 2) + row


def scale_address(channel):
    return BANK_WORDS * (channel % 2) + SCALE_BASE + channel // 2


def pointwise_address(group, channel):
    return BANK_WORDS * (group % 2) + 64 * (group // 2) + channel


def scale_word(s1, n1, s2, n2):
    return s1 | n1 << 16 | s2 << 32 | n2 << 48


class MemoryPair:
    """Two 256-word banks addressed as one 512-word space; None is unwritten."""

    def __init__(self):
        self.words = [None] * PAIR_WORDS

    def read(self, address):
        word = self.words[address]
        assert word is not None, f"read of unwritten word {address}"
        return word

    def apply_load(self, address, data):
        """Write a weight-load packet; return True when a word was dropped."""
        dropped = False
        for offset, word in enumerate(data):
            target = address + offset
            if target >= PAIR_WORDS:
                dropped = True
            else:
                self.words[target] = word & ((1 << 64) - 1)
        return dropped


@dataclass
class Weights:
    kernel: list        # kernel[c][r][j], taps as loaded
    s1: list
    n1: list
    s2: list
    n2: list
    pointwise: list     # pointwise[o][c]


def read_weights(dwk, pww, strip):
    """Decode the parameters that a strip uses from the two memory pairs."""
    kernel = []
    for c in range(strip.cin):
        kernel.append([[byte_of(dwk.read(kernel_address(c, r)), j) for j in range(7)]
                       for r in range(strip.kernel)])
    s1, n1, s2, n2 = [], [], [], []
    for c in range(max(strip.cin, strip.cout)):
        word = dwk.read(scale_address(c))
        s1.append(word & 0xFFFF)
        n1.append(word >> 16 & 0x1F)
        s2.append(word >> 32 & 0xFFFF)
        n2.append(word >> 48 & 0x1F)
    pointwise = []
    for o in range(strip.cout):
        group = o // 8
        pointwise.append([byte_of(pww.read(pointwise_address(group, c)), o % 8)
                          for c in range(strip.cin)])
    return Weights(kernel, s1, n1, s2, n2, pointwise)


# ------------------------------------------------------------------------------
# Block arithmetic
# ------------------------------------------------------------------------------

def depthwise(x, weights, strip, y, px, c):
    h = (strip.kernel - 1) // 2
    total = 0
    for r in range(strip.kernel):
        row = y + r - h
        if row < 0 or row >= strip.rows:
            continue
        taps = weights.kernel[c][r]
        for j in range(7):
            column = px + j - 3
            if 0 <= column < TILE_WIDTH:
                total += taps[j] * x[row][column][c]
    return total


def compute_strip(x, weights, strip, saturations=None):
    """Return out[y][x][o] for the input x[y][x][c] of one strip.

    When saturations is a list, every saturated requantization is appended to
    it as (stage, y, x, channel), stage "dw" or "pw".
    """
    assert strip.valid()
    out = []
    for y in range(strip.rows):
        out_row = []
        for px in range(TILE_WIDTH):
            a = []
            for c in range(strip.cin):
                value, saturated = requantize_flagged(depthwise(x, weights, strip, y, px, c),
                                                      weights.s1[c], weights.n1[c], strip.dw_relu)
                a.append(value)
                if saturated and saturations is not None:
                    saturations.append(("dw", y, px, c))
            pixel = []
            for o in range(strip.cout):
                acc = sum(w * v for w, v in zip(weights.pointwise[o], a))
                if strip.res_en:
                    acc += x[y][px][o] * strip.res_scale
                value, saturated = requantize_flagged(acc, weights.s2[o], weights.n2[o],
                                                      strip.pw_relu)
                pixel.append(value)
                if saturated and saturations is not None:
                    saturations.append(("pw", y, px, o))
            out_row.append(pixel)
        out.append(out_row)
    return out


def strip_events(saturations):
    """STATUS event bits that a strip with these saturations sets with its DONE."""
    stages = {stage for stage, _, _, _ in saturations}
    return (DW_SATURATED if "dw" in stages else 0) | (PW_SATURATED if "pw" in stages else 0)


# ------------------------------------------------------------------------------
# Chain packets
# ------------------------------------------------------------------------------

@dataclass
class Beat:
    data: int
    user: int
    last: bool

    def hex(self):
        return f"{int(self.last):01x}{self.user:02x}{self.data:016x}"


def tuser(destination, kind, reserved=0):
    return (destination & 0xF) | (kind & 3) << 4 | (reserved & 3) << 6


def weight_packet(destination, kind, address, data):
    user = tuser(destination, kind)
    beats = [Beat(address & 0x1FF, user, not data)]
    for index, word in enumerate(data):
        beats.append(Beat(word, user, index == len(data) - 1))
    return beats


def pixel_words(pixel, channels):
    return [pack_bytes(pixel[8 * g:8 * g + 8]) for g in range(channels // 8)]


def activation_beats(x, strip, destination, packet_ends):
    """Beats of a strip's input; packet_ends holds the beat indices that carry tlast."""
    words = [word for row in x for pixel in row for word in pixel_words(pixel, strip.cin)]
    user = tuser(destination, KIND_ACT)
    ends = set(packet_ends) | {len(words) - 1}
    return [Beat(word, user, index in ends) for index, word in enumerate(words)]


def output_beats(out, strip, lanes, out_dest):
    user = tuser(out_dest, KIND_ACT)
    beats = []
    for row in out:
        for x0 in range(0, TILE_WIDTH, lanes):
            group = [word for px in range(x0, x0 + lanes)
                     for word in pixel_words(row[px], strip.cout)]
            for index, word in enumerate(group):
                beats.append(Beat(word, user, index == len(group) - 1))
    return beats
