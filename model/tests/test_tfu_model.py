# ============================================================================
# test_tfu_model.py  Hand-computed cases for the reference model
# ============================================================================

import pytest

import tfu_model as tm

ONE_HALF = 0x3800
ONE = 0x3C00
ONE_AND_HALF = 0x3E00
HALF_INFINITE = 0x7C00
HALF_NAN = 0x7E00
HALF_SUBNORMAL = 0x0001
SINGLE_TWO = 0x40000000
SINGLE_INFINITE = 0x7F800000


def make_hit(**fields):
    values = dict(tag=0x1234, texture=0, u=0, v=0, distance=0, width=ONE,
                  spread=0, cosine=ONE, triangle=0, bias=0)
    values.update(fields)
    return tm.Hit(**values)


def make_desc(**fields):
    values = dict(base=0x1000, lw=4, lh=4, max_level=4, wrap_u=0, wrap_v=0, bias=0)
    values.update(fields)
    return tm.Descriptor(**values)


def channel(result, index):
    return (result >> (32 + 16 * index)) & 0xFFFF


# ----------------------------------------------------------------------------
# Known cases, shared with the mutation test
# ----------------------------------------------------------------------------

def check_table():
    assert len(tm.LOG_TABLE) == 64
    assert tm.LOG_TABLE[0] == 0
    assert tm.LOG_TABLE[63] == 253
    assert tm.LOG_TABLE[32] == 150


def check_lod():
    # 2.0 x 1.5 = 3.0, 1.0 + 3.0 = 4.0, L = 512, L(0.5) = -256
    hit = make_hit(distance=SINGLE_TWO, spread=ONE_AND_HALF, cosine=ONE_HALF,
                   triangle=-1000, bias=0x08)
    assert tm.level_of_detail(hit, make_desc()) == (3, 152)

    # cone width 1.5 reads T[32]
    hit = make_hit(width=ONE_AND_HALF, triangle=-1024)
    assert tm.level_of_detail(hit, make_desc()) == (0, 150)


def check_known_cases():
    check_table()
    check_lod()


def test_table():
    check_table()


def test_lod_arithmetic():
    check_lod()


def test_known_cases_catch_a_wrong_table(monkeypatch):
    wrong = list(tm.LOG_TABLE)
    wrong[32] = 149
    monkeypatch.setattr(tm, "LOG_TABLE", wrong)
    with pytest.raises(AssertionError):
        check_lod()
    with pytest.raises(AssertionError):
        check_known_cases()


# ----------------------------------------------------------------------------
# Operand decoding and arithmetic
# ----------------------------------------------------------------------------

def test_decode():
    assert tm.decode_half(ONE) == (tm.FINITE, 0, 1024)
    assert tm.decode_half(0xBC00) == (tm.FINITE, 0, 1024)
    assert tm.decode_half(HALF_SUBNORMAL) == (tm.ZERO, 0, 0)
    assert tm.decode_half(HALF_NAN)[0] == tm.INFINITE
    assert tm.decode_single(0x3FC00000) == (tm.FINITE, 0, 1536)
    assert tm.decode_single(0x3F801FFF) == (tm.FINITE, 0, 1024)
    assert tm.decode_single(0x3F802000) == (tm.FINITE, 0, 1025)
    assert tm.decode_single(0x00400000) == (tm.ZERO, 0, 0)


def test_multiply_normalizes():
    assert tm.multiply((tm.FINITE, 0, 1536), (tm.FINITE, 0, 1536)) == (tm.FINITE, 1, 1152)
    assert tm.multiply((tm.FINITE, 1, 1024), (tm.FINITE, 0, 1536)) == (tm.FINITE, 1, 1536)


def test_add_aligns_and_carries():
    assert tm.add((tm.FINITE, 0, 1024), (tm.FINITE, 0, 1024)) == (tm.FINITE, 1, 1024)
    assert tm.add((tm.FINITE, -2, 1024), (tm.FINITE, 10, 1024)) == (tm.FINITE, 10, 1024)
    assert tm.add((tm.FINITE, 0, 2047), (tm.FINITE, -10, 1024)) == (tm.FINITE, 1, 1024)


def test_special_operands():
    desc = make_desc(max_level=3)
    assert tm.level_of_detail(make_hit(cosine=0), desc) == (3, 0)
    assert tm.level_of_detail(make_hit(cosine=HALF_SUBNORMAL), desc) == (3, 0)
    assert tm.level_of_detail(make_hit(width=HALF_INFINITE), desc) == (3, 0)
    assert tm.level_of_detail(make_hit(cosine=HALF_NAN), desc) == (0, 0)
    assert tm.level_of_detail(make_hit(width=0), desc) == (0, 0)
    assert tm.level_of_detail(make_hit(width=0, cosine=0), desc) == (3, 0)

    # a zero spread wins over an infinite distance
    hit = make_hit(distance=SINGLE_INFINITE, spread=0, triangle=-1024 - 128)
    assert tm.level_of_detail(hit, desc) == (0, 0)
    hit = make_hit(distance=SINGLE_INFINITE, spread=ONE)
    assert tm.level_of_detail(hit, desc) == (3, 0)


def test_bias_sum_and_clamp():
    desc = make_desc(max_level=4, bias=-0x10)
    # 1024 + 16 x (16 - 16 + 8) = 1152
    assert tm.level_of_detail(make_hit(bias=0x10), desc, 0x08) == (4, 0)
    assert tm.level_of_detail(make_hit(triangle=-1024 - 64, bias=0x10), desc, 0x08) == (0, 64)
    assert tm.level_of_detail(make_hit(triangle=-4000), desc) == (0, 0)
    # 0xF8 is -0.5
    assert tm.level_of_detail(make_hit(triangle=-512), make_desc(), 0xF8) == (1, 128)


# ----------------------------------------------------------------------------
# Addressing and memory layout
# ----------------------------------------------------------------------------

def test_level_offsets():
    square = make_desc(lw=3, lh=3, max_level=3)
    assert [tm.level_offset(square, level) for level in range(4)] == [0, 4, 5, 6]
    wide = make_desc(lw=3, lh=1, max_level=3)
    assert [tm.level_offset(wide, level) for level in range(4)] == [0, 2, 3, 4]


def test_texel_location():
    desc = make_desc(base=0x100, lw=4, lh=4)
    assert tm.texel_location(desc, 0, 5, 6) == (0x100 + 4 + 1, 4 * (2 * 4 + 1))
    assert tm.texel_location(desc, 1, 7, 7) == (0x100 + 16 + 3, 60)
    top = make_desc(base=(1 << 48) - 1, lw=4, lh=4)
    assert tm.texel_location(top, 0, 4, 0) == (0, 0)


def test_wrap_and_clamp():
    # u = -0.25 on 16 texels: xs = -4.5 texels
    u = -(1 << 18)
    assert tm.axis(u, 4, 1) == (11, 12, 128)
    assert tm.axis(u, 4, 0) == (0, 0, 128)
    assert tm.axis(1 << 20, 4, 1) == (15, 0, 128)
    assert tm.axis(1 << 20, 4, 0) == (15, 15, 128)


# ----------------------------------------------------------------------------
# Filtering
# ----------------------------------------------------------------------------

def constant_memory(desc, levels, rgba):
    memory = {}
    for level in range(levels + 1):
        for x in range(1 << max(0, desc.lw - level)):
            for y in range(1 << max(0, desc.lh - level)):
                line, _ = tm.texel_location(desc, level, x, y)
                memory[line] = bytes(rgba) * 16
    return memory


def test_one_texel_texture():
    desc = make_desc(lw=0, lh=0, max_level=0, wrap_u=1)
    memory = {desc.base: bytes([10, 20, 30, 40]) + bytes(60)}
    hit = make_hit(tag=0xCAFEF00D, u=0x7FFFFF, v=-0x800000, triangle=3000)
    result = tm.filter_hit(memory, {0: desc}, hit)
    assert result == tm.pack_result(0xCAFEF00D, [2570, 5140, 7710, 10280])


def test_constant_texture_at_every_level():
    desc = make_desc(lw=5, lh=3, max_level=5, wrap_u=1)
    memory = constant_memory(desc, 5, [1, 128, 254, 255])
    for triangle in range(-2048, 1024, 37):
        hit = make_hit(u=triangle * 311, v=-triangle * 97, triangle=triangle)
        result = tm.filter_hit(memory, {0: desc}, hit)
        assert [channel(result, k) for k in range(4)] == [257, 32896, 65278, 65535]


def test_two_texel_gradient():
    desc = make_desc(base=0x40, lw=1, lh=0, max_level=0)
    memory = {0x40: bytes([0, 255, 0, 255, 255, 0, 255, 255]) + bytes(56)}
    descriptors = {0: desc}
    # u = 0.25 puts x0 = 0 with weight 0, u = 0.5 gives weight 128
    low = tm.filter_hit(memory, descriptors, make_hit(u=1 << 18))
    assert [channel(low, k) for k in range(4)] == [0, 65535, 0, 65535]
    middle = tm.filter_hit(memory, descriptors, make_hit(u=1 << 19))
    assert [channel(middle, k) for k in range(4)] == [32767, 32767, 32767, 65535]
    high = tm.filter_hit(memory, descriptors, make_hit(u=3 << 18))
    assert [channel(high, k) for k in range(4)] == [65535, 0, 65535, 65535]


def test_trilinear_blend():
    desc = make_desc(base=0, lw=1, lh=1, max_level=1)
    memory = {0: bytes([200, 0, 0, 0] * 4) + bytes(48), 1: bytes([100, 0, 0, 0]) + bytes(60)}
    # lod = 128 x 2 + (-256 + 64) = 64
    hit = make_hit(triangle=-192)
    result = tm.filter_hit(memory, {0: desc}, hit)
    assert tm.level_of_detail(hit, desc) == (0, 64)
    assert channel(result, 0) == 51400 + (25700 - 51400) * 64 // 256


def test_lines_touched_crosses_tiles():
    desc = make_desc(base=0, lw=4, lh=4, max_level=0, wrap_u=1, wrap_v=1)
    # texel 3.5 in x and 15.5 in y wraps to rows 15 and 0
    hit = make_hit(u=(4 << 20) // 16, v=(16 << 20) // 16)
    assert sorted(tm.lines_touched(hit, desc)) == [0, 1, 12, 13]


def test_descriptor_round_trip_and_legality():
    desc = make_desc(base=0xABCDEF012345, lw=11, lh=10, max_level=11, wrap_u=1, bias=-3,
                     reserved=(1 << 57) | 5)
    assert tm.Descriptor.unpack(desc.pack()) == desc
    assert desc.legal()
    assert not make_desc(lw=12, lh=0, max_level=0).legal()
    assert not make_desc(lw=11, lh=11, max_level=0).legal()
    assert not make_desc(lw=3, lh=2, max_level=4).legal()
    hit = make_hit(tag=7, u=-5, v=123, triangle=-300, bias=-8)
    assert tm.Hit.unpack(hit.pack()) == hit
