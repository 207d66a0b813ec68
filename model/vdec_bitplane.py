# Bitplane coding of VC-1 macroblock flags

# Decoding follows SMPTE 421M (VC-1 Compressed Video Bitstream Format and
# Decoding Process), section 8.7, Bitplane Coding. The encoder is its exact
# inverse and is used to build test streams.

RAW = 0
NORM2 = 1
DIFF2 = 2
NORM6 = 3
DIFF6 = 4
ROWSKIP = 5
COLSKIP = 6

# Norm-2 codewords of a flag pair (first flag in raster order, second flag)
NORM2_CODE = {
    (0, 0): "0",
    (1, 0): "100",
    (0, 1): "101",
    (1, 1): "11",
}

# Norm-6 codeword of each tile value; bit k of the value is flag k of the
# tile in raster order within the tile
NORM6_CODE = (
    "1", "0010", "0011", "00000000",
    "0100", "00000001", "00000010", "0001000111",
    "0101", "00000011", "00000100", "0001001011",
    "00000101", "0001001101", "0001001110", "0001100001110",
    "0110", "00000110", "00000111", "0001010011",
    "00001000", "0001010101", "0001010110", "0001100001101",
    "00001001", "0001011001", "0001011010", "0001100001100",
    "0001011100", "0001100001011", "0001100001010", "000110111",
    "0111", "00001010", "00001011", "0001000011",
    "00001100", "0001000101", "0001000110", "0001100001001",
    "00001101", "0001001001", "0001001010", "0001100001000",
    "0001001100", "0001100000111", "0001100000110", "000110110",
    "00001110", "0001010001", "0001010010", "0001100000101",
    "0001010100", "0001100000100", "0001100000011", "000110101",
    "0001011000", "0001100000010", "0001100000001", "000110100",
    "0001100000000", "000110011", "000110010", "000111",
)

NORM2_DECODE = {code: pair for pair, code in NORM2_CODE.items()}
NORM6_DECODE = {code: value for value, code in enumerate(NORM6_CODE)}
NORM6_LONGEST = max(len(code) for code in NORM6_CODE)


class PayloadExhausted(Exception):
    pass


class InvalidCode(Exception):
    """A code word outside the table, with its first bit's position in the payload and the bits read."""

    def __init__(self, start, code):
        super().__init__("code %s at bit %d" % (code, start))
        self.start = start
        self.code = code


class BitReader:
    def __init__(self, words, nbits):
        self.words = words
        self.nbits = nbits
        self.position = 0

    def bit(self):
        if self.position >= self.nbits:
            raise PayloadExhausted()
        word = self.words[self.position // 64]
        value = (word >> (63 - self.position % 64)) & 1
        self.position += 1
        return value

    def bits(self, count):
        return [self.bit() for _ in range(count)]


def read_code(reader, table, longest):
    start = reader.position
    code = ""
    while len(code) < longest:
        code += str(reader.bit())
        if code in table:
            return table[code]
    raise InvalidCode(start, code)


def norm6_uses_tall_tiles(mbw, mbh):
    # tiles two wide and three tall, else three wide and two tall
    return mbh % 3 == 0 and mbw % 3 != 0


def decode_rowskip(reader, plane, mbw, rows, col0, ncols):
    for y in rows:
        if reader.bit():
            for x in range(col0, col0 + ncols):
                plane[y * mbw + x] = reader.bit()


def decode_colskip(reader, plane, mbw, cols, rows):
    for x in cols:
        if reader.bit():
            for y in rows:
                plane[y * mbw + x] = reader.bit()


def decode_norm2(reader, plane):
    count = len(plane)
    start = count & 1
    if start:
        plane[0] = reader.bit()
    for index in range(start, count, 2):
        first, second = read_code(reader, NORM2_DECODE, 3)
        plane[index] = first
        plane[index + 1] = second


def decode_norm6(reader, plane, mbw, mbh):
    if norm6_uses_tall_tiles(mbw, mbh):
        for y in range(0, mbh, 3):
            for x in range(mbw & 1, mbw, 2):
                value = read_code(reader, NORM6_DECODE, NORM6_LONGEST)
                for k in range(6):
                    plane[(y + k // 2) * mbw + x + k % 2] = (value >> k) & 1
        if mbw & 1:
            decode_colskip(reader, plane, mbw, range(1), range(mbh))
    else:
        first_col = mbw % 3
        for y in range(mbh & 1, mbh, 2):
            for x in range(first_col, mbw, 3):
                value = read_code(reader, NORM6_DECODE, NORM6_LONGEST)
                for k in range(6):
                    plane[(y + k // 3) * mbw + x + k % 3] = (value >> k) & 1
        if first_col:
            decode_colskip(reader, plane, mbw, range(first_col), range(mbh))
        # the residual row costs its row-skip bit even when it has no columns
        if mbh & 1:
            decode_rowskip(reader, plane, mbw, range(1), first_col, mbw - first_col)


def differential_predictor(plane, mbw, x, y, invert):
    if x == 0 and y == 0:
        return invert
    if y == 0:
        return plane[x - 1]
    if x == 0:
        return plane[(y - 1) * mbw]
    left = plane[y * mbw + x - 1]
    top = plane[(y - 1) * mbw + x]
    return left if left == top else invert


def undo_differential(plane, mbw, mbh, invert):
    for y in range(mbh):
        for x in range(mbw):
            plane[y * mbw + x] ^= differential_predictor(plane, mbw, x, y, invert)


def decode_bitplane(imode, invert, mbw, mbh, words, nbits):
    """Return the MBW x MBH flags in raster order, or raise PayloadExhausted or InvalidCode."""
    reader = BitReader(words, nbits)
    plane = [0] * (mbw * mbh)

    if imode == RAW:
        for index in range(len(plane)):
            plane[index] = reader.bit()
    elif imode in (NORM2, DIFF2):
        decode_norm2(reader, plane)
    elif imode in (NORM6, DIFF6):
        decode_norm6(reader, plane, mbw, mbh)
    elif imode == ROWSKIP:
        decode_rowskip(reader, plane, mbw, range(mbh), 0, mbw)
    elif imode == COLSKIP:
        decode_colskip(reader, plane, mbw, range(mbw), range(mbh))
    else:
        raise ValueError("IMODE %d" % imode)

    if imode in (DIFF2, DIFF6):
        undo_differential(plane, mbw, mbh, invert)
    elif invert:
        plane = [flag ^ 1 for flag in plane]
    return plane


# Encoder, used to build test streams

def rowskip_bits(plane, mbw, rows, col0, ncols):
    bits = ""
    for y in rows:
        row = [plane[y * mbw + x] for x in range(col0, col0 + ncols)]
        if any(row):
            bits += "1" + "".join(str(flag) for flag in row)
        else:
            bits += "0"
    return bits


def colskip_bits(plane, mbw, cols, rows):
    bits = ""
    for x in cols:
        column = [plane[y * mbw + x] for y in rows]
        if any(column):
            bits += "1" + "".join(str(flag) for flag in column)
        else:
            bits += "0"
    return bits


def norm2_bits(plane):
    count = len(plane)
    start = count & 1
    bits = str(plane[0]) if start else ""
    for index in range(start, count, 2):
        bits += NORM2_CODE[(plane[index], plane[index + 1])]
    return bits


def norm6_bits(plane, mbw, mbh):
    bits = ""
    if norm6_uses_tall_tiles(mbw, mbh):
        for y in range(0, mbh, 3):
            for x in range(mbw & 1, mbw, 2):
                value = sum(plane[(y + k // 2) * mbw + x + k % 2] << k for k in range(6))
                bits += NORM6_CODE[value]
        if mbw & 1:
            bits += colskip_bits(plane, mbw, range(1), range(mbh))
    else:
        first_col = mbw % 3
        for y in range(mbh & 1, mbh, 2):
            for x in range(first_col, mbw, 3):
                value = sum(plane[(y + k // 3) * mbw + x + k % 3] << k for k in range(6))
                bits += NORM6_CODE[value]
        if first_col:
            bits += colskip_bits(plane, mbw, range(first_col), range(mbh))
        if mbh & 1:
            bits += rowskip_bits(plane, mbw, range(1), first_col, mbw - first_col)
    return bits


def encode_bitplane(imode, invert, mbw, mbh, flags):
    """Return the payload as a string of '0' and '1' that decodes to flags."""
    if imode in (DIFF2, DIFF6):
        coded = [0] * len(flags)
        for y in range(mbh):
            for x in range(mbw):
                coded[y * mbw + x] = flags[y * mbw + x] ^ differential_predictor(flags, mbw, x, y, invert)
    else:
        coded = [flag ^ invert for flag in flags]

    if imode == RAW:
        return "".join(str(flag) for flag in coded)
    if imode in (NORM2, DIFF2):
        return norm2_bits(coded)
    if imode in (NORM6, DIFF6):
        return norm6_bits(coded, mbw, mbh)
    if imode == ROWSKIP:
        return rowskip_bits(coded, mbw, range(mbh), 0, mbw)
    if imode == COLSKIP:
        return colskip_bits(coded, mbw, range(mbw), range(mbh))
    raise ValueError("IMODE %d" % imode)
