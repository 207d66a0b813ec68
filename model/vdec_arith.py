# VC-1 sample arithmetic of the vdec block

# Each function restates a step of SMPTE 421M (VC-1 Compressed Video
# Bitstream Format and Decoding Process) as the block implements it.


def clip8(value):
    if value < 0:
        return 0
    if value > 255:
        return 255
    return value


def clamp(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


# Intensity compensation, section 8.3.8

def intensity_tables(lumscale, lumshift):
    """Return the luma and chroma lookup tables of one reference direction."""
    if lumscale == 0:
        scale = -64
        shift = (255 - 2 * lumshift) * 64
        if lumshift > 31:
            shift += 128 * 64
    else:
        scale = lumscale + 32
        if lumshift > 31:
            shift = (lumshift - 64) * 64
        else:
            shift = lumshift * 64
    luma = [clip8((scale * v + shift + 32) >> 6) for v in range(256)]
    chroma = [clip8((scale * (v - 128) + 128 * 64 + 32) >> 6) for v in range(256)]
    return luma, chroma


# Bicubic luma interpolation, section 8.3.6

BICUBIC_TAPS = {
    1: (-4, 53, 18, -3),
    2: (-1, 9, 9, -1),
    3: (-3, 18, 53, -4),
}

BICUBIC_SHIFT_VALUE = (0, 5, 1, 5)


def bicubic_filter(mode, p):
    taps = BICUBIC_TAPS[mode]
    return taps[0] * p[0] + taps[1] * p[1] + taps[2] * p[2] + taps[3] * p[3]


def bicubic_block(sample, x, y, hmode, vmode, rnd):
    """8x8 prediction whose sample (0, 0) sits at integer position (x, y).

    sample(X, Y) returns the edge-clamped, compensated reference sample.
    """
    rows = []

    if hmode == 0 and vmode == 0:
        for i in range(8):
            rows.append([sample(x + j, y + i) for j in range(8)])
        return rows

    if vmode == 0:
        shift = 4 if hmode == 2 else 6
        rounding = (1 << (shift - 1)) - rnd
        for i in range(8):
            line = [sample(x + j, y + i) for j in range(-1, 10)]
            rows.append([clip8((bicubic_filter(hmode, line[j:j + 4]) + rounding) >> shift) for j in range(8)])
        return rows

    if hmode == 0:
        shift = 4 if vmode == 2 else 6
        rounding = (1 << (shift - 1)) - 1 + rnd
        for i in range(8):
            row = []
            for j in range(8):
                column = [sample(x + j, y + i + k) for k in (-1, 0, 1, 2)]
                row.append(clip8((bicubic_filter(vmode, column) + rounding) >> shift))
            rows.append(row)
        return rows

    # vertical pass on 11 columns, unclipped, then horizontal pass
    shift = (BICUBIC_SHIFT_VALUE[hmode] + BICUBIC_SHIFT_VALUE[vmode]) >> 1
    rounding = (1 << (shift - 1)) + rnd - 1
    for i in range(8):
        temp = []
        for j in range(-1, 10):
            column = [sample(x + j, y + i + k) for k in (-1, 0, 1, 2)]
            temp.append((bicubic_filter(vmode, column) + rounding) >> shift)
        rows.append([clip8((bicubic_filter(hmode, temp[j:j + 4]) + 64 - rnd) >> 7) for j in range(8)])
    return rows


# Bilinear interpolation, section 8.3.6

def bilinear_block(sample, x, y, dx, dy, rnd):
    rows = []
    for i in range(8):
        row = []
        for j in range(8):
            a = sample(x + j, y + i)
            b = sample(x + j + 1, y + i)
            c = sample(x + j, y + i + 1)
            d = sample(x + j + 1, y + i + 1)
            total = (4 - dx) * (4 - dy) * a + dx * (4 - dy) * b + (4 - dx) * dy * c + dx * dy * d
            row.append((total + 8 - rnd) >> 4)
        rows.append(row)
    return rows


def average_blocks(forward, backward):
    return [[(f + b + 1) >> 1 for f, b in zip(frow, brow)] for frow, brow in zip(forward, backward)]


# Inverse transform, section 8.1

def transform8(s, bias, shift, odd_bias):
    t1 = 12 * (s[0] + s[4]) + bias
    t2 = 12 * (s[0] - s[4]) + bias
    t3 = 16 * s[2] + 6 * s[6]
    t4 = 6 * s[2] - 16 * s[6]
    a0 = t1 + t3
    a1 = t2 + t4
    a2 = t2 - t4
    a3 = t1 - t3
    b0 = 16 * s[1] + 15 * s[3] + 9 * s[5] + 4 * s[7]
    b1 = 15 * s[1] - 4 * s[3] - 16 * s[5] - 9 * s[7]
    b2 = 9 * s[1] - 16 * s[3] + 4 * s[5] + 15 * s[7]
    b3 = 4 * s[1] - 9 * s[3] + 15 * s[5] - 16 * s[7]
    return [
        (a0 + b0) >> shift,
        (a1 + b1) >> shift,
        (a2 + b2) >> shift,
        (a3 + b3) >> shift,
        (a3 - b3 + odd_bias) >> shift,
        (a2 - b2 + odd_bias) >> shift,
        (a1 - b1 + odd_bias) >> shift,
        (a0 - b0 + odd_bias) >> shift,
    ]


def transform4(s, bias, shift):
    t1 = 17 * (s[0] + s[2]) + bias
    t2 = 17 * (s[0] - s[2]) + bias
    t3 = 22 * s[1] + 10 * s[3]
    t4 = 22 * s[3] - 10 * s[1]
    return [(t1 + t3) >> shift, (t2 - t4) >> shift, (t2 + t4) >> shift, (t1 - t3) >> shift]


TT_8X8 = 0
TT_8X4 = 1
TT_4X8 = 2
TT_4X4 = 3

TT_NAMES = ("8x8", "8x4", "4x8", "4x4")


def row_pass(row, ttype):
    if ttype in (TT_8X8, TT_8X4):
        return transform8(row, 4, 3, 0)
    return transform4(row[0:4], 4, 3) + transform4(row[4:8], 4, 3)


def column_pass(column, ttype):
    if ttype in (TT_8X8, TT_4X8):
        return transform8(column, 64, 7, 1)
    return transform4(column[0:4], 64, 7) + transform4(column[4:8], 64, 7)


def inverse_transform(coefficients, ttype):
    """64 coefficients in raster order to the 8x8 residual, rows of 8."""
    rows = [row_pass(coefficients[8 * i:8 * i + 8], ttype) for i in range(8)]
    columns = [column_pass([rows[i][j] for i in range(8)], ttype) for j in range(8)]
    return [[clamp(columns[j][i], -512, 511) for j in range(8)] for i in range(8)]


# Overlap smoothing, section 8.5

def overlap_filter(x0, x1, x2, x3, odd):
    """Smooth four samples across an edge; odd is the parity of the row or column along it."""
    if odd:
        r0, r1 = 3, 4
    else:
        r0, r1 = 4, 3
    return (
        (7 * x0 + x3 + r0) >> 3,
        (-x0 + 7 * x1 + x2 + x3 + r1) >> 3,
        (x0 + x1 + 7 * x2 - x3 + r0) >> 3,
        (x0 + 7 * x3 + r1) >> 3,
    )


def smooth_plane(plane, smooth, block_cols, block_rows):
    """Filter every vertical edge, then every horizontal edge, of one plane in place.

    plane holds rows of signed values; smooth[r][c] tells whether 8x8 block
    (c, r) is smoothed. Returns the largest magnitude after the first pass.
    """
    peak = 0

    # vertical edges, filtered along each row
    for by in range(block_rows):
        for bx in range(1, block_cols):
            if not (smooth[by][bx - 1] and smooth[by][bx]):
                continue
            edge = 8 * bx
            for yy in range(8 * by, 8 * by + 8):
                line = plane[yy]
                values = overlap_filter(line[edge - 2], line[edge - 1], line[edge], line[edge + 1], yy & 1)
                line[edge - 2:edge + 2] = values
                peak = max(peak, max(abs(v) for v in values))

    # horizontal edges, filtered along each column
    for by in range(1, block_rows):
        for bx in range(block_cols):
            if not (smooth[by - 1][bx] and smooth[by][bx]):
                continue
            edge = 8 * by
            for xx in range(8 * bx, 8 * bx + 8):
                values = overlap_filter(plane[edge - 2][xx], plane[edge - 1][xx], plane[edge][xx], plane[edge + 1][xx], xx & 1)
                for k in range(4):
                    plane[edge - 2 + k][xx] = values[k]

    return peak
