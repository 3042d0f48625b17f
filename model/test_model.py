#!/usr/bin/env python3
# ============================================================================
# test_model.py -- self-checks of the asw reference model
# ============================================================================

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import asw_model
from asw_model import (Candidate, Memory, Plane, Pyramid, extrapolate, line_signature,
                       pack_vector, pattern_hash, pattern_plane, project, search_level,
                       unpack_vector)


# Hashed lattice every 8 pixels, interpolated bilinearly
def texture(width, height):
    def lattice(i, j):
        return ((i * 73856093) ^ (j * 19349663)) % 211 + 20

    rows = []
    for y in range(height):
        j, fy = divmod(y, 8)
        row = []
        for x in range(width):
            i, fx = divmod(x, 8)
            upper = lattice(i, j) * (8 - fx) + lattice(i + 1, j) * fx
            lower = lattice(i, j + 1) * (8 - fx) + lattice(i + 1, j + 1) * fx
            row.append((upper * (8 - fy) + lower * fy) // 64)
        rows.append(row)
    return Plane(width, height, rows)


def shifted(plane, mx, my):
    return Plane(plane.width, plane.height,
                 [[plane.pixel(x - mx, y - my) for x in range(plane.width)]
                  for y in range(plane.height)])


class Extrapolation(unittest.TestCase):

    def test_round_half_even(self):
        cases = {
            (1, 16384): 0,
            (3, 16384): 2,
            (5, 16384): 2,
            (-1, 16384): 0,
            (-3, 16384): -2,
            (2, 24576): 2,
            (6, 24576): 4,
            (32, 10923): 11,
            (-32, 10923): -11,
            (7, 65535): 14,
            (-152, 32768): -152,
            (100, 0): 0,
        }
        for (component, ratio), expected in cases.items():
            self.assertEqual(extrapolate(component, ratio), expected, (component, ratio))


class Formats(unittest.TestCase):

    def test_candidate_term(self):
        self.assertEqual(Candidate(1, -8, -8, 0).term(), 0x40000000)
        self.assertEqual(Candidate(3, 2, -2, 0xFFFF).term(),
                         3 << 30 | 6 << 25 | 10 << 20 | 0xFFFF)
        self.assertEqual(Candidate(2, 0, 0, 1234).term(), 2 << 30 | 8 << 25 | 8 << 20 | 1234)

    def test_vector_entry(self):
        entry = pack_vector(-152, 36, 65280)
        self.assertEqual(entry, 0x0000_FF00_0024_FF68)
        self.assertEqual(unpack_vector(entry), (-152, 36, 65280))

    def test_memory_hex(self):
        memory = Memory()
        memory.write(0x1FF0, bytes(range(48)))
        text = memory.to_hex([(0x1FE0, 64)], "test")
        self.assertEqual(text.splitlines()[1], "@000000ff")
        self.assertEqual(Memory.from_hex(text).read(0x1FE0, 64), memory.read(0x1FE0, 64))


class Planes(unittest.TestCase):

    def test_nearest_pixel(self):
        plane = texture(8, 5)
        self.assertEqual(plane.pixel(-3, -1), plane.rows[0][0])
        self.assertEqual(plane.pixel(9, 7), plane.rows[4][7])
        self.assertEqual(plane.window(6, 3, 4, 3)[2], [plane.rows[4][6], plane.rows[4][7],
                                                       plane.rows[4][7], plane.rows[4][7]])

    # Box average rounded half up, bottom row replicated when the height is odd
    def test_pyramid(self):
        full = Plane(4, 3, [[1, 2, 200, 201], [2, 1, 202, 203], [9, 10, 50, 52]])
        half = asw_model.downscale(full)
        self.assertEqual((half.width, half.height), (2, 2))
        self.assertEqual(half.rows, [[2, 202], [10, 51]])
        pyramid = Pyramid.from_full(texture(64, 36))
        self.assertEqual((pyramid.half.height, pyramid.quarter.height), (18, 9))


class Search(unittest.TestCase):

    def test_true_motion(self):
        previous = texture(96, 64)
        current = shifted(previous, 6, -3)
        result = asw_model.motion_search(Pyramid.from_full(current), Pyramid.from_full(previous),
                                         6, 4)
        self.assertEqual(result.count, 339 * 24)
        for by in range(1, 3):
            for bx in range(1, 5):
                block = result.blocks[by][bx]
                self.assertEqual((block.dx, block.dy, block.cost), (24, -12, 0), (bx, by))

    def test_flat_frame_picks_centre(self):
        flat = Pyramid.from_full(Plane.filled(64, 32, 77))
        result = asw_model.motion_search(flat, flat, 4, 2)
        for row in result.blocks:
            for block in row:
                self.assertEqual((block.dx, block.dy, block.cost), (0, 0, 0))
        term = sum(candidate.term() for candidate in result.blocks[0][0].candidates)
        self.assertEqual(result.signature, (8 * term) & 0xFFFFFFFF)

    # Two exact matches at equal distance go to raster order
    def test_tie_order(self):
        current = Plane.filled(24, 12, 10)
        previous = Plane.filled(24, 12, 0)
        for x in list(range(4, 8)) + list(range(12, 16)):
            for y in range(4, 8):
                previous.rows[y][x] = 10
        result = search_level(1, current, previous, 8, 4, 4, (0, 0), 8)
        self.assertEqual(result.offset, (-4, 0))

        for y in range(0, 4):
            for x in range(8, 12):
                previous.rows[y][x] = 10
        result = search_level(1, current, previous, 8, 4, 4, (0, 0), 8)
        self.assertEqual(result.offset, (0, -4))

    def test_distance_before_raster(self):
        current = Plane.filled(24, 12, 10)
        previous = Plane.filled(24, 12, 0)
        for x in list(range(2, 6)) + list(range(8, 12)):
            for y in range(4, 8):
                previous.rows[y][x] = 10
        result = search_level(2, current, previous, 8, 4, 4, (-2, 0), 4)
        self.assertEqual((result.winner.ox, result.winner.oy), (2, 0))
        self.assertEqual(result.offset, (0, 0))


class Projection(unittest.TestCase):

    def test_bilinear_value(self):
        source = texture(32, 32)
        field = Plane.filled(32, 32, 0)
        project(source, field, [[(5, 10), (0, 0)], [(0, 0), (0, 0)]], 32768)
        x, y = 5, 5
        expected = (3 * 2 * source.rows[y][x] + 1 * 2 * source.rows[y][x - 1]
                    + 3 * 2 * source.rows[y - 1][x] + 1 * 2 * source.rows[y - 1][x - 1] + 8) >> 4
        self.assertEqual(field.rows[y + 2][x + 1], expected)

    def test_frame_edges_and_padding(self):
        source = texture(32, 24)
        field = Plane.filled(32, 24, 0xEE)
        project(source, field, [[(0, 0), (32, 0)], [(0, -16), (0, -16)]], 32768)
        self.assertEqual(field.rows[0][16:24], [0xEE] * 8)
        self.assertEqual(field.rows[0][24:32], source.rows[0][16:24])
        self.assertEqual(field.rows[12], source.rows[16])
        self.assertEqual(field.rows[19], source.rows[23])
        for y in range(20, 24):
            self.assertEqual(field.rows[y], [0xEE] * 32, y)

    def test_later_block_wins(self):
        source = texture(32, 16)
        field = Plane.filled(32, 16, 0)
        project(source, field, [[(32, 0), (0, 0)]], 32768)
        self.assertEqual(field.rows[3][16:32], source.rows[3][16:32])
        self.assertEqual(field.rows[3][8:16], source.rows[3][0:8])


class Signatures(unittest.TestCase):

    def test_fnv1a_vectors(self):
        self.assertEqual(line_signature(b""), 0x811C9DC5)
        self.assertEqual(line_signature(b"a"), 0xE40C292C)
        self.assertEqual(line_signature(b"foobar"), 0xBF9CF968)

    def test_one_byte_changes_signature(self):
        line = bytes(pattern_plane(0x5EED0001, 64, 1).rows[0])
        reference = line_signature(line)
        for position in range(len(line)):
            for flip in (0x01, 0x80, 0xFF):
                changed = bytearray(line)
                changed[position] ^= flip
                self.assertNotEqual(line_signature(changed), reference, (position, flip))

    def test_pattern_plane(self):
        plane = pattern_plane(0x5EED0001, 40, 3)
        self.assertEqual(plane.rows[2][33], pattern_hash(0x5EED0001 ^ (2 << 16 | 33)) >> 24)
        self.assertNotEqual(plane.rows[0], pattern_plane(0x5EED0002, 40, 1).rows[0])


if __name__ == "__main__":
    unittest.main()
