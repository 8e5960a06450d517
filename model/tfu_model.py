# ============================================================================
# tfu_model.py  Bit-exact reference model of the unit
# ============================================================================

import math
from dataclasses import dataclass

LOG_TABLE = [math.floor(256 * math.log2(1 + i / 64) + 0.5) for i in range(64)]

ZERO = "zero"
INFINITE = "infinite"
FINITE = "finite"

LINE_MASK = (1 << 48) - 1


# ----------------------------------------------------------------------------
# Field helpers
# ----------------------------------------------------------------------------

def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class Hit:
    tag: int
    texture: int
    u: int
    v: int
    distance: int
    width: int
    spread: int
    cosine: int
    triangle: int
    bias: int

    def pack(self):
        word = self.tag & 0xFFFFFFFF
        word |= (self.texture & 0xFF) << 32
        word |= (self.u & 0xFFFFFF) << 40
        word |= (self.v & 0xFFFFFF) << 64
        word |= (self.distance & 0xFFFFFFFF) << 88
        word |= (self.width & 0xFFFF) << 120
        word |= (self.spread & 0xFFFF) << 136
        word |= (self.cosine & 0xFFFF) << 152
        word |= (self.triangle & 0xFFFF) << 168
        word |= (self.bias & 0xFF) << 184
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            tag=field(word, 0, 32),
            texture=field(word, 32, 8),
            u=signed(field(word, 40, 24), 24),
            v=signed(field(word, 64, 24), 24),
            distance=field(word, 88, 32),
            width=field(word, 120, 16),
            spread=field(word, 136, 16),
            cosine=field(word, 152, 16),
            triangle=signed(field(word, 168, 16), 16),
            bias=signed(field(word, 184, 8), 8),
        )


@dataclass
class Descriptor:
    base: int
    lw: int
    lh: int
    max_level: int
    wrap_u: int
    wrap_v: int
    bias: int
    reserved: int = 0

    def pack(self):
        word = self.base & LINE_MASK
        word |= (self.lw & 0xF) << 48
        word |= (self.lh & 0xF) << 52
        word |= (self.max_level & 0xF) << 56
        word |= (self.wrap_u & 1) << 60
        word |= (self.wrap_v & 1) << 61
        word |= (self.bias & 0xFF) << 62
        word |= (self.reserved & ((1 << 58) - 1)) << 70
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            base=field(word, 0, 48),
            lw=field(word, 48, 4),
            lh=field(word, 52, 4),
            max_level=field(word, 56, 4),
            wrap_u=field(word, 60, 1),
            wrap_v=field(word, 61, 1),
            bias=signed(field(word, 62, 8), 8),
            reserved=field(word, 70, 58),
        )

    def legal(self):
        return (self.lw <= 11 and self.lh <= 11 and self.lw + self.lh <= 21
                and self.max_level <= max(self.lw, self.lh))


def pack_result(tag, channels):
    word = tag & 0xFFFFFFFF
    for index, channel in enumerate(channels):
        word |= (channel & 0xFFFF) << (32 + 16 * index)
    return word


# ----------------------------------------------------------------------------
# Operand decoding
# ----------------------------------------------------------------------------

def decode_half(bits):
    exponent = field(bits, 10, 5)
    if exponent == 0:
        return (ZERO, 0, 0)
    if exponent == 31:
        return (INFINITE, 0, 0)
    return (FINITE, exponent - 15, 1024 + field(bits, 0, 10))


def decode_single(bits):
    exponent = field(bits, 23, 8)
    if exponent == 0:
        return (ZERO, 0, 0)
    if exponent == 255:
        return (INFINITE, 0, 0)
    return (FINITE, exponent - 127, 1024 + field(bits, 13, 10))


# ----------------------------------------------------------------------------
# Cone width at the hit
# ----------------------------------------------------------------------------

def multiply(a, b):
    if a[0] == ZERO or b[0] == ZERO:
        return (ZERO, 0, 0)
    if a[0] == INFINITE or b[0] == INFINITE:
        return (INFINITE, 0, 0)
    product = a[2] * b[2]
    if (product >> 21) & 1:
        return (FINITE, a[1] + b[1] + 1, field(product, 11, 11))
    return (FINITE, a[1] + b[1], field(product, 10, 11))


def add(a, b):
    if a[0] == INFINITE or b[0] == INFINITE:
        return (INFINITE, 0, 0)
    if a[0] == ZERO:
        return b
    if b[0] == ZERO:
        return a
    if b[1] > a[1]:
        a, b = b, a
    shift = a[1] - b[1]
    aligned = 0 if shift >= 11 else b[2] >> shift
    total = a[2] + aligned
    if (total >> 11) & 1:
        return (FINITE, a[1] + 1, field(total, 1, 11))
    return (FINITE, a[1], field(total, 0, 11))


def log2_fixed(operand):
    return 256 * operand[1] + LOG_TABLE[field(operand[2], 4, 6)]


# ----------------------------------------------------------------------------
# Level of detail
# ----------------------------------------------------------------------------

def bias_sum(hit, desc, register_bias):
    return hit.bias + desc.bias + signed(register_bias, 8)


def level_of_detail(hit, desc, register_bias=0):
    """Return (level, fraction) for a hit."""
    distance = decode_single(hit.distance)
    spread = decode_half(hit.spread)
    width = decode_half(hit.width)
    cosine = decode_half(hit.cosine)
    cone = add(width, multiply(distance, spread))

    if cosine[0] == ZERO or cone[0] == INFINITE:
        return (desc.max_level, 0)
    if cone[0] == ZERO or cosine[0] == INFINITE:
        return (0, 0)

    lod = (log2_fixed(cone) + hit.triangle + 128 * (desc.lw + desc.lh)
           - log2_fixed(cosine) + 16 * bias_sum(hit, desc, register_bias))
    lod = min(max(lod, 0), 256 * desc.max_level)
    return (lod >> 8, lod & 0xFF)


def raw_lod(hit, desc, register_bias=0):
    """The unclamped sum of Section 5.4, or None for the special cases."""
    cone = add(decode_half(hit.width),
               multiply(decode_single(hit.distance), decode_half(hit.spread)))
    cosine = decode_half(hit.cosine)
    if cone[0] != FINITE or cosine[0] != FINITE:
        return None
    return (log2_fixed(cone) + hit.triangle + 128 * (desc.lw + desc.lh)
            - log2_fixed(cosine) + 16 * bias_sum(hit, desc, register_bias))


# ----------------------------------------------------------------------------
# Texel addressing
# ----------------------------------------------------------------------------

def axis(coordinate, size_log2, wrap):
    """Return (c0, c1, weight) after wrap or clamp."""
    scaled = coordinate * (1 << size_log2) - (1 << 19)
    first = scaled >> 20
    weight = field(scaled, 12, 8)
    limit = 1 << size_log2
    result = []
    for value in (first, first + 1):
        if wrap:
            value %= limit
        else:
            value = min(max(value, 0), limit - 1)
        result.append(value)
    return (result[0], result[1], weight)


def level_offset(desc, level):
    offset = 0
    for lower in range(level):
        tiles_x = max(0, desc.lw - lower - 2)
        tiles_y = max(0, desc.lh - lower - 2)
        offset += 1 << (tiles_x + tiles_y)
    return offset


def texel_location(desc, level, x, y):
    """Return (line address, byte) of texel (x, y) at a level."""
    tiles_x = max(0, desc.lw - level - 2)
    line = desc.base + level_offset(desc, level) + ((y >> 2) << tiles_x) + (x >> 2)
    return (line & LINE_MASK, 4 * ((y & 3) * 4 + (x & 3)))


def footprint(desc, level, u, v):
    """Return the four texels and the weights of one tap."""
    x0, x1, fx = axis(u, max(0, desc.lw - level), desc.wrap_u)
    y0, y1, fy = axis(v, max(0, desc.lh - level), desc.wrap_v)
    return ([(x0, y0), (x1, y0), (x0, y1), (x1, y1)], fx, fy)


def tap_levels(hit, desc, register_bias=0):
    level, fraction = level_of_detail(hit, desc, register_bias)
    if fraction == 0:
        return [level], fraction
    return [level, level + 1], fraction


def lines_touched(hit, desc, register_bias=0):
    lines = []
    levels, _ = tap_levels(hit, desc, register_bias)
    for level in levels:
        texels, _, _ = footprint(desc, level, hit.u, hit.v)
        for x, y in texels:
            line, _ = texel_location(desc, level, x, y)
            if line not in lines:
                lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Filtering
# ----------------------------------------------------------------------------

def lerp(a, b, weight):
    return a + ((b - a) * weight) // 256


def texel(memory, desc, level, x, y):
    line, byte = texel_location(desc, level, x, y)
    data = memory[line]
    return [257 * data[byte + channel] for channel in range(4)]


def tap(memory, desc, level, u, v):
    texels, fx, fy = footprint(desc, level, u, v)
    c00, c10, c01, c11 = [texel(memory, desc, level, x, y) for x, y in texels]
    value = []
    for channel in range(4):
        top = lerp(c00[channel], c10[channel], fx)
        bottom = lerp(c01[channel], c11[channel], fx)
        value.append(lerp(top, bottom, fy))
    return value


def filter_hit(memory, descriptors, hit, register_bias=0):
    """Return the 96-bit result of a hit.

    memory maps a line address to 64 bytes, descriptors maps a texture index
    to a Descriptor or to its 128-bit word.
    """
    desc = descriptors[hit.texture]
    if isinstance(desc, int):
        desc = Descriptor.unpack(desc)
    levels, fraction = tap_levels(hit, desc, register_bias)
    values = [tap(memory, desc, level, hit.u, hit.v) for level in levels]
    if len(values) == 1:
        channels = values[0]
    else:
        channels = [lerp(a, b, fraction) for a, b in zip(values[0], values[1])]
    return pack_result(hit.tag, channels)
