#!/usr/bin/env python3
# Packet-level reference model of the vdec block

import argparse
import sys

import vdec_arith as arith
import vdec_bitplane as bitplane


def ref_byte(address):
    """Reference memory content used by every testbench run."""
    return ((address * 0x9E3779B1) % (1 << 32)) >> 24


PTYPE_I = 0
PTYPE_P = 1
PTYPE_B = 2
PTYPE_BI = 3
PTYPE_NAMES = ("I", "P", "B", "BI")

DIR_NONE = 0
DIR_FWD = 1
DIR_BWD = 2
DIR_BI = 3
DIR_NAMES = ("none", "fwd", "bwd", "both")

MAX_OUTSTANDING = 6
ALL_BLOCKS = 0x3F
LUMA_BLOCKS = 0x0F

PLANE_SKIP = 0
PLANE_MVTYPE = 1
PLANE_OVERFLAGS = 2


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def unpack_vector(value):
    return arith.signed(value >> 16, 16), arith.signed(value, 16)


class StreamError(Exception):
    """A stream whose outcome the interface leaves undefined."""


class ProtocolError(Exception):
    def __init__(self, index, reason):
        super().__init__("word %d: %s" % (index, reason))
        self.index = index
        self.reason = reason


# Picture settings

class Picture:
    def __init__(self, words, index):
        word0 = words[0]
        self.index = index
        self.width = bits(word0, 59, 49)
        self.height = bits(word0, 48, 38)
        self.ptype = bits(word0, 37, 36)
        self.bilinear = bits(word0, 35, 35)
        self.rnd = bits(word0, 34, 34)
        self.overlap = bits(word0, 33, 32)
        self.present = bits(word0, 31, 29)
        self.icf = bits(word0, 28, 28)
        self.lumscale_f = bits(word0, 27, 22)
        self.lumshift_f = bits(word0, 21, 16)
        self.icb = bits(word0, 15, 15)
        self.lumscale_b = bits(word0, 14, 9)
        self.lumshift_b = bits(word0, 8, 3)
        self.fwd_y = bits(words[1], 63, 32) & ~15
        self.bwd_y = bits(words[1], 31, 0) & ~15
        self.fwd_cb = bits(words[2], 63, 32) & ~15
        self.bwd_cb = bits(words[2], 31, 0) & ~15
        self.fwd_cr = bits(words[3], 63, 32) & ~15
        self.bwd_cr = bits(words[3], 31, 0) & ~15
        self.stride_y = bits(words[4], 24, 16)
        self.stride_c = bits(words[4], 8, 0)
        if not (1 <= self.width <= 1920 and 1 <= self.height <= 1088):
            raise StreamError("picture size %dx%d" % (self.width, self.height))
        self.mbw = (self.width + 15) // 16
        self.mbh = (self.height + 15) // 16
        self.chroma_width = (self.width + 1) // 2
        self.chroma_height = (self.height + 1) // 2
        self.planes = {}
        self.headers_seen = False
        self.accepted = []
        self.peak_first_pass = 0

    def describe(self):
        return "%s %dx%d (%dx%d MB)" % (PTYPE_NAMES[self.ptype], self.width, self.height, self.mbw, self.mbh)

    def flag(self, plane, mbx, mby):
        if plane not in self.planes:
            raise StreamError("plane %d is present but was not sent" % plane)
        return self.planes[plane][mby * self.mbw + mbx]

    def is_present(self, plane):
        return (self.present >> plane) & 1

    def reference(self, direction, plane):
        """Base, pitch, width, height and lookup table of one reference plane."""
        if direction == DIR_FWD:
            bases = (self.fwd_y, self.fwd_cb, self.fwd_cr)
            compensate, scale, shift = self.icf, self.lumscale_f, self.lumshift_f
        else:
            bases = (self.bwd_y, self.bwd_cb, self.bwd_cr)
            compensate, scale, shift = self.icb, self.lumscale_b, self.lumshift_b
        if compensate:
            luma_table, chroma_table = arith.intensity_tables(scale, shift)
        else:
            luma_table = chroma_table = list(range(256))
        if plane == 0:
            return bases[0], 16 * self.stride_y, self.width, self.height, luma_table
        return bases[plane], 16 * self.stride_c, self.chroma_width, self.chroma_height, chroma_table


# Macroblock header resolution

class Macroblock:
    def __init__(self, picture, word, index):
        self.picture = picture
        self.header_index = index
        self.mbx = bits(word, 59, 53)
        self.mby = bits(word, 52, 46)
        self.field_intra = bits(word, 45, 40)
        self.field_skip = bits(word, 39, 39)
        self.field_fourmv = bits(word, 38, 38)
        self.field_bdir = bits(word, 37, 36)
        self.field_overflag = bits(word, 35, 35)
        self.field_cbp = bits(word, 34, 29)
        self.field_ttype = bits(word, 28, 17)
        self.vectors = {DIR_FWD: None, DIR_BWD: None}
        self.chroma_vectors = {DIR_FWD: None, DIR_BWD: None}
        self.coefficients = [None] * 6
        self.words = 1
        self.failed = False
        self.errored = False

    def resolve(self):
        picture = self.picture
        ptype = picture.ptype
        inter_picture = ptype in (PTYPE_P, PTYPE_B)

        if inter_picture:
            if picture.is_present(PLANE_SKIP):
                self.skip = picture.flag(PLANE_SKIP, self.mbx, self.mby)
            else:
                self.skip = self.field_skip
        else:
            self.skip = 0

        if not inter_picture:
            self.intra = ALL_BLOCKS
        elif self.skip:
            self.intra = 0
        else:
            self.intra = self.field_intra

        if ptype == PTYPE_P:
            if picture.is_present(PLANE_MVTYPE):
                self.fourmv = picture.flag(PLANE_MVTYPE, self.mbx, self.mby)
            else:
                self.fourmv = self.field_fourmv
        else:
            self.fourmv = 0

        if self.intra == ALL_BLOCKS:
            self.direction = DIR_NONE
        elif ptype == PTYPE_P:
            self.direction = DIR_FWD
        elif picture.is_present(PLANE_MVTYPE) and picture.flag(PLANE_MVTYPE, self.mbx, self.mby):
            self.direction = DIR_BI
        else:
            self.direction = self.field_bdir

        self.coded = 0 if self.skip else self.field_cbp
        self.ttypes = []
        for block in range(6):
            if (self.intra >> block) & 1:
                self.ttypes.append(arith.TT_8X8)
            else:
                self.ttypes.append((self.field_ttype >> (2 * block)) & 3)

        if picture.overlap == 1:
            overlap_on = 1
        elif picture.overlap == 2:
            if picture.is_present(PLANE_OVERFLAGS):
                overlap_on = picture.flag(PLANE_OVERFLAGS, self.mbx, self.mby)
            else:
                overlap_on = self.field_overflag
        else:
            overlap_on = 0
        self.smooth = self.intra if overlap_on else 0

    def vector_word_count(self):
        if self.intra == ALL_BLOCKS:
            return 0
        if self.fourmv:
            return 3
        if self.direction == DIR_BI:
            return 2
        return 1

    def take_vectors(self, words):
        if not words:
            return
        if self.fourmv:
            self.vectors[DIR_FWD] = [
                unpack_vector(words[0] >> 32), unpack_vector(words[0]),
                unpack_vector(words[1] >> 32), unpack_vector(words[1]),
            ]
            self.chroma_vectors[DIR_FWD] = unpack_vector(words[2] >> 32)
        elif self.direction == DIR_BI:
            for direction, word in ((DIR_FWD, words[0]), (DIR_BWD, words[1])):
                self.vectors[direction] = [unpack_vector(word >> 32)] * 4
                self.chroma_vectors[direction] = unpack_vector(word)
        else:
            self.vectors[self.direction] = [unpack_vector(words[0] >> 32)] * 4
            self.chroma_vectors[self.direction] = unpack_vector(words[0])

    def directions(self):
        if self.direction == DIR_BI:
            return (DIR_FWD, DIR_BWD)
        if self.direction == DIR_NONE:
            return ()
        return (self.direction,)

    def coded_count(self):
        return bin(self.coded).count("1")

    def complete(self):
        return self.coded == 0 or self.coefficients_received

    def family(self):
        picture = self.picture
        if self.intra == ALL_BLOCKS:
            return "%s intra" % PTYPE_NAMES[picture.ptype]
        family = "%s %s %s" % (PTYPE_NAMES[picture.ptype], "4MV" if self.fourmv else "1MV", DIR_NAMES[self.direction])
        if picture.bilinear:
            family += " bilinear"
        if self.skip:
            family += " skip"
        return family

    def describe(self):
        picture = self.picture
        if self.intra == ALL_BLOCKS:
            kind = "intra"
        else:
            kind = "%s %s" % ("4MV" if self.fourmv else "1MV", DIR_NAMES[self.direction])
            if self.skip:
                kind += " skip"
            if self.intra:
                kind += " intra %02x" % self.intra
            if picture.bilinear:
                kind += " bilinear"
        types = sorted(set(arith.TT_NAMES[self.ttypes[b]] for b in range(6) if (self.coded >> b) & 1))
        return "%s %s coded %d %s" % (PTYPE_NAMES[picture.ptype], kind, self.coded_count(), "/".join(types))


# Payload words taken before a Norm-6 code fault

def norm6_steps(code):
    """Steps of the block's decoder for a Norm-6 code word: bits taken, and whether the step hands a tile
    to the emitter. For a code outside the table the last step is the one that fails."""
    if code[0] == "1":
        return [(1, True)]
    if code[:4] not in ("0000", "0001"):
        return [(4, True)]
    if code[:4] == "0000":
        return [(4, False), (4, True)]
    if code[4:6] == "11":
        return [(4, False), (2, True)]
    if code[4] == "0":
        return [(4, False), (6, True)]
    if code[6:9] != "000":
        return [(4, False), (5, code[6:9] >= "010")]
    return [(4, False), (5, False), (4, True)]


def norm6_fault_words(payload, nbits, start, code):
    """Payload words accepted when the decoder meets the code outside the table at bit start.

    The DSP offers every word as soon as cmd_ready allows. The decoder takes at most one step a cycle,
    while its window holds 6 bits, and a tile step waits while the emitter still has a tile queued and
    more than one flag of another to write. The window takes 16 bits of the current payload word in
    every cycle in which it holds 6 or fewer, and the next word loads in the cycle after the last 16.
    The intake holds two words beyond the one loaded, and cmd_ready falls at the edge after the fault.
    """
    reader = bitplane.BitReader(payload, nbits)
    steps = []
    while reader.position < start:
        value = bitplane.read_code(reader, bitplane.NORM6_DECODE, bitplane.NORM6_LONGEST)
        steps += norm6_steps(bitplane.NORM6_CODE[value])
    steps += norm6_steps(code)

    # decoding starts with word 1 loaded and its first 16 bits in the window
    window, chunks, loaded = 16, 3, 1
    queued, emitting = False, 0
    step = 0
    while True:
        size, emits = steps[step]
        refill = chunks != 0 and window <= 6
        ready = window >= 6 or (loaded == len(payload) and chunks == 0)
        fire = ready and (not emits or not queued or emitting <= 1)
        taken = size if fire else 0
        if refill:
            window += 16 - taken
            chunks -= 1
        else:
            window -= taken
        if chunks == 0 and not refill and loaded < len(payload):
            chunks = 4
            loaded += 1
        following = max(emitting - 1, 0)
        if queued and emitting <= 1:
            following = 6
            queued = False
        emitting = following
        if fire:
            queued = queued or emits
            step += 1
            if step == len(steps):
                return min(len(payload), loaded + 2)


# Stream parsing

class StreamModel:
    def __init__(self, memory=ref_byte, failed=(), errored=()):
        self.memory = memory
        self.failed = set(failed)
        self.errored = set(errored)
        self.pictures = []
        self.picture = None
        self.outstanding = []
        self.fault_index = None
        self.stall_index = None
        self.fault_reason = None

    def run(self, words):
        index = 0
        try:
            while index < len(words):
                end = self.packet(words, index)
                if end is None:
                    break
                index = end
        except ProtocolError as error:
            self.fault_index = error.index
            self.fault_reason = error.reason

    def packet(self, words, index):
        """Take the packet starting at index; return the index after it, or None."""
        kind = bits(words[index], 63, 60)
        if kind == 1:
            return self.configuration(words, index)
        if kind == 2:
            return self.bitplane_packet(words, index)
        if kind == 3:
            return self.header(words, index)
        if kind == 4:
            return self.coefficient_packet(words, index)
        raise ProtocolError(index, "unknown packet type %d" % kind)

    def configuration(self, words, index):
        if self.outstanding:
            raise ProtocolError(index, "configuration with a header outstanding")
        if index + 5 > len(words):
            return None
        self.picture = Picture(words[index:index + 5], len(self.pictures))
        self.pictures.append(self.picture)
        self.next_mbx = 0
        self.next_mby = 0
        return index + 5

    def bitplane_packet(self, words, index):
        word = words[index]
        plane = bits(word, 59, 58)
        imode = bits(word, 57, 55)
        invert = bits(word, 54, 54)
        nbits = bits(word, 53, 40)
        picture = self.picture
        if plane == 3:
            raise ProtocolError(index, "bitplane PLANE 3")
        if imode == 7:
            raise ProtocolError(index, "bitplane IMODE 7")
        if picture is None:
            raise ProtocolError(index, "bitplane before the first configuration")
        if picture.headers_seen:
            raise ProtocolError(index, "bitplane after a macroblock header")
        end = index + 1 + (nbits + 63) // 64
        if end > len(words):
            return None
        payload = words[index + 1:end]
        try:
            flags = bitplane.decode_bitplane(imode, invert, picture.mbw, picture.mbh, payload, nbits)
        except bitplane.PayloadExhausted:
            # found in the last payload word, so the packet is taken whole and the next word is refused
            raise ProtocolError(end, "bitplane payload exhausted")
        except bitplane.InvalidCode as error:
            taken = norm6_fault_words(payload, nbits, error.start, error.code)
            raise ProtocolError(index + 1 + taken, "invalid Norm-6 codeword")
        picture.planes[plane] = flags
        return end

    def header(self, words, index):
        picture = self.picture
        if picture is None:
            raise ProtocolError(index, "header before the first configuration")
        if len(self.outstanding) >= MAX_OUTSTANDING:
            raise ProtocolError(index, "header with six headers outstanding")
        mb = Macroblock(picture, words[index], index)
        if (mb.mbx, mb.mby) != (self.next_mbx, self.next_mby):
            raise ProtocolError(index, "macroblock (%d, %d) out of order" % (mb.mbx, mb.mby))
        mb.resolve()
        if picture.ptype == PTYPE_B and mb.direction == DIR_NONE and mb.intra != ALL_BLOCKS:
            raise ProtocolError(index, "B macroblock with no direction")
        count = mb.vector_word_count()
        end = index + 1 + count
        if end > len(words):
            return None
        mb.take_vectors(words[index + 1:end])
        mb.words = 1 + count
        mb.coefficients_received = False
        mb.failed = (picture.index, mb.mbx, mb.mby) in self.failed
        mb.errored = (picture.index, mb.mbx, mb.mby) in self.errored
        picture.headers_seen = True
        self.next_mbx = mb.mbx + 1
        self.next_mby = mb.mby
        if self.next_mbx == picture.mbw:
            self.next_mbx = 0
            self.next_mby += 1
        self.outstanding.append(mb)
        self.retire()
        return end

    def coefficient_packet(self, words, index):
        count = bits(words[index], 6, 0)
        waiting = [mb for mb in self.outstanding if mb.coded and not mb.coefficients_received]
        if not waiting:
            raise ProtocolError(index, "coefficients with no header outstanding")
        mb = waiting[0]
        if count != 16 * mb.coded_count():
            raise ProtocolError(index, "coefficient count %d for %d coded blocks" % (count, mb.coded_count()))
        end = index + 1 + count
        if end > len(words):
            return None
        position = index + 1
        for block in range(6):
            if (mb.coded >> block) & 1:
                block_words = words[position:position + 16]
                position += 16
                mb.coefficients[block] = [
                    arith.signed(word >> (16 * n), 12) for word in block_words for n in range(4)
                ]
        mb.coefficients_received = True
        mb.words += 1 + count
        self.retire()
        return end

    def retire(self):
        while self.outstanding and self.outstanding[0].complete():
            mb = self.outstanding.pop(0)
            mb.picture.accepted.append(mb)

    def result(self):
        east = []
        counts = []
        for picture in self.pictures:
            planes = reconstruct_picture(picture, self.memory)
            for mb in picture.accepted:
                samples = east_group_samples(picture, planes, mb.mbx, mb.mby)
                group = pack_group(samples)
                east.extend(group)
                counts.append(MacroblockCounts(picture, mb, len(group)))
        last = self.pictures[-1] if self.pictures else None
        cmd_err = 0
        if last is not None:
            cmd_err = int(any(mb.failed or mb.errored for mb in last.accepted + self.outstanding))
        return Result(east, cmd_err, int(self.fault_index is not None), self.fault_index,
                      self.fault_reason, self.stall_index, counts, self.pictures)


class Result:
    def __init__(self, east, cmd_err, cmd_fault, fault_index, fault_reason, stall_index, counts, pictures):
        self.east = east
        self.cmd_err = cmd_err
        self.cmd_fault = cmd_fault
        self.fault_index = fault_index
        self.fault_reason = fault_reason
        self.stall_index = stall_index
        self.counts = counts
        self.pictures = pictures


def run_stream(words, memory=ref_byte, failed=(), errored=()):
    """Model one command stream from the core reset on.

    failed and errored hold (picture, mbx, mby) of macroblocks whose fetch is
    lost to a fabric reset or answered with an error response.
    """
    model = StreamModel(memory, failed, errored)
    model.run(words)
    return model.result()


# Prediction

def block_origin(picture, mb, block):
    if block < 4:
        return 16 * mb.mbx + 8 * (block % 2), 16 * mb.mby + 8 * (block // 2)
    return 8 * mb.mbx, 8 * mb.mby


def reference_sampler(picture, direction, plane, memory):
    base, pitch, width, height, table = picture.reference(direction, plane)

    def sample(x, y):
        x = arith.clamp(x, 0, width - 1)
        y = arith.clamp(y, 0, height - 1)
        return table[memory(base + y * pitch + x)]

    return sample


def block_vector(mb, block, direction):
    if block < 4:
        return mb.vectors[direction][block]
    return mb.chroma_vectors[direction]


def predict_direction(picture, mb, block, direction, memory):
    x, y = block_origin(picture, mb, block)
    mvx, mvy = block_vector(mb, block, direction)
    plane = 0 if block < 4 else block - 3
    sample = reference_sampler(picture, direction, plane, memory)
    x += mvx >> 2
    y += mvy >> 2
    if block < 4 and not picture.bilinear:
        return arith.bicubic_block(sample, x, y, mvx & 3, mvy & 3, picture.rnd)
    return arith.bilinear_block(sample, x, y, mvx & 3, mvy & 3, picture.rnd)


def predict_block(picture, mb, block, memory):
    if mb.failed:
        return [[128] * 8 for _ in range(8)]
    predictions = [predict_direction(picture, mb, block, d, memory) for d in mb.directions()]
    if len(predictions) == 2:
        return arith.average_blocks(predictions[0], predictions[1])
    return predictions[0]


# Reconstruction

def reconstruct_block(picture, mb, block, memory):
    """Signed 8x8 values ahead of overlap smoothing."""
    if (mb.coded >> block) & 1:
        residual = arith.inverse_transform(mb.coefficients[block], mb.ttypes[block])
    else:
        residual = [[0] * 8 for _ in range(8)]
    if (mb.intra >> block) & 1:
        return residual
    prediction = predict_block(picture, mb, block, memory)
    return [[arith.clip8(p + r) - 128 for p, r in zip(prow, rrow)] for prow, rrow in zip(prediction, residual)]


def reconstruct_picture(picture, memory):
    """Luma, Cb and Cr planes over the macroblock grid after overlap smoothing.

    Macroblocks that were never sent hold 0 and are not smoothed; no sent
    sample depends on them.
    """
    mbw, mbh = picture.mbw, picture.mbh
    planes = [
        [[0] * (16 * mbw) for _ in range(16 * mbh)],
        [[0] * (8 * mbw) for _ in range(8 * mbh)],
        [[0] * (8 * mbw) for _ in range(8 * mbh)],
    ]
    smooth = [
        [[0] * (2 * mbw) for _ in range(2 * mbh)],
        [[0] * mbw for _ in range(mbh)],
        [[0] * mbw for _ in range(mbh)],
    ]
    for mb in picture.accepted:
        for block in range(6):
            values = reconstruct_block(picture, mb, block, memory)
            x, y = block_origin(picture, mb, block)
            plane = 0 if block < 4 else block - 3
            for i in range(8):
                planes[plane][y + i][x:x + 8] = values[i]
            smooth[plane][y // 8][x // 8] = (mb.smooth >> block) & 1

    picture.peak_first_pass = 0
    for plane in range(3):
        block_cols = 2 * mbw if plane == 0 else mbw
        block_rows = 2 * mbh if plane == 0 else mbh
        peak = arith.smooth_plane(planes[plane], smooth[plane], block_cols, block_rows)
        picture.peak_first_pass = max(picture.peak_first_pass, peak)
    return planes


# East stream

def east_group_samples(picture, planes, mbx, mby):
    """Samples of the group of macroblock (mbx, mby) in east order."""
    last_col = mbx == picture.mbw - 1
    last_row = mby == picture.mbh - 1
    col_left = 0 if mbx == 0 else -2
    col_right = 15 if last_col else 13
    row_top = 0 if mby == 0 else -2
    row_bottom = 15 if last_row else 13
    left = range(col_left, 6)
    right = range(6, col_right + 1)

    def rows_of(plane, rows, cols, x0, y0):
        out = []
        for r in rows:
            line = planes[plane][y0 + r]
            out.extend(arith.clip8(line[x0 + c] + 128) for c in cols)
        return out

    x0 = 16 * mbx
    y0 = 16 * mby
    samples = []
    samples += rows_of(0, range(row_top, 6), left, x0, y0)
    samples += rows_of(0, range(row_top, 6), right, x0, y0)
    samples += rows_of(0, range(6, row_bottom + 1), left, x0, y0)
    samples += rows_of(0, range(6, row_bottom + 1), right, x0, y0)

    chroma_cols = range(col_left, 8 if last_col else 6)
    chroma_rows = range(row_top, 8 if last_row else 6)
    for plane in (1, 2):
        samples += rows_of(plane, chroma_rows, chroma_cols, 8 * mbx, 8 * mby)
    return samples


def pack_group(samples):
    """East words of one group as (data, last) pairs."""
    words = []
    for start in range(0, len(samples), 8):
        data = 0
        for k, value in enumerate(samples[start:start + 8]):
            data |= value << (8 * k)
        words.append([data, 0])
    words[-1][1] = 1
    return [tuple(word) for word in words]


# Unit cycle counts

LANE_OPTIONS = (8, 6)


def line_bursts(base, pitch, width, height, x0, y0, columns, rows):
    """AXI bursts of a window: one per row, two where a row crosses 4 KB."""
    bursts = []
    low_x = arith.clamp(x0, 0, width - 1)
    high_x = arith.clamp(x0 + columns - 1, 0, width - 1)
    for i in range(rows):
        line = arith.clamp(y0 + i, 0, height - 1)
        low = (base + line * pitch + low_x) & ~15
        high = (base + line * pitch + high_x) & ~15
        boundary = (high >> 12) << 12
        if low < boundary:
            bursts.append((low, (boundary - low) // 16))
            bursts.append((boundary, (high - boundary) // 16 + 1))
        else:
            bursts.append((low, (high - low) // 16 + 1))
    return bursts


def macroblock_bursts(picture, mb):
    bursts = []
    inter = ALL_BLOCKS & ~mb.intra
    for direction in mb.directions():
        luma = picture.reference(direction, 0)[:4]
        if mb.fourmv:
            for block in range(4):
                if (inter >> block) & 1:
                    mvx, mvy = mb.vectors[direction][block]
                    x, y = block_origin(picture, mb, block)
                    bursts += line_bursts(*luma, x + (mvx >> 2) - 1, y + (mvy >> 2) - 1, 11, 11)
        elif inter & LUMA_BLOCKS:
            mvx, mvy = mb.vectors[direction][0]
            bursts += line_bursts(*luma, 16 * mb.mbx + (mvx >> 2) - 1, 16 * mb.mby + (mvy >> 2) - 1, 19, 19)
        cmvx, cmvy = mb.chroma_vectors[direction]
        for block in (4, 5):
            if (inter >> block) & 1:
                chroma = picture.reference(direction, block - 3)[:4]
                bursts += line_bursts(*chroma, 8 * mb.mbx + (cmvx >> 2), 8 * mb.mby + (cmvy >> 2), 9, 9)
    return bursts


def interpolator_rows(picture, mb, block, direction):
    mvx, mvy = block_vector(mb, block, direction)
    if block < 4 and not picture.bilinear:
        return 11 if mvy & 3 else 8
    return 9 if mvy & 3 else 8


def interpolator_cycles(picture, mb):
    """Two cycles a window row read; eight for a block with no prediction to read."""
    cycles = 0
    for block in range(6):
        if (mb.intra >> block) & 1 or mb.failed:
            cycles += 8
            continue
        for direction in mb.directions():
            cycles += 2 * interpolator_rows(picture, mb, block, direction)
    return cycles


def transform_cycles(mb, lanes):
    """Each pass of a coded block at LANES samples a cycle; uncoded blocks send 8 zero rows."""
    per_pass = -(-64 // lanes)
    coded = mb.coded_count()
    return coded * 2 * per_pass + (6 - coded) * 8


class MacroblockCounts:
    def __init__(self, picture, mb, east_words):
        bursts = macroblock_bursts(picture, mb)
        self.picture = picture.index
        self.mbx = mb.mbx
        self.mby = mb.mby
        self.kind = mb.describe()
        self.family = mb.family()
        self.command = mb.words
        self.bursts = len(bursts)
        self.beats = sum(beats for _, beats in bursts)
        self.interpolator = interpolator_cycles(picture, mb)
        self.transform = {lanes: transform_cycles(mb, lanes) for lanes in LANE_OPTIONS}
        self.east = east_words

    def row(self):
        return (self.picture, self.mbx, self.mby, self.command, self.bursts, self.beats,
                self.interpolator, self.transform[8], self.transform[6], self.east, self.kind)


COUNT_HEADER = ("pic", "mbx", "mby", "cmd", "bursts", "beats", "interp", "itx8", "itx6", "east", "kind")
COUNT_FORMAT = "%3s %3s %3s %4s %6s %5s %6s %4s %4s %4s  %s"


def print_counts(counts, out=sys.stdout):
    print(COUNT_FORMAT % COUNT_HEADER, file=out)
    for entry in counts:
        print(COUNT_FORMAT % entry.row(), file=out)


def family_maxima(counts):
    """Largest count of each unit for each kind of macroblock."""
    table = {}
    for entry in counts:
        values = (entry.command, entry.beats, entry.interpolator, entry.transform[8], entry.transform[6], entry.east)
        best = table.get(entry.family, (0,) * len(values))
        table[entry.family] = tuple(max(a, b) for a, b in zip(best, values))
    return sorted(table.items())


def count_maxima(counts):
    """Largest count of each unit and the first macroblock that reaches it."""
    fields = (
        ("command intake", lambda c: c.command),
        ("fetch beats", lambda c: c.beats),
        ("fetch bursts", lambda c: c.bursts),
        ("interpolator", lambda c: c.interpolator),
        ("transform, LANES 8", lambda c: c.transform[8]),
        ("transform, LANES 6", lambda c: c.transform[6]),
        ("east words", lambda c: c.east),
    )
    maxima = []
    for name, key in fields:
        best = max(counts, key=key)
        maxima.append((name, key(best), best))
    return maxima


# File access

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def parse_macroblock_list(text):
    picture, mbx, mby = (int(part) for part in text.split(":"))
    return picture, mbx, mby


def main():
    parser = argparse.ArgumentParser(description="Run the vdec reference model on a command file.")
    parser.add_argument("cmd", help="command file, one 64-bit word a line in hex")
    parser.add_argument("--failed", action="append", default=[], metavar="PIC:X:Y",
                        help="macroblock whose fetch is lost to a fabric reset")
    parser.add_argument("--counts", action="store_true", help="print the unit cycle counts of each macroblock")
    parser.add_argument("--pix", help="compare with this expected east file")
    args = parser.parse_args()

    words = read_hex_lines(args.cmd)
    failed = [parse_macroblock_list(text) for text in args.failed]
    result = run_stream(words, failed=failed)
    print("%d command words, %d east words, cmd_err %d, cmd_fault %d" % (
        len(words), len(result.east), result.cmd_err, result.cmd_fault))
    if result.cmd_fault:
        print("protocol error at word %d: %s" % (result.fault_index, result.fault_reason))
    if result.stall_index is not None:
        print("stream stalls at word %d" % result.stall_index)
    if args.counts and result.counts:
        print_counts(result.counts)
        for name, value, entry in count_maxima(result.counts):
            print("max %-20s %4d at picture %d (%d, %d) %s" % (name, value, entry.picture, entry.mbx, entry.mby, entry.kind))
    if args.pix:
        expected = [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex_lines(args.pix)]
        produced = [(last, data) for data, last in result.east]
        mismatches = sum(1 for a, b in zip(expected, produced) if a != b) + abs(len(expected) - len(produced))
        print("compare with %s: %d mismatches" % (args.pix, mismatches))
        return 1 if mismatches else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
