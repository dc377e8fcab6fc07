import math

GRID_COLUMNS = 16
GRID_ROWS = 12
GRID_BINS = 16
GRID_ENTRIES = GRID_COLUMNS * GRID_ROWS * GRID_BINS
GRID_BEATS = GRID_ENTRIES // 4
MEMORIES_PER_BANK = 3
MEMORY_WORDS = 256
PIXEL_LATENCY = 19

PIXEL_IN_MAX = (1 << 20) - 1
PIXEL_OUT_MAX = (1 << 12) - 1
POSITION_MAX = (1 << 20) - 1
KNOT_RESET = 256


def round_half_up(value):
    return math.floor(value + 0.5)


LOG = [round_half_up(math.log2(1 + i / 32) * 4096) for i in range(33)]
EXP = [round_half_up(2 ** (i / 16) * 32768) for i in range(17)]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# grid entry fields

def pack_entry(gain, mean, confidence):
    return (to_unsigned(gain, 12) << 20) | (mean << 8) | confidence


def unpack_entry(entry):
    gain = to_signed(entry >> 20, 12)
    mean = (entry >> 8) & 0xFFF
    confidence = entry & 0xFF
    return gain, mean, confidence


def entry_index(row, column, bin_index):
    return (row * GRID_COLUMNS + column) * GRID_BINS + bin_index


# words, beats and addresses

def pack_word(entries):
    word = 0
    for j, entry in enumerate(entries):
        word |= entry << (32 * j)
    return word


def unpack_word(word):
    return [(word >> (32 * j)) & 0xFFFFFFFF for j in range(4)]


def grid_to_beats(grid):
    """Data beats 1 to 768 in stream order, as a list indexed from 0."""
    return [pack_word(grid[4 * n:4 * n + 4]) for n in range(GRID_BEATS)]


def beats_to_grid(beats):
    grid = []
    for word in beats:
        grid.extend(unpack_word(word))
    return grid


def beat_cell(beat):
    """Row, column and bin quad of data beat 1 to 768."""
    cell = (beat - 1) // 4
    quad = (beat - 1) % 4
    return cell // GRID_COLUMNS, cell % GRID_COLUMNS, quad


def memory_address(row, column, quad):
    return row % 3, (row // 3) * 64 + column * 4 + quad


def port_address(memory, word):
    return (memory << 8) | word


def split_port_address(address):
    return (address >> 8) & 0x3, address & 0xFF


def beat_port_address(beat):
    return port_address(*memory_address(*beat_cell(beat)))


def grid_to_memories(grid):
    memories = [[0] * MEMORY_WORDS for _ in range(MEMORIES_PER_BANK)]
    for beat, word in enumerate(grid_to_beats(grid), start=1):
        memory, address = memory_address(*beat_cell(beat))
        memories[memory][address] = word
    return memories


def memories_to_grid(memories):
    beats = []
    for beat in range(1, GRID_BEATS + 1):
        memory, address = memory_address(*beat_cell(beat))
        beats.append(memories[memory][address])
    return beats_to_grid(beats)


def pack_header(pipe, frame, motion_x, motion_y):
    return (pipe & 0x3) | ((frame & 0xFF) << 8) | (to_unsigned(motion_x, 16) << 32) \
        | (to_unsigned(motion_y, 16) << 48)


def unpack_header(word):
    pipe = word & 0x3
    frame = (word >> 8) & 0xFF
    motion_x = to_signed(word >> 32, 16)
    motion_y = to_signed(word >> 48, 16)
    return pipe, frame, motion_x, motion_y


# geometry

def step_for(pixels, cells):
    """DDA step for an image dimension: round(cells x 2^16 / (pixels - 1))."""
    numerator = cells << 16
    denominator = pixels - 1
    return (2 * numerator + denominator) // (2 * denominator)


def step_x_for(width):
    return step_for(width, GRID_COLUMNS - 1)


def step_y_for(height):
    return step_for(height, GRID_ROWS - 1)


def grid_positions(flags, step_x, step_y):
    """Yield (gx, gy) for each pixel, given its (sof, eol) flags in order."""
    gx = gy = 0
    after_eol = False
    for sof, eol in flags:
        if sof:
            gx = gy = 0
        elif after_eol:
            gx = 0
            gy = min(gy + step_y, POSITION_MAX)
        else:
            gx = min(gx + step_x, POSITION_MAX)
        after_eol = eol
        yield gx, gy


def column_of(gx):
    if gx >= (GRID_COLUMNS - 1) << 16:
        return GRID_COLUMNS - 2, 255
    return gx >> 16, (gx >> 8) & 0xFF


def row_of(gy):
    if gy >= (GRID_ROWS - 1) << 16:
        return GRID_ROWS - 2, 255
    return gy >> 16, (gy >> 8) & 0xFF


# luminance and bin

def luminance(red, green, blue):
    return (red + 2 * green + blue) >> 2


def log2_luminance(y):
    if y == 0:
        return 0
    e = y.bit_length() - 1
    fraction = (y << (19 - e)) & ((1 << 19) - 1)
    s = fraction >> 14
    t = (fraction >> 6) & 0xFF
    m = LOG[s] + (((LOG[s + 1] - LOG[s]) * t) >> 8)
    return e * 128 + ((m + 16) >> 5)


def bin_of(log_luma, lum_offset, lum_scale):
    u = ((log_luma - lum_offset) * lum_scale) >> 3
    u = max(0, min(u, 3839))
    return u >> 8, u & 0xFF


# interpolation and exponent

def lerp(a, b, f):
    return a + (((b - a) * f + 128) >> 8)


def interpolate(gains, row, column, bin_index, fy, fx, fb):
    """Trilinear log2 gain. gains is a flat list of signed gains in entry order."""
    def g(dr, dc, db):
        return gains[entry_index(row + dr, column + dc, bin_index + db)]

    a = {}
    for dr in (0, 1):
        for dc in (0, 1):
            a[dr, dc] = lerp(g(dr, dc, 0), g(dr, dc, 1), fb)
    b = [lerp(a[0, dc], a[1, dc], fy) for dc in (0, 1)]
    return lerp(b[0], b[1], fx)


def mantissa(gain):
    f = gain & 0xFF
    s = f >> 4
    t = f & 0xF
    return EXP[s] + (((EXP[s + 1] - EXP[s]) * t) >> 4)


def apply_gain(channel, gain):
    k = gain >> 8
    h = 23 - k
    out = (channel * mantissa(gain) + (1 << (h - 1))) >> h
    return min(out, PIXEL_OUT_MAX)


# pixel format

def unpack_pixel_in(rgb):
    return (rgb >> 40) & PIXEL_IN_MAX, (rgb >> 20) & PIXEL_IN_MAX, rgb & PIXEL_IN_MAX


def pack_pixel_in(red, green, blue):
    return (red << 40) | (green << 20) | blue


def pack_pixel_out(red, green, blue):
    return (red << 24) | (green << 12) | blue


def unpack_pixel_out(rgb):
    return (rgb >> 24) & 0xFFF, (rgb >> 12) & 0xFFF, rgb & 0xFFF


# one pixel and one frame

def grid_gains(grid):
    return [unpack_entry(entry)[0] for entry in grid]


def pixel_gain(rgb, gx, gy, gains, lum_offset, lum_scale):
    """Log2 gain G of one pixel. gains is None while the frame has no valid grid."""
    if gains is None:
        return 0
    red, green, blue = unpack_pixel_in(rgb)
    log_luma = log2_luminance(luminance(red, green, blue))
    bin_index, fb = bin_of(log_luma, lum_offset, lum_scale)
    column, fx = column_of(gx)
    row, fy = row_of(gy)
    return interpolate(gains, row, column, bin_index, fy, fx, fb)


def map_pixel(rgb, gx, gy, gains, lum_offset, lum_scale):
    gain = pixel_gain(rgb, gx, gy, gains, lum_offset, lum_scale)
    return pack_pixel_out(*(apply_gain(x, gain) for x in unpack_pixel_in(rgb)))


def raster_flags(width, height):
    """(sof, eol, eof) of each pixel of one frame in raster order."""
    flags = []
    for y in range(height):
        for x in range(width):
            flags.append((x == 0 and y == 0, x == width - 1, x == width - 1 and y == height - 1))
    return flags


def map_pixels(pixels, flags, grid, step_x, step_y, lum_offset, lum_scale):
    """Output rgb of each input pixel. grid is None while the pipe has no valid grid."""
    gains = None if grid is None else grid_gains(grid)
    positions = grid_positions([(sof, eol) for sof, eol, _ in flags], step_x, step_y)
    return [map_pixel(rgb, gx, gy, gains, lum_offset, lum_scale)
            for rgb, (gx, gy) in zip(pixels, positions)]


def map_frame(pixels, width, height, grid, step_x, step_y, lum_offset, lum_scale):
    assert len(pixels) == width * height
    return map_pixels(pixels, raster_flags(width, height), grid, step_x, step_y,
                      lum_offset, lum_scale)


# weight curves

def curve(knots, x):
    s = x >> 8
    t = x & 0xFF
    return knots[s] + (((knots[s + 1] - knots[s]) * t) >> 8)


def motion_input(motion_x, motion_y):
    return min(abs(motion_x) + abs(motion_y), 4095)


def blend_weight(motion_value, luma_value):
    return min((motion_value * luma_value + 128) >> 8, 256)


def entry_weight(previous, new, motion_x, motion_y, motion_knots, luma_knots):
    change = abs(unpack_entry(new)[1] - unpack_entry(previous)[1])
    return blend_weight(curve(motion_knots, motion_input(motion_x, motion_y)),
                        curve(luma_knots, change))


# blend

def blend_field(previous, new, weight):
    d = new - previous
    if weight == 0 or d == 0:
        return previous
    step = sign(d) * ((abs(d) * weight + 128) >> 8)
    if step == 0:
        step = sign(d)
    return previous + step


def blend_entry(previous, new, weight):
    fields = [blend_field(p, n, weight) for p, n in zip(unpack_entry(previous), unpack_entry(new))]
    return pack_entry(*fields)


def blend_grid(previous, new, motion_x, motion_y, motion_knots, luma_knots, grid_valid=True):
    """Grid written into the idle bank. The first grid (grid_valid clear) is written as received."""
    if not grid_valid:
        return list(new)
    return [blend_entry(p, n, entry_weight(p, n, motion_x, motion_y, motion_knots, luma_knots))
            for p, n in zip(previous, new)]
