#!/usr/bin/env python3
# Self-tests of the vdec reference model

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vdec_arith as arith
import vdec_bitplane as bitplane
import vdec_model as model
import vdec_packets as packets


def dc_block(value):
    return [value] + [0] * 63


class TransformTest(unittest.TestCase):
    def test_dc_only_8x8(self):
        # row pass (12 * -100 + 4) >> 3 = -150, column pass (12 * -150 + 64) >> 7 = -14
        residual = arith.inverse_transform(dc_block(-100), arith.TT_8X8)
        self.assertEqual(residual, [[-14] * 8 for _ in range(8)])

    def test_dc_only_4x4(self):
        # row pass (17 * 100 + 4) >> 3 = 213, column pass (17 * 213 + 64) >> 7 = 28, top-left quadrant only
        residual = arith.inverse_transform(dc_block(100), arith.TT_4X4)
        for i in range(8):
            for j in range(8):
                self.assertEqual(residual[i][j], 28 if i < 4 and j < 4 else 0)

    def test_column_saturation(self):
        # two DC rows of 3071 after the row pass; hand-computed column outputs
        coefficients = [0] * 64
        coefficients[0] = 2047
        coefficients[8] = 2047
        residual = arith.inverse_transform(coefficients, arith.TT_8X8)
        column = [residual[i][0] for i in range(8)]
        self.assertEqual(column, [511, 511, 504, 384, 192, 72, -72, -96])

    def test_column_odd_bias(self):
        # rows give 2 and 23; the last output is (88 - 345 + 1) >> 7 = -2, not -3
        coefficients = [0] * 64
        coefficients[0] = 1
        coefficients[24] = 15
        residual = arith.inverse_transform(coefficients, arith.TT_8X8)
        self.assertEqual([residual[i][5] for i in range(8)], [3, -1, -3, -1, 2, 3, 1, -2])

    def test_column_odd_bias_each_output(self):
        # column inputs s0 = 2 and one odd term; each case sits on a multiple of 128 only with the bias
        cases = (
            (8, 15, 6, -2),   # (88 - 345 + 1) >> 7
            (8, 54, 5, -5),   # (88 - 729 + 1) >> 7
            (24, 31, 4, 4),   # (88 + 423 + 1) >> 7
        )
        for position, value, output, expected in cases:
            coefficients = [0] * 64
            coefficients[0] = 1
            coefficients[position] = value
            residual = arith.inverse_transform(coefficients, arith.TT_8X8)
            self.assertEqual(residual[output][0], expected, (position, value))

    def test_twelve_bit_coefficients(self):
        words = packets.coefficient_words([[0x1FFF] + [0] * 63])
        self.assertEqual(arith.signed(words[1], 12), -1)


class OverlapTest(unittest.TestCase):
    def test_filter_rounding_by_parity(self):
        self.assertEqual(arith.overlap_filter(10, 20, 30, 40, 0), (14, 25, 25, 36))
        self.assertEqual(arith.overlap_filter(0, 0, 0, 4, 0), (1, 0, 0, 3))
        self.assertEqual(arith.overlap_filter(0, 0, 0, 4, 1), (0, 1, -1, 4))

    def test_only_edges_between_smoothed_blocks(self):
        plane = [[(x * 13 + y * 7) % 50 - 25 for x in range(16)] for y in range(16)]
        original = [row[:] for row in plane]
        smooth = [[1, 1], [0, 1]]
        arith.smooth_plane(plane, smooth, 2, 2)
        for y in range(16):
            for x in range(16):
                near_vertical = y < 8 and 6 <= x <= 9
                near_horizontal = x >= 8 and 6 <= y <= 9
                if not (near_vertical or near_horizontal):
                    self.assertEqual(plane[y][x], original[y][x], (x, y))
        self.assertNotEqual(plane[0][6:10], original[0][6:10])
        self.assertEqual(plane[8][6:8], original[8][6:8])

    def test_vertical_edges_first(self):
        plane = [[0] * 16 for _ in range(16)]
        plane[6][7] = 80
        arith.smooth_plane(plane, [[1, 1], [1, 1]], 2, 2)
        # the vertical edge spreads row 6 to (0, 70, 10, 0) in columns 6 to 9,
        # then the horizontal edge filters columns 7 (odd) and 8 (even)
        self.assertEqual([plane[y][7] for y in range(6, 10)], [61, -9, 9, 9])
        self.assertEqual([plane[y][8] for y in range(6, 10)], [9, -1, 1, 1])
        self.assertEqual(plane[6][6], 0)


class InterpolationTest(unittest.TestCase):
    def test_flat_input(self):
        flat = lambda x, y: 100
        for hmode in range(4):
            for vmode in range(4):
                for rnd in (0, 1):
                    block = arith.bicubic_block(flat, 5, 5, hmode, vmode, rnd)
                    self.assertEqual(block, [[100] * 8] * 8, (hmode, vmode, rnd))

    def test_half_sample_ramp(self):
        ramp = lambda x, y: 4 * x
        # (64x + 32 + 8 - RND) >> 4 = 4x + 2
        block = arith.bicubic_block(ramp, 10, 3, 2, 0, 0)
        self.assertEqual(block[0], [4 * (10 + j) + 2 for j in range(8)])
        block = arith.bicubic_block(ramp, 10, 3, 1, 0, 1)
        self.assertEqual(block[0], [4 * (10 + j) + 1 for j in range(8)])
        block = arith.bicubic_block(ramp, 10, 3, 3, 0, 0)
        self.assertEqual(block[0], [4 * (10 + j) + 3 for j in range(8)])

    def test_vertical_and_diagonal_ramp(self):
        down = lambda x, y: 4 * y
        block = arith.bicubic_block(down, 0, 20, 0, 2, 1)
        self.assertEqual([row[0] for row in block], [4 * (20 + i) + 2 for i in range(8)])
        diagonal = lambda x, y: 4 * x + 4 * y
        block = arith.bicubic_block(diagonal, 7, 9, 2, 2, 0)
        self.assertEqual(block[2][3], 4 * (7 + 3) + 4 * (9 + 2) + 4)

    def test_one_dimensional_rounding(self):
        # taps on (0, 0, 1, 1) sum to 8: (8 + 8 - RND) >> 4 across, (8 + 7 + RND) >> 4 down
        right = lambda x, y: int(x >= 1)
        down = lambda x, y: int(y >= 1)
        self.assertEqual(arith.bicubic_block(right, 0, 0, 2, 0, 0)[0][0], 1)
        self.assertEqual(arith.bicubic_block(right, 0, 0, 2, 0, 1)[0][0], 0)
        self.assertEqual(arith.bicubic_block(down, 0, 0, 0, 2, 0)[0][0], 0)
        self.assertEqual(arith.bicubic_block(down, 0, 0, 0, 2, 1)[0][0], 1)

    def test_two_dimensional_rounding(self):
        # vertical pass gives 0, 0, 8, 8; horizontal (64 + 64 - RND) >> 7
        right = lambda x, y: int(x >= 1)
        self.assertEqual(arith.bicubic_block(right, 0, 0, 2, 2, 0)[0][0], 1)
        self.assertEqual(arith.bicubic_block(right, 0, 0, 2, 2, 1)[0][0], 0)

    def test_bilinear_and_average(self):
        ramp = lambda x, y: 16 * x
        block = arith.bilinear_block(ramp, 2, 0, 1, 0, 0)
        self.assertEqual(block[0][0], 36)
        self.assertEqual(arith.average_blocks([[3]], [[4]]), [[4]])

    def test_intensity_tables(self):
        luma, chroma = arith.intensity_tables(0, 0)
        self.assertEqual(luma[0], 255)
        self.assertEqual(luma[200], 55)
        luma, chroma = arith.intensity_tables(32, 0)
        self.assertEqual(luma, list(range(256)))
        self.assertEqual(chroma, list(range(256)))
        luma, chroma = arith.intensity_tables(32, 63)
        self.assertEqual(luma[10], 9)


class BitplaneTest(unittest.TestCase):
    def decode(self, imode, invert, mbw, mbh, code):
        payload = packets.bitplane_words(0, imode, invert, code)[1:]
        return bitplane.decode_bitplane(imode, invert, mbw, mbh, payload, len(code))

    def test_hand_made_codes(self):
        self.assertEqual(self.decode(bitplane.RAW, 1, 2, 2, "0110"), [1, 0, 0, 1])
        self.assertEqual(self.decode(bitplane.NORM2, 0, 2, 2, "100101"), [1, 0, 0, 1])
        self.assertEqual(self.decode(bitplane.NORM2, 0, 3, 1, "111"), [1, 1, 1])
        self.assertEqual(self.decode(bitplane.NORM2, 1, 2, 1, "0"), [1, 1])
        self.assertEqual(self.decode(bitplane.NORM6, 1, 3, 2, "1"), [1] * 6)
        self.assertEqual(self.decode(bitplane.NORM6, 0, 3, 2, "0010"), [1, 0, 0, 0, 0, 0])
        self.assertEqual(self.decode(bitplane.NORM6, 0, 2, 3, "0101"), [0, 0, 0, 1, 0, 0])
        self.assertEqual(self.decode(bitplane.NORM6, 0, 4, 2, "1111"), [1, 0, 0, 0, 1, 0, 0, 0])
        self.assertEqual(self.decode(bitplane.ROWSKIP, 0, 3, 2, "01101"), [0, 0, 0, 1, 0, 1])
        self.assertEqual(self.decode(bitplane.COLSKIP, 0, 2, 2, "0111"), [0, 1, 0, 1])
        self.assertEqual(self.decode(bitplane.DIFF2, 0, 2, 2, "100101"), [1, 1, 1, 0])
        # left and top differ at (1, 1), so INVERT predicts it
        self.assertEqual(self.decode(bitplane.DIFF2, 1, 2, 2, "11101"), [0, 1, 0, 0])

    def test_residual_row_without_columns(self):
        # one column of residual, then the row-skip bit of a row with no columns
        self.assertEqual(self.decode(bitplane.NORM6, 0, 1, 1, "110"), [1])
        with self.assertRaises(bitplane.PayloadExhausted):
            self.decode(bitplane.NORM6, 0, 1, 1, "11")

    def test_invalid_norm6_code(self):
        # 0001100001111 is the one 13-bit pattern under prefix 000110000 with no tile value
        with self.assertRaises(bitplane.InvalidCode):
            self.decode(bitplane.NORM6, 0, 3, 2, "0001100001111")

    def test_exhausted_payload(self):
        with self.assertRaises(bitplane.PayloadExhausted):
            self.decode(bitplane.RAW, 0, 2, 2, "011")

    def test_round_trip(self):
        rng = random.Random(7)
        for imode in range(7):
            for invert in (0, 1):
                for mbw in range(1, 9):
                    for mbh in range(1, 8):
                        flags = [int(rng.random() < 0.6) for _ in range(mbw * mbh)]
                        code = bitplane.encode_bitplane(imode, invert, mbw, mbh, flags)
                        self.assertEqual(self.decode(imode, invert, mbw, mbh, code), flags)

    def test_norm6_table_is_prefix_free(self):
        codes = bitplane.NORM6_CODE
        for a in codes:
            for b in codes:
                if a != b:
                    self.assertFalse(b.startswith(a), (a, b))


def intra_picture(mbw, mbh, overlap=0):
    words = packets.config_words(16 * mbw, 16 * mbh, model.PTYPE_I, overlap=overlap)
    for mby in range(mbh):
        for mbx in range(mbw):
            words.append(packets.header_word(mbx, mby))
    return words


class EastTest(unittest.TestCase):
    def test_group_word_counts(self):
        result = model.run_stream(intra_picture(3, 3))
        sizes = [entry.east for entry in result.counts]
        self.assertEqual(sizes[0], 34)
        self.assertEqual(sizes[4], 48)
        self.assertEqual(sizes[8], 66)
        self.assertEqual(len(result.east), sum(sizes))
        lasts = [index for index, (data, last) in enumerate(result.east) if last]
        self.assertEqual(len(lasts), 9)
        self.assertEqual(result.east[0], (0x8080808080808080, 0))

    def test_group_order(self):
        picture = model.Picture(packets.config_words(48, 48, model.PTYPE_I), 0)
        value = lambda x, y: (x * 7 + y * 3) % 200 - 100
        planes = [[[value(x, y) for x in range(48)] for y in range(48)],
                  [[value(x, y) + 1 for x in range(24)] for y in range(24)],
                  [[value(x, y) + 2 for x in range(24)] for y in range(24)]]
        samples = model.east_group_samples(picture, planes, 1, 1)
        self.assertEqual(len(samples), 384)
        out = lambda x, y, plane=0: value(x, y) + plane + 128
        self.assertEqual(samples[0], out(14, 14))
        self.assertEqual(samples[7], out(21, 14))
        self.assertEqual(samples[8], out(14, 15))
        self.assertEqual(samples[64], out(22, 14))
        self.assertEqual(samples[128], out(14, 22))
        self.assertEqual(samples[255], out(29, 29))
        self.assertEqual(samples[256], out(6, 6, 1))
        self.assertEqual(samples[320], out(6, 6, 2))

    def test_integer_vector_copies_reference(self):
        # a P macroblock with vector (0, 0) and no residual sends the reference bytes
        words = packets.config_words(16, 16, model.PTYPE_P, fwd_y=0x4000, fwd_cb=0x8000, fwd_cr=0xC000,
                                     stride_y=2, stride_c=1)
        words += [packets.header_word(0, 0), packets.vector_word((0, 0), (0, 0))]
        result = model.run_stream(words)
        samples = []
        for data, last in result.east:
            samples += [(data >> (8 * k)) & 0xFF for k in range(8)]
        luma = lambda x, y: model.ref_byte(0x4000 + 32 * y + x)
        self.assertEqual(samples[0:6], [luma(x, 0) for x in range(6)])
        self.assertEqual(samples[6:12], [luma(x, 1) for x in range(6)])
        self.assertEqual(samples[36], luma(6, 0))
        self.assertEqual(samples[96], luma(0, 6))
        self.assertEqual(samples[256], model.ref_byte(0x8000))
        self.assertEqual(samples[256 + 8], model.ref_byte(0x8000 + 16))
        self.assertEqual(samples[320], model.ref_byte(0xC000))

    def test_single_macroblock_picture(self):
        result = model.run_stream(intra_picture(1, 1))
        self.assertEqual(len(result.east), 48)


def p_header(mbx, mby, cbp=0):
    return [packets.header_word(mbx, mby, cbp=cbp), packets.vector_word((0, 0), (0, 0))]


def p_config(mbw=8, mbh=1):
    return packets.config_words(16 * mbw, 16 * mbh, model.PTYPE_P, stride_y=mbw, stride_c=mbw)


class CountTest(unittest.TestCase):
    def counts_for(self, luma, chroma):
        words = packets.config_words(64, 64, model.PTYPE_P, fwd_y=0x10000, fwd_cb=0x20000, fwd_cr=0x30000,
                                     stride_y=4, stride_c=2)
        for mbx in range(2):
            words.append(packets.header_word(mbx, 0))
            words.append(packets.vector_word(luma, chroma))
        return model.run_stream(words).counts[1]

    def test_window_beats_and_interpolator_rows(self):
        # window columns 16 to 34 span two beats; chroma columns 8 to 16 span two beats
        counts = self.counts_for((5, 5), (0, 0))
        self.assertEqual(counts.beats, 19 * 2 + 2 * 9 * 2)
        self.assertEqual(counts.bursts, 19 + 2 * 9)
        self.assertEqual(counts.interpolator, 4 * 11 * 2 + 2 * 8 * 2)
        counts = self.counts_for((5, 4), (0, 2))
        self.assertEqual(counts.interpolator, 4 * 8 * 2 + 2 * 9 * 2)
        self.assertEqual(counts.command, 2)
        self.assertEqual(counts.transform[8], 6 * 8)


class ProtocolTest(unittest.TestCase):
    def test_seventh_outstanding_header(self):
        words = p_config()
        for mbx in range(7):
            words += p_header(mbx, 0, cbp=1)
        result = model.run_stream(words)
        self.assertEqual(result.fault_index, 5 + 2 * 6)
        self.assertEqual(result.east, [])

    def test_six_outstanding_are_legal(self):
        words = p_config()
        for mbx in range(6):
            words += p_header(mbx, 0, cbp=1)
        for _ in range(6):
            words += packets.coefficient_words([[0] * 64])
        result = model.run_stream(words)
        self.assertIsNone(result.fault_index)
        self.assertEqual(len(result.counts), 6)

    def test_coefficients_without_header(self):
        words = p_config() + p_header(0, 0) + packets.coefficient_words([[0] * 64])
        result = model.run_stream(words)
        self.assertEqual(result.fault_index, 7)
        self.assertEqual(len(result.counts), 1)

    def test_count_mismatch(self):
        words = p_config() + p_header(0, 0, cbp=3) + packets.coefficient_words([[0] * 64])
        self.assertEqual(model.run_stream(words).fault_index, 7)

    def test_header_before_configuration(self):
        self.assertEqual(model.run_stream(p_header(0, 0)).fault_index, 0)

    def test_out_of_order_and_unknown_type(self):
        words = p_config() + p_header(1, 0)
        self.assertEqual(model.run_stream(words).fault_index, 5)
        words = p_config() + [0x5 << 60]
        self.assertEqual(model.run_stream(words).fault_index, 5)

    def test_bitplane_errors(self):
        words = p_config() + p_header(0, 0) + packets.bitplane_words(0, 0, 0, "1" * 8)
        self.assertEqual(model.run_stream(words).fault_index, 7)
        words = p_config() + packets.bitplane_words(3, 0, 0, "1" * 8)
        self.assertEqual(model.run_stream(words).fault_index, 5)
        words = p_config() + packets.bitplane_words(0, 7, 0, "1" * 8)
        self.assertEqual(model.run_stream(words).fault_index, 5)
        words = p_config() + packets.bitplane_words(0, 0, 0, "1" * 7) + p_header(0, 0)
        self.assertEqual(model.run_stream(words).fault_index, 7)
        words = p_config(3, 2) + packets.bitplane_words(1, bitplane.NORM6, 0, "0001100001111") + p_header(0, 0)
        self.assertEqual(model.run_stream(words).fault_index, 7)

    def test_bitplane_before_configuration(self):
        self.assertEqual(model.run_stream(packets.bitplane_words(0, 0, 0, "1" * 8)).fault_index, 0)

    def test_code_fault_refuses_rest_of_packet(self):
        # Payload words 1 to 8 are words 6 to 13. The code fails at bit 9, while the decoder holds word 1
        # and the intake words 2 and 3, so word 4 is refused. Word 2 loads once 64 - 22 = 42 bits are read.
        words = p_config(120, 68) + packets.bitplane_words(2, bitplane.NORM6, 0, "0001100001111", 64 * 8)
        self.assertEqual(model.run_stream(words).fault_index, 9)
        # 96 one-bit tiles, so the code at bit 96 fails at bit 100, after word 2 has loaded
        words = p_config(120, 68) + packets.bitplane_words(2, bitplane.NORM6, 0, "1" * 96 + "00001111", 64 * 8)
        self.assertEqual(model.run_stream(words).fault_index, 10)

    def test_code_fault_at_the_word_load(self):
        # Both codes fail at bit 42. The step that fails on 000110001 hands no tile to the emitter and
        # comes before word 2 loads; the step that fails on 00001111 waits for the emitter, and word 2
        # loads first.
        words = p_config(120, 68) + packets.bitplane_words(2, bitplane.NORM6, 0, "1" * 38 + "000110001", 64 * 8)
        self.assertEqual(model.run_stream(words).fault_index, 9)
        words = p_config(120, 68) + packets.bitplane_words(2, bitplane.NORM6, 0, "1" * 38 + "00001111", 64 * 8)
        self.assertEqual(model.run_stream(words).fault_index, 10)

    def test_b_macroblock_without_direction(self):
        words = packets.config_words(16, 16, model.PTYPE_B) + [packets.header_word(0, 0)]
        self.assertEqual(model.run_stream(words).fault_index, 5)
        words = packets.config_words(16, 16, model.PTYPE_B) + [packets.header_word(0, 0, intra=0x3F)]
        self.assertIsNone(model.run_stream(words).fault_index)

    def test_failed_fetch_predicts_128(self):
        words = p_config(1, 1) + p_header(0, 0)
        result = model.run_stream(words, failed={(0, 0, 0)})
        self.assertTrue(all(data == 0x8080808080808080 for data, last in result.east))
        self.assertEqual(result.cmd_err, 1)


if __name__ == "__main__":
    unittest.main(verbosity=2)
