import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ltm_model as m


# tables

def test_table_end_points():
    assert len(m.LOG) == 33 and len(m.EXP) == 17
    assert m.LOG[0] == 0 and m.LOG[32] == 4096
    assert m.EXP[0] == 32768 and m.EXP[16] == 65536


def test_table_spot_values():
    # log2(33/32) x 4096 = 181.84, log2(1.5) x 4096 = 2396.01, sqrt(2) x 32768 = 46340.95
    assert m.LOG[1] == 182
    assert m.LOG[16] == 2396
    assert m.EXP[8] == 46341
    # 2^(1/16) x 32768 = 34218.51
    assert m.EXP[1] == 34219


def test_tables_against_math_library():
    for i, value in enumerate(m.LOG):
        exact = math.log2(1 + i / 32) * 4096
        assert exact - 0.5 <= value < exact + 0.5
    for i, value in enumerate(m.EXP):
        exact = 2 ** (i / 16) * 32768
        assert exact - 0.5 <= value < exact + 0.5
    assert all(b > a for a, b in zip(m.LOG, m.LOG[1:]))
    assert all(b > a for a, b in zip(m.EXP, m.EXP[1:]))


# log2 and exponent

def test_log2_of_powers_of_two():
    assert m.log2_luminance(0) == 0
    for e in range(20):
        assert m.log2_luminance(1 << e) == e * 128


def test_log2_accuracy():
    rng = random.Random(1)
    for _ in range(20000):
        y = rng.randrange(1, 1 << 20)
        assert abs(m.log2_luminance(y) - 128 * math.log2(y)) <= 0.6


def test_mantissa_range_and_accuracy():
    for f in range(256):
        mantissa = m.mantissa(f)
        assert 32768 <= mantissa <= 65535
        assert abs(mantissa - 2 ** (f / 256) * 32768) <= 20


def test_gain_zero_is_top_bits_rounded():
    assert m.apply_gain(0x12345, 0) == 0x123
    assert m.apply_gain(0x123C0, 0) == 0x124
    assert m.apply_gain(0x7F, 0) == 0
    assert m.apply_gain(0x80, 0) == 1
    assert m.apply_gain(m.PIXEL_IN_MAX, 0) == 4095
    for x in range(0, 1 << 20, 4099):
        assert m.apply_gain(x, 0) == min((x + 128) >> 8, 4095)


def test_gain_extremes():
    # -8.0 gives (x x 2^15 + 2^30) >> 31, and 0xFFFFF then rounds 16.49 down
    assert m.apply_gain(m.PIXEL_IN_MAX, -2048) == 16
    assert m.apply_gain(m.PIXEL_IN_MAX, 2047) == 4095
    # M at 2047 is 62757 + (2779 x 15 >> 4) = 65362, so 4096 maps to 4085.6
    assert m.mantissa(2047) == 65362
    assert m.apply_gain(4096, 2047) == 4085
    assert m.apply_gain(4112, 2047) == 4095
    # +1.0 divides by 128: 1000 / 128 = 7.8
    assert m.apply_gain(1000, 256) == 8


# interpolation

def test_lerp():
    for a in (-2048, -1, 0, 5, 2047):
        for b in (-2048, 0, 2047):
            assert m.lerp(a, b, 0) == a
    assert m.lerp(0, 256, 128) == 128
    assert m.lerp(0, 1, 128) == 1
    assert m.lerp(0, -1, 128) == 0
    assert m.lerp(-2048, 2047, 255) == 2031


def test_constant_grid_interpolates_to_constant():
    gains = [-300] * m.GRID_ENTRIES
    for row, column, bin_index in ((0, 0, 0), (10, 14, 14), (5, 7, 3)):
        assert m.interpolate(gains, row, column, bin_index, 255, 255, 255) == -300


def test_corner_zero_fractions_select_entry():
    gains = [(n * 37) % 4096 - 2048 for n in range(m.GRID_ENTRIES)]
    assert m.interpolate(gains, 3, 5, 7, 0, 0, 0) == gains[m.entry_index(3, 5, 7)]


# geometry

def test_steps():
    # 15 x 2^16 / 255 = 3855.06 and 11 x 2^16 / 23 = 31343.3
    assert m.step_x_for(256) == 3855
    assert m.step_y_for(24) == 31343
    assert m.step_x_for(241) == 4096


def test_column_and_row_clamp():
    assert m.column_of(0) == (0, 0)
    assert m.column_of(0x1_8000) == (1, 0x80)
    assert m.column_of(15 << 16) == (14, 255)
    assert m.column_of(m.POSITION_MAX) == (14, 255)
    assert m.row_of(11 << 16) == (10, 255)
    assert m.row_of((11 << 16) - 1) == (10, 255)


def test_grid_positions_follow_lines():
    flags = [(sof, eol) for sof, eol, _ in m.raster_flags(3, 2)]
    positions = list(m.grid_positions(flags, 100, 1000))
    assert positions == [(0, 0), (100, 0), (200, 0), (0, 1000), (100, 1000), (200, 1000)]


def test_position_saturates():
    flags = [(True, False)] + [(False, False)] * 300
    assert list(m.grid_positions(flags, 0xFFFF, 0))[-1][0] == m.POSITION_MAX


def test_bin_clamps():
    assert m.bin_of(0, 100, 16) == (0, 0)
    assert m.bin_of(4095, 0, 255) == (14, 255)
    # (1000 - 200) x 24 / 8 = 2400 = bin 9, fraction 96
    assert m.bin_of(1000, 200, 24) == (9, 96)


def test_no_valid_grid_gives_gain_zero():
    pixels = [m.pack_pixel_in(0x12345, 0xFFFFF, 0x00080)] * 4
    outputs = m.map_frame(pixels, 2, 2, None, 100, 100, 0, 16)
    assert outputs == [m.pack_pixel_out(0x123, 4095, 1)] * 4


# curves, weight and blend

def test_curve():
    knots = [16 * k for k in range(17)]
    assert m.curve(knots, 0) == 0
    assert m.curve(knots, 256) == 16
    assert m.curve(knots, 4095) == 255
    assert m.curve([m.KNOT_RESET] * 17, 1234) == 256


def test_weight_saturates():
    assert m.blend_weight(256, 256) == 256
    assert m.blend_weight(511, 511) == 256
    assert m.blend_weight(0, 511) == 0
    assert m.blend_weight(16, 16) == 1
    assert m.motion_input(-4000, 4000) == 4095
    assert m.motion_input(-16, 32) == 48


def test_small_weight_reaches_target():
    # weight 8 (1/32): (15 x 8 + 128) >> 8 = 0, raised to one LSB
    value = 0
    for _ in range(15):
        value = m.blend_field(value, 15, 8)
    assert value == 15
    assert m.blend_field(15, 15, 8) == 15
    value = 0
    for _ in range(15):
        value = m.blend_field(value, -15, 8)
    assert value == -15


def test_blend_rules():
    assert m.blend_field(100, 200, 0) == 100
    assert m.blend_field(100, 200, 256) == 200
    assert m.blend_field(100, 200, 128) == 150
    assert m.blend_field(-2048, 2047, 256) == 2047
    rng = random.Random(2)
    for _ in range(5000):
        previous = rng.randrange(-2048, 2048)
        new = rng.randrange(-2048, 2048)
        weight = rng.randrange(0, 257)
        result = m.blend_field(previous, new, weight)
        assert min(previous, new) <= result <= max(previous, new)
        if weight and previous != new:
            assert result != previous


def test_first_grid_written_as_received():
    rng = random.Random(3)
    previous = [rng.getrandbits(32) for _ in range(m.GRID_ENTRIES)]
    new = [rng.getrandbits(32) for _ in range(m.GRID_ENTRIES)]
    knots = [m.KNOT_RESET] * 17
    assert m.blend_grid(previous, new, 0, 0, knots, knots, grid_valid=False) == new
    assert m.blend_grid(previous, new, 0, 0, knots, knots) == new


# packing

def test_entry_packing():
    entry = m.pack_entry(-1, 0xABC, 0x5A)
    assert entry == 0xFFFABC5A
    assert m.unpack_entry(entry) == (-1, 0xABC, 0x5A)
    assert m.unpack_entry(0x80000000) == (-2048, 0, 0)


def test_beat_addresses():
    assert m.beat_cell(1) == (0, 0, 0)
    assert m.beat_port_address(1) == 0x000
    assert m.beat_cell(768) == (11, 15, 3)
    assert m.beat_port_address(768) == 0x2FF
    # row 1 is in memory 1, row 3 back in memory 0 from word 64
    assert m.beat_port_address(65) == 0x100
    assert m.beat_port_address(193) == 0x040
    addresses = {m.beat_port_address(beat) for beat in range(1, 769)}
    assert len(addresses) == 768


def test_grid_round_trips():
    rng = random.Random(4)
    grid = [rng.getrandbits(32) for _ in range(m.GRID_ENTRIES)]
    beats = m.grid_to_beats(grid)
    assert m.unpack_word(beats[0]) == grid[0:4]
    assert beats[0] & 0xFFFFFFFF == grid[0]
    assert beats[0] >> 96 == grid[3]
    assert m.beats_to_grid(beats) == grid
    assert m.memories_to_grid(m.grid_to_memories(grid)) == grid
    header = m.pack_header(3, 200, -16, 33)
    assert header == 0x0021FFF0_0000C803
    assert m.unpack_header(header) == (3, 200, -16, 33)


# committed golden case

def test_golden_case_is_current():
    import make_cases
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "golden")
    for name, lines in make_cases.render().items():
        with open(os.path.join(folder, name)) as handle:
            assert handle.read() == "\n".join(lines) + "\n", name
