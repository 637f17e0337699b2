"""Hand-worked checks of the reference model."""

import random
import unittest

import frc_model as model


def flat_picture(width, height, luma, chroma):
    return model.Picture([[luma(x, y) for x in range(width)] for y in range(height)],
                         [[chroma(x, y) for x in range(width)] for y in range(height)])


class Geometry(unittest.TestCase):

    def test_1080i(self):
        result = model.stripes(1920, 12)
        self.assertEqual(len(result), 20)
        self.assertEqual([w for _, w in result], [92] + [96] * 18 + [100])
        self.assertEqual(result[1][0], 92)
        self.assertEqual(result[19][0], 8 * 19 * 12 - 4)
        self.assertEqual(model.grid(1920, 540), (240, 68))

    def test_small_widths(self):
        self.assertEqual(model.stripes(192, 12), [(0, 92), (92, 100)])
        self.assertEqual(model.stripes(200, 12), [(0, 92), (92, 96), (188, 12)])
        self.assertEqual(model.stripes(202, 12), [(0, 92), (92, 96), (188, 14)])
        narrow = model.stripes(136, 2)
        self.assertEqual([w for _, w in narrow], [12] + [16] * 7 + [12])
        self.assertEqual(narrow[-1][0], 124)

    def test_stripe_starts(self):
        for width, n in ((1920, 12), (202, 12), (136, 2), (100, 3), (104, 4)):
            for s, (start, _) in enumerate(model.stripes(width, n)):
                self.assertEqual(start, 8 * s * n - 4 if s else 0)

    def test_own_block_columns(self):
        columns, _ = model.grid(202, 24)
        self.assertEqual(columns, 26)
        self.assertEqual(list(model.own_block_columns(2, 12, columns)), [24, 25])
        self.assertEqual(list(model.own_block_columns(1, 12, columns)), list(range(12, 24)))


class Blend(unittest.TestCase):

    def test_block_centre(self):
        rng = random.Random(7)
        columns, rows = 12, 4
        vectors = [[(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                    for _ in range(rows)] for _ in range(columns)]
        for c in range(columns):
            for r in range(rows):
                self.assertEqual(model.blend(vectors, columns, rows, 8 * c + 4, 8 * r + 4),
                                 vectors[c][r])

    def test_weights_and_floor(self):
        vectors = [[(8, 0), (0, -9)], [(16, 0), (0, 8)]]
        # weights 42, 14, 6 and 2 at (6, 5)
        self.assertEqual(model.blend(vectors, 2, 2, 6, 5), (9, -1))

    def test_edge_clamp(self):
        vectors = [[(c * 10 + r, -c) for r in range(4)] for c in range(12)]
        self.assertEqual(model.blend(vectors, 12, 4, 0, 0), (0, 0))
        self.assertEqual(model.blend(vectors, 12, 4, 95, 31), (113, -11))
        self.assertEqual(model.blend(vectors, 12, 4, 0, 20), (2, 0))


class Scaling(unittest.TestCase):

    def test_clamps(self):
        self.assertEqual(model.scale(128, 24, 255), (32640, 6120))
        self.assertEqual(model.scale(129, 25, 255), (32768, 6144))
        self.assertEqual(model.scale(-129, -25, 255), (-32768, -6144))
        self.assertEqual(model.scale(-32768, 32767, 255), (-32768, 6144))
        self.assertEqual(model.scale(256, -48, 128), (32768, -6144))
        self.assertEqual(model.scale(-32768, -32768, 0), (0, 0))

    def test_q_range(self):
        self.assertEqual(model.horizontal_shift(-32768), -128)
        self.assertEqual(model.horizontal_shift(32768), 128)
        self.assertEqual(model.horizontal_shift(-129), -1)
        self.assertEqual(model.horizontal_shift(-128), 0)
        self.assertEqual(model.horizontal_shift(127), 0)
        self.assertEqual(model.horizontal_shift(128), 1)
        values = {model.horizontal_shift(dx) for dx in range(-32768, 32769)}
        self.assertEqual(values, set(range(-128, 129)))


class VerticalPhase(unittest.TestCase):

    def test_address(self):
        position = model.vertical_position(10, 1, -700)
        self.assertEqual(position, 9540)
        self.assertEqual(position >> 10, 9)
        self.assertEqual(model.coefficient_address(1, position), 128 + 40)

    def test_negative_position(self):
        position = model.vertical_position(0, 0, -100)
        self.assertEqual(position >> 10, -1)
        self.assertEqual(model.coefficient_address(0, position), 51)
        self.assertEqual(model.previous_lines(-1, 32, 4), [0, 0, 0, 1])

    def test_line_clamps(self):
        self.assertEqual(model.current_lines(0, 24, 4), [0, 0, 1, 2])
        self.assertEqual(model.current_lines(23, 24, 4), [22, 23, 23, 23])
        self.assertEqual(model.current_lines(23, 24, 3), [22, 23, 23])
        self.assertEqual(model.previous_lines(29, 24, 4), [23, 23, 23, 23])


class Columns(unittest.TestCase):

    def test_fractions(self):
        self.assertEqual(model.luma_columns(50, -5), (48, 49, 3))
        self.assertEqual(model.chroma_columns(50, -5), (48, 50, 3))
        self.assertEqual(model.luma_columns(50, 128), (82, 82, 0))
        self.assertEqual(model.chroma_columns(50, 128), (82, 82, 0))
        self.assertEqual(model.luma_columns(50, -128), (18, 18, 0))
        self.assertEqual(model.chroma_columns(50, -128), (18, 18, 0))
        self.assertEqual(model.luma_columns(50, 127), (81, 82, 3))
        self.assertEqual(model.chroma_columns(50, 127), (80, 82, 7))

    def test_interpolation(self):
        self.assertEqual(model.interpolate_luma(100, 200, 3), 175)
        self.assertEqual(model.interpolate_luma(1023, 1023, 2), 1023)
        self.assertEqual(model.interpolate_chroma(1023, 0, 5), 384)
        self.assertEqual(model.interpolate_chroma(7, 999, 0), 7)


class Filter(unittest.TestCase):

    def test_rounding_and_clip(self):
        self.assertEqual(model.filter_lane([0, 1024, 0, 0, 0, 0, 0, 0], [1, 2, 3, 4], [5] * 4, 4), 2)
        self.assertEqual(model.filter_lane([512, 0, 0, 0, 0, 0, 0, 0], [1, 0, 0, 0], [0] * 4, 4), 1)
        self.assertEqual(model.filter_lane([-512, 0, 0, 0, 0, 0, 0, 0], [1, 0, 0, 0], [0] * 4, 4), 0)
        self.assertEqual(model.filter_lane([-2048] * 8, [1023] * 4, [1023] * 4, 4), 0)
        self.assertEqual(model.filter_lane([2047] * 8, [1023] * 4, [1023] * 4, 4), 1023)

    def test_three_taps(self):
        taps = [0, 0, 0, 1024, 0, 0, 0, 1024]
        self.assertEqual(model.filter_lane(taps, [9] * 4, [9] * 4, 3), 0)
        self.assertEqual(model.filter_lane(taps, [9] * 4, [9] * 4, 4), 18)

    def test_entry_words(self):
        taps = [1, 2, 3, 4, 5, 6, 7, -2048]
        self.assertEqual(model.entry_words(taps), [0x03002001, 0x60050040, 0x80000700])
        self.assertEqual(model.unpack_entry(model.pack_entry(taps)), taps)
        self.assertEqual(model.pack_entry([-1, 0, 0, 0, 0, 0, 0, 0]), 0xFFF)


class WholeField(unittest.TestCase):

    def setUp(self):
        self.width, self.height, self.n = 20, 16, 2
        columns, rows = model.grid(self.width, self.height)
        self.vectors = [[(6, 0)] * rows for _ in range(columns)]
        self.table = [[0, 0, 0, 0, 1024, 0, 0, 0]] * 256
        self.current = flat_picture(self.width, self.height, lambda x, y: 0, lambda x, y: 0)
        self.previous = flat_picture(self.width, self.height,
                                     lambda x, y: 10 * x + y, lambda x, y: 4 * x)

    def run_example(self):
        return model.field_output(self.width, self.height, self.n, 4, 128, 0, self.vectors,
                                  self.table, self.current, self.previous)

    def test_interpolation_example(self):
        # q = 3, so luma mixes columns x and x + 1 and chroma x and x + 2
        # previous line 0 is y - 2 at parity 0 and zero motion vertically
        pixels = self.run_example()
        order = [(x, y) for start, w in model.stripes(self.width, self.n)
                 for y in range(self.height) for x in range(start, start + w)]
        result = dict(zip(order, pixels))
        self.assertEqual(result[(5, 3)][:2], (59, 23))
        self.assertEqual(result[(5, 0)][:2], (58, 23))
        self.assertEqual(result[(19, 3)][:2], (191, 76))

    def test_output_order_and_flags(self):
        pixels = self.run_example()
        self.assertEqual(len(pixels), self.width * self.height)
        self.assertEqual([i for i, p in enumerate(pixels) if p.tuser], [0])
        self.assertEqual(sum(p.tlast for p in pixels), 2 * self.height)
        self.assertTrue(pixels[11].tlast)
        self.assertEqual(pixels[12 * self.height][:2], (128, 51))


class Streams(unittest.TestCase):

    def test_vector_order(self):
        width, height, n = 20, 16, 2
        columns, rows = model.grid(width, height)
        vectors = [[(c, r) for r in range(rows)] for c in range(columns)]
        beats = model.vector_beats(width, height, n, 200, 1, vectors, 0x15)
        self.assertEqual(beats[0], (1, 0x0BC8))
        order = [(data & 0xFFFF, data >> 16) for _, data in beats[1:]]
        self.assertEqual(order, [(0, 0), (1, 0), (0, 1), (1, 1), (2, 0), (2, 1)])

    def test_window_beats(self):
        width, height, n = 20, 16, 2
        picture = flat_picture(width, height, lambda x, y: x + 1, lambda x, y: 512 + y)
        current = model.current_window_beats(picture, width, height, n)
        previous = model.previous_window_beats(picture, width, height, n)
        self.assertEqual(len(current), (4 + 3) * height)
        self.assertEqual(len(previous), (27 + 26) * height)
        self.assertEqual([i for i, b in enumerate(previous) if b[0]], [0])
        edge = 1 | (512 << 10)
        self.assertEqual(previous[0], (1, 0, edge | edge << 20 | edge << 40))
        last = previous[26]
        self.assertEqual(last[1], 1)
        self.assertEqual(last[2] >> 40, 0)
        self.assertEqual(last[2] & 0xFFFFF, 20 | (512 << 10))
        self.assertTrue(all(b[2] >> 60 == 0 for b in current + previous))
        self.assertEqual(sum(b[1] for b in current), 2 * height)

    def test_field_numbers(self):
        width, height, n = 20, 16, 2
        columns, rows = model.grid(width, height)
        vectors = [[(0, 0)] * rows for _ in range(columns)]
        # spare bits 31:9 all set, the number keeps bits 15:12 to itself
        header = model.vector_beats(width, height, n, 0x5A, 0, vectors, 0x7FFFFF, 9)[0]
        self.assertEqual(header, (1, 0xFFFF9E5A))
        header = model.vector_beats(width, height, n, 0x5A, 1, vectors, 0x7FFFFF, 0)[0]
        self.assertEqual(header[1] & 0xF000, 0)
        picture = flat_picture(width, height, lambda x, y: 1023, lambda x, y: 1023)
        for beats in (model.current_window_beats(picture, width, height, n, 13),
                      model.previous_window_beats(picture, width, height, n, 13)):
            self.assertEqual(beats[0][2] >> 60, 13)
            self.assertTrue(all(b[2] >> 60 == 0 for b in beats[1:]))


if __name__ == "__main__":
    unittest.main()
