# Command word builders for the vdec stream

TYPE_CONFIG = 1
TYPE_BITPLANE = 2
TYPE_HEADER = 3
TYPE_COEFFICIENTS = 4

MASK64 = (1 << 64) - 1


def put(value, high, low):
    width = high - low + 1
    if value < 0 or value >= 1 << width:
        raise ValueError("%d does not fit bits %d:%d" % (value, high, low))
    return value << low


def config_words(width, height, ptype, bilinear=0, rnd=0, overlap=0, present=0,
                 icf=0, lumscale_f=0, lumshift_f=0, icb=0, lumscale_b=0, lumshift_b=0,
                 fwd_y=0, bwd_y=0, fwd_cb=0, bwd_cb=0, fwd_cr=0, bwd_cr=0,
                 stride_y=0, stride_c=0):
    word0 = (put(TYPE_CONFIG, 63, 60) | put(width, 59, 49) | put(height, 48, 38)
             | put(ptype, 37, 36) | put(bilinear, 35, 35) | put(rnd, 34, 34)
             | put(overlap, 33, 32) | put(present, 31, 29) | put(icf, 28, 28)
             | put(lumscale_f, 27, 22) | put(lumshift_f, 21, 16) | put(icb, 15, 15)
             | put(lumscale_b, 14, 9) | put(lumshift_b, 8, 3))
    return [
        word0,
        put(fwd_y, 63, 32) | put(bwd_y, 31, 0),
        put(fwd_cb, 63, 32) | put(bwd_cb, 31, 0),
        put(fwd_cr, 63, 32) | put(bwd_cr, 31, 0),
        put(stride_y, 24, 16) | put(stride_c, 8, 0),
    ]


def bitplane_words(plane, imode, invert, bits, nbits=None):
    """bits is a string of '0' and '1'; nbits defaults to its length."""
    if nbits is None:
        nbits = len(bits)
    header = (put(TYPE_BITPLANE, 63, 60) | put(plane, 59, 58) | put(imode, 57, 55)
              | put(invert, 54, 54) | put(nbits, 53, 40))
    words = [header]
    padded = bits.ljust(64 * ((nbits + 63) // 64), "0")[:64 * ((nbits + 63) // 64)]
    for start in range(0, len(padded), 64):
        words.append(int(padded[start:start + 64], 2))
    return words


def ttype_field(ttypes):
    value = 0
    for block, ttype in enumerate(ttypes):
        value |= ttype << (2 * block)
    return value


def header_word(mbx, mby, intra=0, skip=0, fourmv=0, bdir=0, overflag=0, cbp=0, ttypes=(0,) * 6):
    return (put(TYPE_HEADER, 63, 60) | put(mbx, 59, 53) | put(mby, 52, 46)
            | put(intra, 45, 40) | put(skip, 39, 39) | put(fourmv, 38, 38)
            | put(bdir, 37, 36) | put(overflag, 35, 35) | put(cbp, 34, 29)
            | put(ttype_field(ttypes), 28, 17))


def vector(x, y):
    return ((x & 0xFFFF) << 16) | (y & 0xFFFF)


def vector_word(first, second):
    return (vector(*first) << 32) | vector(*second)


def coefficient_words(blocks, count=None):
    """blocks holds 64 coefficients for each coded block, in block order."""
    if count is None:
        count = 16 * len(blocks)
    words = [put(TYPE_COEFFICIENTS, 63, 60) | put(count, 6, 0)]
    for block in blocks:
        for k in range(16):
            word = 0
            for n in range(4):
                word |= (block[4 * k + n] & 0xFFFF) << (16 * n)
            words.append(word)
    return words
