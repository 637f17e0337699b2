"""Bit-exact reference model of the Pileus-FRC field-rate converter."""

from collections import namedtuple

Picture = namedtuple("Picture", "luma chroma")

DX_LIMIT = 32768
DY_LIMIT = 6144
WINDOW_MARGIN = 34
HEADER_NUMBER_MASK = 0xF000


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def ceil_div(value, divisor):
    return -(-value // divisor)


# Geometry

def grid(width, height):
    return ceil_div(width, 8), ceil_div(height, 8)


def stripes(width, n):
    """Return (first column, width) of every stripe, left to right."""
    result = [(0, 8 * n - 4)]
    start = 8 * n - 4
    while width - start > 8 * n + 4:
        result.append((start, 8 * n))
        start += 8 * n
    result.append((start, width - start))
    return result


def own_block_columns(stripe, n, columns):
    return range(stripe * n, min(stripe * n + n, columns))


# Blend

def blend(vectors, columns, rows, x, y):
    gx = x - 4
    gy = y - 4
    c0, wx = gx >> 3, gx & 7
    r0, wy = gy >> 3, gy & 7
    ca = clamp(c0, 0, columns - 1)
    cb = clamp(c0 + 1, 0, columns - 1)
    ra = clamp(r0, 0, rows - 1)
    rb = clamp(r0 + 1, 0, rows - 1)

    weight_aa = (8 - wx) * (8 - wy)
    weight_ba = wx * (8 - wy)
    weight_ab = (8 - wx) * wy
    weight_bb = wx * wy
    corners = (vectors[ca][ra], vectors[cb][ra], vectors[ca][rb], vectors[cb][rb])
    blended = []
    for k in (0, 1):
        total = (weight_aa * corners[0][k] + weight_ba * corners[1][k]
                 + weight_ab * corners[2][k] + weight_bb * corners[3][k] + 32)
        blended.append(total >> 6)
    return blended[0], blended[1]


# Temporal scaling

def scale(vx, vy, phase):
    dx = clamp(vx * phase, -DX_LIMIT, DX_LIMIT)
    dy = clamp(vy * phase, -DY_LIMIT, DY_LIMIT)
    return dx, dy


# Vertical phase

def vertical_position(y, parity, dy):
    return 1024 * y + 512 * parity - 512 + dy


def coefficient_address(parity, position):
    return (parity << 7) | ((position >> 3) & 0x7F)


# Lines and columns

def current_lines(y, height, taps_per_field):
    return [clamp(y - 1 + i, 0, height - 1) for i in range(taps_per_field)]


def previous_lines(base, height, taps_per_field):
    return [clamp(base - 1 + i, 0, height - 1) for i in range(taps_per_field)]


def horizontal_shift(dx):
    return (dx + 128) >> 8


def luma_columns(x, q):
    """Return the A and B columns and the fraction fl."""
    left = x + (q >> 2)
    fraction = q & 3
    return left, (left + 1 if fraction else left), fraction


def chroma_columns(x, q):
    """Return the A and D columns and the fraction fc."""
    left = x + 2 * (q >> 3)
    fraction = q & 7
    return left, (left + 2 if fraction else left), fraction


# Horizontal interpolation

def interpolate_luma(a, b, fraction):
    return ((4 - fraction) * a + fraction * b + 2) >> 2


def interpolate_chroma(a, d, fraction):
    return ((8 - fraction) * a + fraction * d + 4) >> 3


# Filter

def filter_lane(taps, current, previous, taps_per_field):
    total = 512
    for i in range(taps_per_field):
        total += taps[i] * current[i] + taps[4 + i] * previous[i]
    return clamp(total >> 10, 0, 1023)


# Coefficient entries

def pack_entry(taps):
    word = 0
    for i, tap in enumerate(taps):
        if not -2048 <= tap <= 2047:
            raise ValueError("tap %d out of 12-bit range" % tap)
        word |= (tap & 0xFFF) << (12 * i)
    return word


def unpack_entry(word):
    taps = []
    for i in range(8):
        tap = (word >> (12 * i)) & 0xFFF
        taps.append(tap - 4096 if tap & 0x800 else tap)
    return taps


def entry_words(taps):
    word = pack_entry(taps)
    return [(word >> (32 * w)) & 0xFFFFFFFF for w in range(3)]


# Pixel

class Field:
    """One field's configuration and inputs, as latched at the field start."""

    def __init__(self, width, height, n, taps_per_field, phase, parity,
                 vectors, table, current, previous):
        if taps_per_field not in (3, 4):
            raise ValueError("TAPS_PER_FIELD must be 3 or 4")
        self.width = width
        self.height = height
        self.n = n
        self.taps_per_field = taps_per_field
        self.phase = phase & 0xFF
        self.parity = parity & 1
        self.vectors = vectors
        self.table = table
        self.current = current
        self.previous = previous
        self.columns, self.rows = grid(width, height)
        if len(vectors) != self.columns or any(len(v) != self.rows for v in vectors):
            raise ValueError("vector grid must be %d x %d" % (self.columns, self.rows))


def sample(plane, line, column, width):
    # The frame store repeats the whole edge pixel outside the picture, so
    # chroma past the edge is the edge column's sample whatever its component.
    return plane[line][clamp(column, 0, width - 1)]


def pixel(field, x, y):
    """Return (luma, chroma) of output pixel (x, y)."""
    width = field.width
    taps_per_field = field.taps_per_field

    vx, vy = blend(field.vectors, field.columns, field.rows, x, y)
    dx, dy = scale(vx, vy, field.phase)

    position = vertical_position(y, field.parity, dy)
    base = position >> 10
    taps = field.table[coefficient_address(field.parity, position)]

    q = horizontal_shift(dx)
    luma_a, luma_b, luma_fraction = luma_columns(x, q)
    chroma_a, chroma_d, chroma_fraction = chroma_columns(x, q)

    current = field.current
    previous = field.previous
    luma_current = []
    chroma_current = []
    for line in current_lines(y, field.height, taps_per_field):
        luma_current.append(current.luma[line][x])
        chroma_current.append(current.chroma[line][x])

    luma_previous = []
    chroma_previous = []
    for line in previous_lines(base, field.height, taps_per_field):
        luma_previous.append(interpolate_luma(
            sample(previous.luma, line, luma_a, width),
            sample(previous.luma, line, luma_b, width), luma_fraction))
        chroma_previous.append(interpolate_chroma(
            sample(previous.chroma, line, chroma_a, width),
            sample(previous.chroma, line, chroma_d, width), chroma_fraction))

    luma = filter_lane(taps, luma_current, luma_previous, taps_per_field)
    chroma = filter_lane(taps, chroma_current, chroma_previous, taps_per_field)
    return luma, chroma


# Whole field

OutputPixel = namedtuple("OutputPixel", "luma chroma tlast tuser")


def run_field(field):
    """Return the output pixels of a field in output order."""
    result = []
    for stripe, (start, stripe_width) in enumerate(stripes(field.width, field.n)):
        last = start + stripe_width - 1
        for y in range(field.height):
            for x in range(start, last + 1):
                luma, chroma = pixel(field, x, y)
                first = stripe == 0 and y == 0 and x == 0
                result.append(OutputPixel(luma, chroma, x == last, first))
    return result


def field_output(width, height, n, taps_per_field, phase, parity, vectors,
                 table, current, previous):
    field = Field(width, height, n, taps_per_field, phase, parity, vectors,
                  table, current, previous)
    return run_field(field)


def output_words(pixels):
    """Return (tuser, tlast, tdata) of every output beat."""
    return [(int(p.tuser), int(p.tlast), (p.chroma << 10) | p.luma) for p in pixels]


# Input streams

def vector_beats(width, height, n, phase, parity, vectors, header_spare=0, number=0):
    """Return (mv_header, mv_data) of the header and every vector beat.

    header_spare is placed in the ignored header bits 31:9, except for bits
    15:12, which carry the field number.
    """
    columns, rows = grid(width, height)
    spare = ((header_spare & 0x7FFFFF) << 9) & ~HEADER_NUMBER_MASK
    beats = [(1, spare | ((number & 0xF) << 12) | ((parity & 1) << 8) | (phase & 0xFF))]
    for stripe in range(len(stripes(width, n))):
        for r in range(rows):
            for c in own_block_columns(stripe, n, columns):
                vx, vy = vectors[c][r]
                beats.append((0, ((vy & 0xFFFF) << 16) | (vx & 0xFFFF)))
    return beats


def window_beats(picture, width, height, n, margin, number=0):
    """Return (tuser, tlast, tdata) of every window beat of a field.

    The field number goes into bits 63:60 of the first beat.
    """
    beats = []
    for start, stripe_width in stripes(width, n):
        columns = [clamp(c, 0, width - 1)
                   for c in range(start - margin, start + stripe_width + margin)]
        count = ceil_div(len(columns), 3)
        for y in range(height):
            luma = picture.luma[y]
            chroma = picture.chroma[y]
            for j in range(count):
                data = 0
                for k, column in enumerate(columns[3 * j:3 * j + 3]):
                    data |= (luma[column] | (chroma[column] << 10)) << (20 * k)
                if not beats:
                    data |= (number & 0xF) << 60
                beats.append((int(not beats), int(j == count - 1), data))
    return beats


def current_window_beats(picture, width, height, n, number=0):
    return window_beats(picture, width, height, n, 0, number)


def previous_window_beats(picture, width, height, n, number=0):
    return window_beats(picture, width, height, n, WINDOW_MARGIN, number)
