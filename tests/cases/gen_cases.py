#!/usr/bin/env python3
"""Writes the frame test cases of tests/cases from the reference model."""

import argparse
import bisect
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), 'model'))
import fx_model as model  # noqa: E402

# meta.hex word order: DST_BASE_LO, DST_BASE_HI, DST_PITCH, TILES_X, TILES_Y,
# target beats per frame, flags
FLAG_WORKLOAD = 1 << 0
FLAG_CONFLICT_FREE = 1 << 1
FLAG_ZERO_PIXELS = 1 << 2
FLAG_ONE_BANK_WORDS = 1 << 3
FLAG_SMALL = 1 << 4
FLAG_CLAMPED = 1 << 5
FLAG_SOURCE_EXPECTED = 1 << 6
FLAG_SWEEP_SETS = 1 << 7

DEPTH_START = 0x01000
MEMORY_LIMIT = model.MEMORY_LINES * model.LINE_BYTES
FAR = 0xFFFF
NEAR_LIMIT = 0xF000


def round_half_up(value):
    return (Fraction(value) + Fraction(1, 2)).__floor__()


def align(value, step):
    return (value + step - 1) // step * step


# Pose in pixel units, converted to the register formats

class Pose:

    def __init__(self, x_row, y_row, w_row):
        # Each row is (per u, per v, per depth code, constant)
        self.rows = [[Fraction(value) for value in row] for row in (x_row, y_row, w_row)]

    def registers(self):
        scales = [[22, 22, 30, 10], [22, 22, 30, 10], [32, 32, 40, 22]]
        values = {}
        for row in range(3):
            for column in range(4):
                code = round_half_up(self.rows[row][column] * 2 ** scales[row][column])
                assert -(1 << 23) <= code < (1 << 23), 'M%d%d out of range' % (row, column)
                values['M%d%d' % (row, column)] = code & 0xFFFFFF
        return values

    def source_of(self, x, y, depth):
        # Solve X/W = x, Y/W = y for the sample position (u, v)
        (xu, xv, xd, xc), (yu, yv, yd, yc), (wu, wv, wd, wc) = self.rows
        a11 = xu - x * wu
        a12 = xv - x * wv
        a21 = yu - y * wu
        a22 = yv - y * wv
        b1 = x * (wd * depth + wc) - (xd * depth + xc)
        b2 = y * (wd * depth + wc) - (yd * depth + yc)
        determinant = a11 * a22 - a12 * a21
        return ((b1 * a22 - b2 * a12) / determinant, (a11 * b2 - a21 * b1) / determinant)


def moving_pose(tan_half, scale, shift_x, shift_y, centre, parallax_x=0, parallax_y=0,
                perspective_u=0, perspective_v=0, perspective_depth=0, reference_depth=0):
    # Rotation by a rational tangent of half the angle, then scale, about the
    # frame centre; the sample at integer u stands for the pixel centre u + 1/2.
    t = Fraction(tan_half)
    cosine = (1 - t * t) / (1 + t * t)
    sine = 2 * t / (1 + t * t)
    scale = Fraction(scale)
    cx, cy = (Fraction(value) for value in centre)
    xu, xv = scale * cosine, -scale * sine
    yu, yv = scale * sine, scale * cosine
    half = Fraction(1, 2)
    xc = cx + Fraction(shift_x) + Fraction(parallax_x) + xu * (half - cx) + xv * (half - cy)
    yc = cy + Fraction(shift_y) + Fraction(parallax_y) + yu * (half - cx) + yv * (half - cy)
    xd = -Fraction(parallax_x) / 65536
    yd = -Fraction(parallax_y) / 65536
    wu = Fraction(perspective_u)
    wv = Fraction(perspective_v)
    wd = Fraction(perspective_depth)
    wc = 1 - wu * cx - wv * cy - wd * reference_depth
    return Pose((xu, xv, xd, xc), (yu, yv, yd, yc), (wu, wv, wd, wc))


def following_field(pose, tiles_x, tiles_y, depth):
    # Window displacement in 1/16 pixel that centres each window on the
    # source of its tile centre at the given depth, fitted as an affine field
    def displacement(tx, ty):
        x = Fraction(32 * tx + 16)
        y = Fraction(16 * ty + 8)
        u, v = pose.source_of(x, y, depth)
        return (round_half_up(16 * (u - x + Fraction(1, 2))),
                round_half_up(16 * (v - y + Fraction(1, 2))))

    origin = displacement(0, 0)
    right = displacement(tiles_x - 1, 0)
    down = displacement(0, tiles_y - 1)
    steps_x = max(tiles_x - 1, 1)
    steps_y = max(tiles_y - 1, 1)
    return {
        'DX0': origin[0], 'DXC': round_half_up(Fraction(right[0] - origin[0], steps_x)),
        'DXR': round_half_up(Fraction(down[0] - origin[0], steps_y)),
        'DY0': origin[1], 'DYC': round_half_up(Fraction(right[1] - origin[1], steps_x)),
        'DYR': round_half_up(Fraction(down[1] - origin[1], steps_y)),
    }


# Scene

class Scene:

    def __init__(self, seed, background_depth, gradient=(0, 0), noise=0):
        self.generator = random.Random(seed)
        self.background_depth = background_depth
        self.gradient = gradient
        self.noise = noise
        self.objects = []

    def add(self, shape, bounds, depth, color, gradient=(0, 0)):
        self.objects.append((shape, bounds, depth, color, gradient))

    def depth_at(self, u, v):
        for shape, (x0, y0, x1, y1), depth, _, gradient in reversed(self.objects):
            if self.inside(shape, (x0, y0, x1, y1), u, v):
                if callable(depth):
                    return depth(u, v)
                return depth + gradient[0] * (u - x0) + gradient[1] * (v - y0)
        return self.background_depth + self.gradient[0] * u + self.gradient[1] * v

    def color_at(self, u, v):
        base = (96 + (u * 5) % 64, 112 + (v * 7) % 64, 160, 255)
        for shape, bounds, _, color, _ in reversed(self.objects):
            if color is not None and self.inside(shape, bounds, u, v):
                base = color
                break
        return base

    @staticmethod
    def inside(shape, bounds, u, v):
        x0, y0, x1, y1 = bounds
        if shape == 'rect':
            return x0 <= u < x1 and y0 <= v < y1
        cx = Fraction(x0 + x1, 2)
        cy = Fraction(y0 + y1, 2)
        rx = Fraction(x1 - x0, 2)
        ry = Fraction(y1 - y0, 2)
        return ((u + Fraction(1, 2) - cx) / rx) ** 2 + ((v + Fraction(1, 2) - cy) / ry) ** 2 < 1

    def render(self, x0, y0, x1, y1):
        depth = {}
        color = {}
        for v in range(y0, y1):
            for u in range(x0, x1):
                value = self.depth_at(u, v)
                if self.noise and value < FAR:
                    value += self.generator.randrange(-self.noise, self.noise + 1)
                depth[(u, v)] = min(max(value, 0), FAR)
                channels = [min(max(channel + self.generator.randrange(-40, 41), 0), 255)
                            for channel in self.color_at(u, v)]
                color[(u, v)] = (channels[0] | channels[1] << 8 | channels[2] << 16
                                 | channels[3] << 24)
        return depth, color


# Case assembly

class Case:

    def __init__(self, name, tiles_x, tiles_y, flags=0):
        self.name = name
        self.tiles_x = tiles_x
        self.tiles_y = tiles_y
        self.flags = flags
        self.registers = {name: 0 for name in model.CONFIG_NAMES}
        self.registers['TILES'] = tiles_x | tiles_y << 16
        self.write_segments = False
        self.write_issue = False
        self.expect_source = False
        self.model_differences = None

    def set_pose(self, pose, field):
        self.registers.update(pose.registers())
        for name, value in field.items():
            self.registers[name] = value & 0xFFFF

    def natural_clamps(self, guard_x=8, guard_y=2):
        config = self.config()
        config.x_min, config.x_max = -(1 << 13) + 4, (1 << 13) - 4
        config.y_min, config.y_max = -(1 << 13), (1 << 13) - 1
        tiles = config.tiles()
        x_min = min(tile.ox for tile in tiles) - guard_x
        x_max = max(tile.ox for tile in tiles) + guard_x
        y_min = min(tile.oy for tile in tiles) - guard_y
        y_max = max(tile.oy for tile in tiles) + guard_y
        return x_min, x_max, y_min, y_max

    def set_clamps(self, x_min, x_max, y_min, y_max):
        assert x_min % 8 == 4 and x_max % 8 == 4
        self.clamps = (x_min, x_max, y_min, y_max)
        self.registers['X_CLAMP'] = (x_min & 0x3FFF) | (x_max & 0x3FFF) << 16
        self.registers['Y_CLAMP'] = (y_min & 0x3FFF) | (y_max & 0x3FFF) << 16

    def config(self):
        return model.FrameConfig({model.REGISTERS[name]: value
                                  for name, value in self.registers.items()})

    def build_memory(self, scene, start=DEPTH_START, widen=0, memory=None, rows=None):
        x_min, x_max, y_min, y_max = self.clamps
        x0, x1 = x_min, x_max + model.WINDOW_WIDTH
        y0, y1 = y_min, y_max + model.WINDOW_HEIGHT
        depth, color = scene.render(x0, y0, x1, y1)
        if rows is None:
            rows = range(y0, y1)

        # Buffers start on a line at pixel (X_MIN, Y_MIN). Each step of widen
        # adds a line to the source pitches and 128 bytes to the target's.
        # With rows given, only those source rows are written.
        depth_pitch = align(2 * (x1 - x0), 64) + 64 * widen
        color_pitch = align(4 * (x1 - x0), 64) + 64 * widen
        color_start = align(start + (y1 - y0) * depth_pitch, 4096)
        dst_start = align(color_start + (y1 - y0) * color_pitch, 4096)
        dst_pitch = align(128 * self.tiles_x, 128) + 128 * (1 + widen)
        self.end = dst_start + 16 * self.tiles_y * dst_pitch
        assert self.end <= MEMORY_LIMIT, 'buffers above 1 MB'

        depth_base = start - 2 * x0 - y0 * depth_pitch
        color_base = color_start - 4 * x0 - y0 * color_pitch
        self.registers.update({
            'SRC_DEPTH_BASE_LO': depth_base, 'SRC_DEPTH_BASE_HI': 0,
            'SRC_COLOR_BASE_LO': color_base, 'SRC_COLOR_BASE_HI': 0,
            'DST_BASE_LO': dst_start, 'DST_BASE_HI': 0,
            'SRC_DEPTH_PITCH': depth_pitch, 'SRC_COLOR_PITCH': color_pitch,
            'DST_PITCH': dst_pitch,
        })

        if memory is None:
            memory = model.Memory()
        for v in rows:
            depth_row = b''.join(depth[(u, v)].to_bytes(2, 'little') for u in range(x0, x1))
            color_row = b''.join(color[(u, v)].to_bytes(4, 'little') for u in range(x0, x1))
            memory.write(start + (v - y0) * depth_pitch,
                         depth_row.ljust(depth_pitch, b'\0'))
            memory.write(color_start + (v - y0) * color_pitch,
                         color_row.ljust(color_pitch, b'\0'))
        self.memory = memory

    def run(self):
        config = self.config()
        check_software_rules(config)
        self.results = model.run_frame(config, self.memory)
        self.beats = model.target_beats(config, self.results)
        self.statistics = measure(self.results, config, self.memory)
        if all(count == 0 for count in self.statistics['conflicts']):
            self.flags |= FLAG_CONFLICT_FREE
        if self.statistics['zero_pixels']:
            self.flags |= FLAG_ZERO_PIXELS
        if self.statistics['one_bank_words']:
            self.flags |= FLAG_ONE_BANK_WORDS
        assert len(self.beats) == config.beats_per_frame()

        # The expected frame is the source itself, and the model is held to it
        if self.expect_source:
            self.flags |= FLAG_SOURCE_EXPECTED
            source = source_beats(config, self.memory)
            self.model_differences = differing_pixels(self.beats, source)
            self.beats = source

    def files(self):
        config = self.config()
        meta = [config.dst_base & 0xFFFFFFFF, config.dst_base >> 32, config.dst_pitch,
                config.tiles_x, config.tiles_y, config.beats_per_frame(), self.flags]
        files = {
            'regs.hex': register_file(self.registers),
            'mem.hex': self.memory.to_hex(),
            'expect.hex': model.beats_to_hex(self.beats),
            'meta.hex': ''.join('%08x\n' % word for word in meta),
        }
        if self.write_issue:
            files['issue.hex'] = ''.join('%08x\n' % cycles
                                         for cycles in self.statistics['issue_cycles'])
        if self.write_segments:
            files['segments.hex'] = ''.join(
                '%08x\n' % count for result in self.results
                for count in tile_segments(result.pixels))
        return files


def register_file(registers):
    writes = []
    for name in model.CONFIG_NAMES:
        writes += [model.REGISTERS[name], registers[name] & 0xFFFFFFFF]
    return ''.join('%08x\n' % word for word in writes + [0xFFFFFFFF])


# Target beats that repeat the source pixel at every target pixel
def source_beats(config, memory):
    beats = {}
    for y in range(model.TILE_HEIGHT * config.tiles_y):
        for x in range(model.TILE_WIDTH * config.tiles_x):
            address = config.dst_base + y * config.dst_pitch + 4 * x
            index = address // model.BEAT_BYTES
            lane = (address % model.BEAT_BYTES) // 4
            beats[index] = beats.get(index, 0) | memory.color(config, x, y) << (32 * lane)
    return beats


def differing_pixels(beats, other):
    count = 0
    for index in set(beats) | set(other):
        first = beats.get(index)
        second = other.get(index)
        if first is None or second is None:
            count += model.BEAT_BYTES // 4
            continue
        count += sum(1 for lane in range(model.BEAT_BYTES // 4)
                     if (first ^ second) >> (32 * lane) & 0xFFFFFFFF)
    return count


# Segment cycles of the gather, by the scheduler's pick rule: the lowest
# unserved lane gives v, the smallest u0 among the unserved requests on that
# v gives the block, and a group with no request takes one empty cycle

def serves(v, block, pixel):
    return pixel.seg_v == v and (8 * block <= pixel.u0 <= 8 * block + 14
                                 or (block == 3 and pixel.u0 == model.WINDOW_WIDTH - 1))


def group_segments(pixels):
    unserved = [pixel for pixel in pixels if pixel.need]
    if not unserved:
        return 1
    count = 0
    while unserved:
        v = unserved[0].seg_v
        block = min(min(pixel.u0 for pixel in unserved if pixel.seg_v == v) >> 3, 3)
        unserved = [pixel for pixel in unserved if not serves(v, block, pixel)]
        count += 1
    return count


def tile_segments(pixels):
    return [group_segments(pixels[8 * group:8 * group + 8])
            for group in range(len(pixels) // 8)]


def check_software_rules(config):
    assert config.depth_pitch % 64 == 0 and config.color_pitch % 64 == 0
    assert (config.depth_base + 8) % 16 == 0, 'depth pixel 8k+4 not on 16 bytes'
    assert (config.color_base + 16) % 32 == 0, 'color pixel 8k+4 not on 32 bytes'
    assert config.dst_base % 128 == 0 and config.dst_pitch % 128 == 0
    assert config.x_min <= config.x_max and config.y_min <= config.y_max


def measure(results, config, memory):
    statistics = {
        'conflicts': [], 'issue_cycles': [], 'dropped_w': 0, 'dropped_x': 0,
        'dropped_y': 0, 'outside': 0, 'splats': 0, 'sh': set(), 'fx': set(), 'fy': set(),
        'fu': set(), 'fv': set(), 'clamped': 0, 'filled': 0, 'zero_pixels': 0,
        'hole_groups': 0, 'hole_tiles': 0, 'equal_depth_pixels': 0, 'one_bank_words': 0,
        'far_left': 0, 'nearest_origin': None, 'last_row': 0, 'carried': 0,
        'carried_left_edge': 0, 'first_row_lanes': set(), 'extra_segments': 0,
        'carried_above': 0, 'carried_passed': 0, 'hole_tiles_between': 0,
        'row_zero_holes': 0, 'uncarried_above_rows': set(), 'carried_below_black': 0,
        'near_compares': set(), 'divide_facts': set(), 'wide_refine': [0, 0],
        'output_w': [],
    }
    for result in results:
        origin = min(abs(result.tile.ox), abs(result.tile.oy))
        if statistics['nearest_origin'] is None or origin < statistics['nearest_origin']:
            statistics['nearest_origin'] = origin
        statistics['conflicts'].append(model.conflict_estimate(result.samples))
        statistics['issue_cycles'].append(model.crossbar_issue_cycles(result.samples))
        for banks in model.word_banks(result.samples):
            if any(banks.count(bank) == model.LANES for bank in range(model.BANKS)):
                statistics['one_bank_words'] += 1

        nearest = {}
        for sample in result.samples:
            if not sample.w_ok:
                statistics['dropped_w'] += 1
            elif not sample.x_ok:
                statistics['dropped_x'] += 1
            elif not sample.y_ok:
                statistics['dropped_y'] += 1
            else:
                statistics['sh'].add(sample.sh)
                statistics['fx'].add(sample.fx)
                statistics['fy'].add(sample.fy)
                if not sample.splat:
                    statistics['outside'] += 1
                    continue
                statistics['splats'] += 1
                if result.buffer[(sample.x, sample.y)] == sample.entry:
                    statistics['divide_facts'] |= divide_facts(sample)
                    statistics['wide_refine'][sample.sh] += wide_refine(
                        sample.R0, sample.E + REFINE_OFFSET)
                    statistics['output_w'].append(sample.W)
                depths = nearest.setdefault((sample.x, sample.y), [])
                depths.append(sample.depth)
        statistics['equal_depth_pixels'] += sum(
            1 for depths in nearest.values() if depths.count(min(depths)) > 1)

        tile_holes = 0
        for pixel in result.pixels:
            if pixel.need:
                statistics['fu'].add(pixel.fu)
                statistics['fv'].add(pixel.fv)
                sx = model.signed(pixel.output >> 10, 11)
                sy = model.signed(pixel.output, 10)
                if (sx >> 4) + 1 != pixel.u1 or sx >> 4 != pixel.u0 \
                        or (sy >> 4) + 1 != pixel.v1 or sy >> 4 != pixel.v0:
                    statistics['clamped'] += 1
                if pixel.v0 == model.WINDOW_HEIGHT - 1:
                    statistics['last_row'] += 1
                # both texel rows of the segment's first row, by lane and queue slot
                if pixel.v1 == pixel.seg_v:
                    statistics['first_row_lanes'].add(
                        (pixel.x % model.LANES, 4 * (pixel.y % 2) + pixel.x // model.LANES))
            if not model.entry_valid(pixel.entry):
                tile_holes += 1
                if model.entry_valid(pixel.output):
                    statistics['filled'] += 1
                else:
                    statistics['zero_pixels'] += 1
                if model.entry_carried(pixel.output):
                    statistics['carried'] += 1
                    if pixel.x < 8 and pixel.left == pixel.output:
                        statistics['carried_left_edge'] += 1
                if (model.entry_valid(pixel.left) and pixel.x > 0
                        and pixel.left != result.pixels[pixel.y * 32 + pixel.x - 1].entry
                        and pixel.output == pixel.left):
                    statistics['far_left'] += 1
        for group in range(len(result.pixels) // 8):
            pixels = result.pixels[8 * group:8 * group + 8]
            if not any(model.entry_valid(pixel.entry) for pixel in pixels):
                statistics['hole_groups'] += 1

            # A request from a lane without a footprint costs a segment here
            if any(pixel.need for pixel in pixels) and not all(pixel.need for pixel in pixels):
                statistics['extra_segments'] += sum(
                    1 for lane in range(model.LANES) if not pixels[lane].need
                    and all(pixel.seg_v != 0 or pixel.u0 > 14 for pixel in pixels if pixel.need))
        if tile_holes == len(result.pixels):
            statistics['hole_tiles'] += 1
    carry_statistics(results, statistics, config, memory)
    return statistics


def has_splat(result):
    return any(model.entry_valid(pixel.entry) for pixel in result.pixels)


# Carried candidates across tiles. A hole at pixel (31, 0) after a tile whose
# pixel (31, 15) is valid counts only where the next tile's row 0 has black
# pixels, which a candidate wrongly taken from the store's row 15 would fill.
# A hole past tile column 0 with no left candidate counts where the pixel
# above is at depth 0: a carried candidate wrongly marked valid would win
# there whatever its depth, and write the black of the pixel 31 it came from.
# A hole in row 1 that takes a carried candidate at depth 0 under a black
# pixel counts too: a row 0 candidate wrongly marked valid would give it a
# pixel above, which wins unless it is at depth 0 as well.
def carry_statistics(results, statistics, config, memory):
    for index, result in enumerate(results):
        pixels = result.pixels
        for pixel in pixels:
            if (not model.entry_valid(pixel.entry) and model.entry_carried(pixel.above)
                    and pixel.output == pixel.above and pixel.output != pixel.left):
                statistics['carried_above'] += 1
            if result.tile.tx == 0 or model.entry_valid(pixel.entry):
                continue
            if (not model.entry_valid(pixel.left) and model.entry_valid(pixel.above)
                    and model.entry_depth(pixel.above) == 0 and pixel.rgba != 0):
                statistics['uncarried_above_rows'].add(pixel.y)
            if (pixel.y == 1 and model.entry_carried(pixel.output) and pixel.output == pixel.left
                    and model.entry_depth(pixel.left) == 0 and not model.entry_valid(pixel.above)):
                statistics['carried_below_black'] += 1

        following = None
        if index + 1 < len(results) and results[index + 1].tile.ty == result.tile.ty:
            following = results[index + 1]
        if following is None:
            continue
        for y in range(model.TILE_HEIGHT):
            last = pixels[y * model.TILE_WIDTH + model.TILE_WIDTH - 1]
            row = following.pixels[y * model.TILE_WIDTH:(y + 1) * model.TILE_WIDTH]
            if model.entry_carried(last.output) and any(p.output == last.output for p in row):
                statistics['carried_passed'] += 1
        statistics['near_compares'] |= near_compares(config, memory, result, following)

        if (index > 0 and results[index - 1].tile.ty == result.tile.ty
                and not has_splat(result) and has_splat(results[index - 1])
                and has_splat(following)):
            statistics['hole_tiles_between'] += 1

        if index > 0:
            last_of_row_zero = pixels[model.TILE_WIDTH - 1]
            before = results[index - 1].pixels[-1]
            black = [p for p in following.pixels[:model.TILE_WIDTH]
                     if not model.entry_valid(p.output)]
            if (not model.entry_valid(last_of_row_zero.output)
                    and model.entry_valid(before.output) and black):
                statistics['row_zero_holes'] += 1


# Near-equal compares for the next tile's candidate. Pixel 31 is a hole
# whose left candidate and row above agree above one bit, differ at it and
# differ the other way at the bit below. A compare that loses the first bit,
# at whatever level of a tree it is joined, is then decided by the bit below
# and keeps the wrong depth. A compare counts by the source of the left
# candidate (a lane of group 3, an earlier group or the carried candidate)
# and by the farther side, and only where the losing depth, carried with
# the same color, changes a hole at the left edge of the next tile's row.
NEAR_SOURCES = list(range(model.LANES - 1)) + ['running', 'carried']
NEAR_SIDES = ('left', 'above')


def first_difference(left_depth, above_depth):
    difference = left_depth ^ above_depth
    if not difference:
        return None
    bit = difference.bit_length() - 1
    farther = max(left_depth, above_depth)
    if bit and (not difference >> (bit - 1) & 1 or farther >> (bit - 1) & 1):
        return None
    return bit, 'left' if left_depth > above_depth else 'above'


def left_source(row, left):
    if model.entry_carried(left):
        return 'carried'
    for lane in range(model.LANES - 2, -1, -1):
        entry = row[model.TILE_WIDTH - model.LANES + lane].entry
        if model.entry_valid(entry):
            return lane if entry == left else None
    return 'running'


def near_compares(config, memory, result, following):
    found = set()
    carried = model.carried_from(result.pixels)
    for y in range(1, model.TILE_HEIGHT):
        row = result.pixels[y * model.TILE_WIDTH:(y + 1) * model.TILE_WIDTH]
        last = row[-1]
        if (model.entry_valid(last.entry) or not model.entry_valid(last.left)
                or not model.entry_valid(last.above)):
            continue
        left_depth = model.entry_depth(last.left)
        above_depth = model.entry_depth(last.above)
        difference = first_difference(left_depth, above_depth)
        source = left_source(row, last.left)
        if difference is None or source is None:
            continue

        changed = list(carried)
        changed[y] = model.carried_candidate(min(left_depth, above_depth), last.rgba)
        again = model.gather_tile(config, memory, following.tile, following.buffer, changed)
        first = y * model.TILE_WIDTH
        if any(again[index].rgba != following.pixels[index].rgba
               for index in range(first, first + model.LANES)
               if not model.entry_valid(following.pixels[index].entry)):
            found.add((source,) + difference)
    return found


# The cases

def workload():
    case = Case('workload', 4, 4, FLAG_WORKLOAD)
    pose = moving_pose(tan_half=Fraction(1, 36), scale=Fraction(97, 100),
                       shift_x=Fraction(187, 16), shift_y=Fraction(-109, 16),
                       centre=(64, 32), parallax_x=Fraction(7, 2), parallax_y=Fraction(-3, 2),
                       perspective_u=Fraction(1, 4096), perspective_v=Fraction(-1, 8192))
    case.set_pose(pose, following_field(pose, 4, 4, 0xC000))
    case.set_clamps(*case.natural_clamps())

    scene = Scene(seed=11, background_depth=0xB800, gradient=(48, 64), noise=24)
    scene.add('rect', (10, 8, 34, 30), 0x4000, (220, 40, 40, 255), gradient=(16, 0))
    scene.add('ellipse', (50, 20, 90, 52), 0x3000, (40, 200, 60, 200))
    scene.add('rect', (96, -2, 118, 60), 0x6800, (60, 80, 230, 255), gradient=(0, 40))
    scene.add('ellipse', (14, 40, 44, 66), 0x2200, (230, 210, 50, 128))
    scene.add('rect', (70, 48, 140, 58), 0x5000, (200, 60, 200, 255))
    scene.add('rect', (60, 0, 64, 30), 0x1800, (250, 250, 250, 255))
    case.build_memory(scene)
    return case


def conflict_free():
    case = Case('conflict_free', 4, 2)
    pose = moving_pose(tan_half=0, scale=1, shift_x=0, shift_y=0, centre=(0, 0))
    case.set_pose(pose, following_field(pose, 4, 2, 0x8000))
    case.set_clamps(*case.natural_clamps())
    scene = Scene(seed=12, background_depth=0x9000, gradient=(40, -30), noise=2000)
    scene.add('ellipse', (20, 4, 60, 28), 0x3000, (30, 190, 220, 255))
    case.build_memory(scene)
    return case


def holes():
    # The background moves about 2 pixels, which the field follows; a near
    # block moves 36 and leaves tile (1, 0) with no splat at all, and a
    # middle-depth block moves 12 more than the background and opens a band
    case = Case('holes', 4, 2)
    pose = moving_pose(tan_half=0, scale=1, shift_x=0, shift_y=Fraction(-3, 4),
                       centre=(0, 0), parallax_x=36, parallax_y=0)
    case.set_pose(pose, following_field(pose, 4, 2, 0xF000))
    x_min, x_max, y_min, y_max = case.natural_clamps()
    case.set_clamps(x_min, x_max - 16, y_min, y_max)

    scene = Scene(seed=13, background_depth=0xF000, gradient=(0, 0), noise=300)
    scene.add('rect', (22, -8, 74, 22), 0x0000, (250, 120, 20, 255))
    scene.add('rect', (56, 20, 84, 34), 0xAA00, (20, 140, 250, 255))
    scene.add('rect', (4, 26, 12, 30), 0xD000, (200, 200, 200, 255))
    case.build_memory(scene)
    return case


def conflicts():
    # x does not depend on u: the depth alone places a sample in x, so a word
    # of one depth puts all eight lanes on one pixel, and a far (0xFFFF)
    # block collides with equal depths; near depths give W < 1/2
    case = Case('conflicts', 2, 1)
    depth_slope = Fraction(1, 256)
    w_slope = Fraction(2 ** 23 - 1, 2 ** 40)
    w_constant = Fraction(49, 100)
    x_constant = Fraction(-193)
    pose = Pose((0, 0, depth_slope, x_constant), (0, 1, 0, Fraction(1, 2)),
                (0, 0, w_slope, w_constant))
    case.set_pose(pose, {name: 0 for name in model.FIELD_NAMES})
    case.set_clamps(*case.natural_clamps())

    def place(target_x):
        # Depth code whose sample lands at target_x
        low, high = 0, FAR
        while low < high:
            middle = (low + high) // 2
            if (x_constant + depth_slope * middle) / (w_constant + w_slope * middle) < target_x:
                low = middle + 1
            else:
                high = middle
        return low

    def ramp(u, v):
        return place(Fraction(3, 4) * u + Fraction(125, 16) + Fraction(v % 5, 7))

    def word(u, v):
        return place(Fraction(3, 4) * (u - (u - 4) % 8 + 4) + 8)

    scene = Scene(seed=14, background_depth=FAR)
    scene.add('rect', (-12, -8, 44, 32), ramp, None)
    scene.add('rect', (-12, 0, 44, 2), word, None)
    scene.add('rect', (-12, 8, 44, 10), word, None)
    scene.add('rect', (-12, 16, 44, 18), word, None)
    scene.add('rect', (2, 4, 10, 7), 0x0300, (250, 250, 0, 255))
    scene.add('rect', (60, -8, 80, 32), FAR, (255, 255, 255, 255))
    case.build_memory(scene)
    return case


def small():
    case = Case('small', 2, 1, FLAG_SMALL)
    pose = moving_pose(tan_half=Fraction(1, 60), scale=1, shift_x=Fraction(85, 16),
                       shift_y=Fraction(35, 16), centre=(32, 8), parallax_x=2,
                       perspective_u=Fraction(1, 8192))
    case.set_pose(pose, following_field(pose, 2, 1, 0xA000))
    case.set_clamps(*case.natural_clamps())
    scene = Scene(seed=15, background_depth=0xA000, gradient=(64, 0), noise=100)
    scene.add('ellipse', (20, 0, 40, 14), 0x5000, (240, 90, 30, 255))
    case.build_memory(scene)
    return case


def far():
    # Source coordinates near 2,000 in x and -1,800 in y, with a field and a
    # translation that follow them, and every row scaled by 9/16 so that W
    # lies just above 1/2. Low-order errors in W and in the depth products then
    # move the projected positions by a fair share of 1/16 pixel. M12 and M22
    # are at their largest magnitude, so every bit of the depth operand
    # reaches the kept columns of the Y and W products. The x parallax makes
    # M02 -28671, whose ten low bits are set, so the low coefficient bits
    # reach the kept columns of the X product as well.
    case = Case('far', 16, 1)
    background = 0x8000
    weight = Fraction(9, 16)
    centre = (16 * 16 + 1960, 8 - 2240)
    pose = moving_pose(tan_half=Fraction(1, 90), scale=Fraction(101, 100), shift_x=-1960,
                       shift_y=2240, centre=centre, parallax_x=Fraction(28671, 9216),
                       parallax_y=-Fraction(2 ** 23 - 1, 2 ** 14) / weight,
                       perspective_u=Fraction(1, 61000), perspective_v=Fraction(-1, 45000),
                       perspective_depth=-Fraction(2 ** 23 - 1, 2 ** 40) / weight,
                       reference_depth=background)
    pose = Pose(*[[weight * value for value in row] for row in pose.rows])
    case.set_pose(pose, following_field(pose, 16, 1, background))
    assert case.registers['M02'] == -28671 & 0xFFFFFF
    case.set_clamps(*case.natural_clamps())

    # Objects placed from the first window, since the depth parallax moves
    # the rows read by about 450 pixels
    first = case.config().tiles()[0]
    x0, y0 = first.ox + 4, first.oy + 4
    scene = Scene(seed=16, background_depth=background, noise=24)
    scene.add('ellipse', (x0 + 30, y0 - 2, x0 + 90, y0 + 14), background - 250,
              (230, 60, 40, 255))
    scene.add('rect', (x0 + 150, y0 + 3, x0 + 200, y0 + 11), background - 500,
              (40, 220, 90, 255))
    scene.add('rect', (x0 + 260, y0 - 8, x0 + 280, y0 + 30), background + 250,
              (60, 60, 240, 255))
    scene.add('ellipse', (x0 + 340, y0 + 1, x0 + 420, y0 + 17), background - 120,
              (240, 220, 40, 200))
    case.build_memory(scene)
    return case


def edges():
    # Every clamp bound binds: X_MIN moves the windows of tile column 0 right
    # by 8 pixels, Y_MIN moves those of tile row 0 down by 3 rows and Y_MAX
    # moves those of tile row 1 up by 5, so that row reads the last window
    # row. M22 is -2^23, whose magnitude the lanes take as 2^23 - 1.
    case = Case('edges', 2, 2, FLAG_CLAMPED)
    pose = moving_pose(tan_half=Fraction(1, 50), scale=1, shift_x=Fraction(45, 16),
                       shift_y=Fraction(-27, 16), centre=(32, 16), parallax_x=1,
                       perspective_depth=-Fraction(1, 2 ** 17), reference_depth=0x8000)
    case.set_pose(pose, following_field(pose, 2, 2, 0x8000))
    x_min, x_max, y_min, y_max = case.natural_clamps(guard_x=0, guard_y=0)
    natural = case.config()
    natural.x_min, natural.x_max, natural.y_min, natural.y_max = x_min, x_max, y_min, y_max
    tiles = natural.tiles()
    left = max(tile.ox for tile in tiles if tile.tx == 0) + 8
    top = max(tile.oy for tile in tiles if tile.ty == 0) + 3
    bottom = min(tile.oy for tile in tiles if tile.ty == 1) - 5
    case.set_clamps(left, x_max + 8, top, bottom)
    assert all(tile.ox < left for tile in tiles if tile.tx == 0)
    assert all(tile.oy < top for tile in tiles if tile.ty == 0)
    assert all(tile.oy > bottom for tile in tiles if tile.ty == 1)
    assert case.registers['M22'] == 0x800000

    scene = Scene(seed=17, background_depth=0x8000, gradient=(16, -24), noise=200)
    scene.add('ellipse', (18, 6, 46, 30), 0x7000, (220, 70, 120, 255))
    scene.add('rect', (40, 22, 60, 40), 0x9000, (50, 170, 240, 255))
    case.build_memory(scene)
    return case


def left_edge():
    # The scene moves about 7.3 pixels right and 4.4 rows down while the
    # windows stay put, so no sample reaches columns 0 to 2 of any tile. These
    # holes take the carried candidate of the tile to their left, or the pixel
    # above, and stay black in tile column 0. Row 0 of every tile is splatted
    # from window row 0 with fy = 15, so its filter points lie above the first
    # texel centre and both texel rows are row 0. The windows of tile row 1
    # stand a row lower, so there row 1 takes window row 0 and row 0 is black,
    # and each lane's footprint queue holds such groups in all of its slots.
    # Stripes 4 pixels wide at a nearer depth move a row further down over
    # tile (0, 0), so most of its groups need two segments and its gather is
    # slower than the write path.
    case = Case('left_edge', 4, 2)
    pose = moving_pose(tan_half=0, scale=1, shift_x=Fraction(105, 16),
                       shift_y=Fraction(55, 16), centre=(0, 0), parallax_x=3, parallax_y=4)
    field = {name: 0 for name in model.FIELD_NAMES}
    field['DYR'] = 16
    case.set_pose(pose, field)
    case.set_clamps(*case.natural_clamps())
    case.write_segments = True

    scene = Scene(seed=18, background_depth=0xC000, gradient=(0, 48), noise=400)
    scene.add('rect', (50, -2, 66, 10), 0x3000, (240, 60, 40, 255))
    scene.add('ellipse', (80, 18, 102, 30), 0x5000, (40, 200, 90, 255))
    scene.add('rect', (22, 14, 30, 26), 0xE800, (230, 230, 60, 255))
    for x0 in range(-4, 32, 8):
        scene.add('rect', (x0, -8, x0 + 4, 16), 0x8000, None)
    case.build_memory(scene)
    return case


def black_rows():
    # The background at depth 0x1000 stays in place, depth 0 moves 3 pixels
    # right and the far depth 45 pixels left, out of every window, so far
    # areas of the source are black in the target. Tile (0, 0) is far all
    # over and carries nothing into tile (1, 0), whose row 0 has depth 0 at
    # pixels 0 to 2 and whose rows 1 to 15 have holes there. These holes have
    # no left candidate and take the pixel above, at depth 0, which a carried
    # candidate wrongly marked valid would beat whatever its depth, writing
    # black. In tile row 1, row 0 of tile (0, 1) is far and its row 1 ends in
    # depth 0 at pixel 31, so row 0 of tile (1, 1) carries nothing and row 1
    # carries depth 0. Pixels 0 to 2 of both rows are holes: row 1 takes the
    # carried candidate under a black row 0, where a candidate of row 0
    # wrongly marked valid would give row 1 a farther pixel above.
    case = Case('black_rows', 2, 2)
    pose = moving_pose(tan_half=0, scale=1, shift_x=-45, shift_y=0, centre=(0, 0),
                       parallax_x=48)
    case.set_pose(pose, {name: 0 for name in model.FIELD_NAMES})
    case.set_clamps(*case.natural_clamps())

    scene = Scene(seed=20, background_depth=0x1000)
    scene.add('rect', (-8, -8, 32, 17), FAR, None)
    scene.add('rect', (32, 1, 35, 18), FAR, None)
    scene.add('rect', (29, 0, 32, 1), 0x0000, (240, 220, 40, 255))
    scene.add('rect', (28, 17, 29, 18), 0x0000, (40, 220, 240, 255))
    case.build_memory(scene)
    return case


def arbitration():
    # x comes from the depth alone, so each lane's sample can be sent to any
    # bank. In each word of the tile's 16 rows, lanes 0 and 1 go to one bank,
    # and lane 7 goes to the bank below it except in every eighth word, where
    # it joins them. The contended bank steps by one from tile to tile, and the
    # windows stand 40 pixels apart, so the depth image gives each tile its
    # own. The contended bank always has a request waiting, so with a fixed
    # order lane 7 would wait until lanes 0 and 1 ran empty, with its other
    # requests queued behind it and the issue held.
    case = Case('arbitration', 10, 1)
    slope = Fraction(1, 160)
    pose = Pose((0, 0, slope, 0), (0, 1, 0, Fraction(1, 2)), (0, 0, 0, 1))
    case.set_pose(pose, {'DX0': 0, 'DXC': 128, 'DXR': 0, 'DY0': 0, 'DYC': 0, 'DYR': 0})
    case.set_clamps(*case.natural_clamps())
    case.write_issue = True

    def depth(u, v):
        tile = (u + 4) // 40
        word, lane = divmod(u + 4 - 40 * tile, 8)
        row = v + 4
        active = (row - 4) * 5 + word
        bank = tile % model.BANKS
        if not 4 <= row < 20:
            x = 16
        elif lane < 2:
            x = 8 * ((active + lane) % 4) + bank
        elif lane == 7:
            x = 8 * (active % 4) + (bank if active % 8 == 0 else (bank + 7) % model.BANKS)
        else:
            x = 40
        return min(int((32 * tile + x + Fraction(1, 2)) / slope), FAR)

    scene = Scene(seed=19, background_depth=0)
    scene.add('rect', (-100, -100, 500, 100), depth, (90, 160, 220, 255))
    case.build_memory(scene)
    return case


def near_pair(generator, bit):
    # Depths equal above the bit, where the farther one has the bit set and
    # the bit below clear, and the nearer one the other way round
    while True:
        top = generator.getrandbits(15 - bit) << (bit + 1)
        if bit == 0:
            low = (0, 0)
        elif generator.randrange(3) == 0:
            low = (0, (1 << bit) - 1)
        else:
            half = 1 << (bit - 1)
            low = (generator.randrange(half), half + generator.randrange(half))
        far = top | 1 << bit | low[0]
        if far < NEAR_LIMIT:
            return top | low[1], far


def near_depths():
    # Every sample lands on its own pixel. W falls below 1/2 from a depth of
    # 0xF740 on, so a source depth of 0xFFFF leaves a hole and any depth
    # below NEAR_LIMIT a splat of that depth, while W moves by about 0.01%
    # over that range, which moves a sample by at most 1/16 pixel.
    #
    # Even rows have splats at pixels 0 and 31 and at most others, and odd
    # rows have holes at pixels 0 and 31. Pixel 31 of an odd row takes its
    # left candidate from a lane of group 3 or an earlier group in tile
    # columns 2 to 9, and in tile column 1, whose odd rows are all holes,
    # the candidate carried from tile column 0. The pixel above holds the
    # other depth of a near pair, and the next tile's pixel 0 lies under a
    # pixel above the nearer depth and at most the farther one, so it shows
    # which depth was carried.
    case = Case('near_depths', 11, 4)
    weight = Fraction(2 ** 21 + 248, 2 ** 22)
    pose = Pose((weight, 0, 0, weight / 2), (0, weight, 0, weight / 2),
                (0, 0, -Fraction(1, 2 ** 30), weight))
    case.set_pose(pose, {name: 0 for name in model.FIELD_NAMES})
    case.set_clamps(*case.natural_clamps())

    # Tests by tile and odd row
    generator = random.Random(21)
    tests = [(source, bit, side) for source in NEAR_SOURCES for bit in range(16)
             for side in NEAR_SIDES]
    carried = [test for test in tests if test[0] == 'carried']
    others = [test for test in tests if test[0] != 'carried']
    generator.shuffle(carried)
    generator.shuffle(others)
    odd_rows = range(1, model.TILE_HEIGHT, 2)
    plan = {}
    for ty in range(case.tiles_y):
        for tx in range(1, case.tiles_x - 1):
            pool = carried if tx == 1 else others
            for y in odd_rows:
                source, bit, side = pool.pop()
                near, far = near_pair(generator, bit)
                left, above = (far, near) if side == 'left' else (near, far)
                plan[(tx, ty, y)] = (source, left, above, near, far)
    assert not carried and not others

    def some_depth():
        return generator.randrange(NEAR_LIMIT)

    depth = {}
    for ty in range(case.tiles_y):
        for tx in range(case.tiles_x):
            for y in range(model.TILE_HEIGHT):
                row = [some_depth() for _ in range(model.TILE_WIDTH)]
                before = plan.get((tx - 1, ty, y + 1))
                below = plan.get((tx, ty, y + 1))
                here = plan.get((tx, ty, y))
                supplied = plan.get((tx + 1, ty, y)) if tx == 0 else None
                if y % 2 == 0:
                    if before:
                        row[0] = generator.randint(before[3] + 1, before[4])
                    if below:
                        row[-1] = below[2]
                    for x in range(1, model.TILE_WIDTH - 1):
                        if generator.randrange(8) == 0:
                            row[x] = FAR
                    put_row(depth, tx, ty, y, row)
                    continue

                # Odd rows
                row[0] = FAR
                last = model.TILE_WIDTH - 1
                if supplied:
                    row[-1] = supplied[1]
                elif here and here[0] == 'carried':
                    row = [FAR] * model.TILE_WIDTH
                    last = 0
                elif here:
                    if here[0] == 'running':
                        last = generator.randint(1, 3 * model.LANES - 1)
                    else:
                        last = 3 * model.LANES + here[0]
                    row[last] = here[1]
                    row[last + 1:] = [FAR] * (model.TILE_WIDTH - 1 - last)
                for x in range(1, last):
                    if generator.randrange(4) == 0:
                        row[x] = FAR
                put_row(depth, tx, ty, y, row)

    scene = Scene(seed=22, background_depth=FAR)
    width = model.TILE_WIDTH * case.tiles_x
    height = model.TILE_HEIGHT * case.tiles_y
    scene.add('rect', (0, 0, width, height), lambda u, v: depth[(u, v)], None)
    case.build_memory(scene)
    return case


def put_row(depth, tx, ty, y, row):
    for x, value in enumerate(row):
        depth[(model.TILE_WIDTH * tx + x, model.TILE_HEIGHT * ty + y)] = value


class DistinctScene:
    # Depths well inside the valid range and a color of its own for every
    # source pixel, so that any blend of two texels shows

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def render(self, x0, y0, x1, y1):
        places = [(u, v) for v in range(y0, y1) for u in range(x0, x1)]
        colors = self.generator.sample(range(1 << 32), len(places))
        depth = {place: 0x2000 + self.generator.randrange(0xC000) for place in places}
        return depth, dict(zip(places, colors))


IDENTITY_POSE = {'M00': 1 << 22, 'M11': 1 << 22, 'M23': 1 << 22, 'M03': 1 << 9, 'M13': 1 << 9}


def identity_wide():
    # The identity pose, with the half pixel in the constant column, lands
    # every sample on its own pixel at fx = fy = 8, where the filter reads the
    # texel at its centre. So the target must repeat the source pixel for
    # pixel, and across 40 tiles the low-order errors of the division have
    # room to move x16 off the centre. The expected frame is the source, not
    # the model's output.
    case = Case('identity_wide', 40, 1)
    pose = Pose((1, 0, 0, Fraction(1, 2)), (0, 1, 0, Fraction(1, 2)), (0, 0, 0, 1))
    case.set_pose(pose, {name: 0 for name in model.FIELD_NAMES})
    assert all(case.registers[name] == IDENTITY_POSE.get(name, 0) for name in model.POSE_NAMES)
    case.set_clamps(*case.natural_clamps())
    case.expect_source = True
    case.build_memory(DistinctScene(seed=25))
    return case


# Division over the whole range of W. The lane refines R0 with E - 2^23 +
# 2^12, 13 bits, and sums R0 times it in 15 bits. That sum reaches 2^14 only
# where R0 is near 2 (w just above 1/2) and E lies above 2^23.
REFINE_OFFSET = (1 << 12) - (1 << 23)
WIDE_REFINE = 1 << 14
SEGMENTS = 32
STEPS = 256
SIDES = ('above', 'below')
DIVIDE_FACTS = ({(sh, index, side) for sh in (0, 1) for index in range(SEGMENTS)
                 for side in SIDES}
                | {(sh, end) for sh in (0, 1) for end in ('first step', 'last step')})
WIDE_LIMIT = 160
WIDE_REQUIRED = (96, 32)


def reciprocal_terms(big_w):
    # sh, seed segment, R0 and E - 2^23 + 2^12 of one W
    sh = 1 if big_w >= 1 << 24 else 0
    wn = big_w >> sh
    index = (wn >> 18) & 31
    r0 = model.SEED_BASE[index] - model.product('seed_step', model.SEED_SLOPE[index],
                                                (wn >> 10) & 255)
    error = ((1 << 24) - model.product('refine_t', wn, r0)) % (1 << 24)
    return sh, index, r0, error + REFINE_OFFSET


def wide_refine(r0, offset):
    return ((r0 * offset) >> 12) + 3 >= WIDE_REFINE


def divide_facts(sample):
    offset = sample.E + REFINE_OFFSET
    step = (sample.Wn >> 10) & (STEPS - 1)
    facts = set()
    if offset != 1 << 12:
        facts.add((sample.sh, sample.seed_index, SIDES[offset < 1 << 12]))
    if sample.seed_index == 0 and step == 0:
        facts.add((sample.sh, 'first step'))
    if sample.seed_index == SEGMENTS - 1 and step == STEPS - 1:
        facts.add((sample.sh, 'last step'))
    return facts


def step_intervals(sh, index, step, keep=None):
    # Runs of W in one seed step whose terms pass keep
    first = 1 << 23 | index << 18 | step << 10
    intervals = []
    for wn in range(first, first + 1024):
        if keep is not None and not keep(*reciprocal_terms(wn << sh)[2:]):
            continue
        if intervals and intervals[-1][1] == wn << sh:
            intervals[-1][1] = (wn + 1) << sh
        else:
            intervals.append([wn << sh, (wn + 1) << sh])
    return intervals


class DivideScene:
    # Depths by source pixel, the far depth elsewhere, and a color of its own
    # for every pixel

    def __init__(self, seed, depth):
        self.generator = random.Random(seed)
        self.depth = depth

    def render(self, x0, y0, x1, y1):
        places = [(u, v) for v in range(y0, y1) for u in range(x0, x1)]
        return ({place: self.depth.get(place, FAR) for place in places},
                {place: self.generator.getrandbits(32) for place in places})


def divide_range():
    # The depth adds up to 1/2 to W in every window, and m20 and m21 take
    # almost 1/512 from it a pixel, so windows that the field sets 197 rows
    # apart from one tile column to the next and 312 from one tile row to the
    # next cover W from 1/2 to 2 between them. X and Y are 32 W and 16 W plus terms in u and
    # v alone, so a sample lands at (32, 16) + (Nx, Ny) / W and stays on the
    # side of the frame centre that its own tile covers, whatever its depth.
    # W is lowest in tile (1, 1), where the positions are largest and a change
    # in R1 moves them most.
    #
    # Each sample needed takes the depth that puts its W in a chosen set and
    # lands on a pixel of its own. Every other sample is at the far depth and
    # loses wherever it meets one.
    #
    # The depth product of W grows by almost exactly 128 a depth code, so a
    # sample reaches a short run of W only if its screen term lies right
    # modulo 128. m20 and m21 step that term by about 37 and 91 modulo 128.
    case = Case('divide_range', 2, 2)
    w_u = -Fraction(255 * 2 ** 15 + 37 * 256 + 77, 1 << 32)
    w_v = -Fraction(255 * 2 ** 15 + 91 * 256 + 13, 1 << 32)
    w_d = Fraction((1 << 23) - 1, 1 << 40)
    centre = (16, 8)
    w_c = Fraction(147, 100) - w_u * centre[0] - w_v * centre[1]

    def row(scale, per_u, per_v, offset):
        return (scale * w_u + per_u, scale * w_v + per_v, scale * w_d,
                scale * w_c + offset - per_u * centre[0] - per_v * centre[1])

    pose = Pose(row(32, Fraction(2, 3), Fraction(3, 40), -44),
                row(16, -Fraction(1, 3), Fraction(1, 32), -Fraction(37, 8)),
                (w_u, w_v, w_d, w_c))
    case.set_pose(pose, {'DX0': 0, 'DXC': 0, 'DXR': 0, 'DY0': 0, 'DYC': 197 * 16,
                         'DYR': 296 * 16})
    case.set_clamps(*case.natural_clamps())
    config = case.config()
    tiles = config.tiles()
    m02, m12, m22 = config.pose[2], config.pose[6], config.pose[10]
    w_products = [model.depth_product('depth_w', m22, depth) for depth in range(FAR + 1)]
    x_products = [model.depth_product('depth_xy', m02, depth) for depth in range(FAR + 1)]
    y_products = [model.depth_product('depth_xy', m12, depth) for depth in range(FAR + 1)]

    # Screen terms of every sample, in a fixed random order
    samples = []
    for tile in tiles:
        for r in range(model.WINDOW_HEIGHT):
            for c in range(model.WINDOW_WIDTH):
                terms = model.transform_sample(config.pose, tile, r, c, 0)
                samples.append((tile, r, c, terms.SX >> 10, terms.SY >> 10, terms.SW >> 8))
    generator = random.Random(28)
    generator.shuffle(samples)

    depth = {}
    taken = set()

    def place(intervals, wanted):
        # The first free sample that reaches a run of W on a free pixel of its
        # tile. A sample tries at most four runs, spread over those it reaches.
        lows = [low for low, _ in intervals]
        highs = [high for _, high in intervals]
        for tile, r, c, sx, sy, sw in samples:
            if (tile.ox + c, tile.oy + r) in depth:
                continue
            reached = intervals[bisect.bisect_right(highs, sw + w_products[0]):
                                bisect.bisect_left(lows, sw + w_products[FAR - 1])]
            for position in range(min(4, len(reached))):
                low, high = reached[position * len(reached) // min(4, len(reached))]
                first = bisect.bisect_left(w_products, low - sw)
                last = min(bisect.bisect_left(w_products, high - sw), FAR)
                if first >= last:
                    continue

                # A float estimate of the landing first, the model for a free pixel
                code = (first + last) // 2
                scale = 4096 / (sw + w_products[code])
                x = int((sx + x_products[code]) * scale) - model.TILE_WIDTH * tile.tx
                y = int((sy + y_products[code]) * scale) - model.TILE_HEIGHT * tile.ty
                if not (0 <= x < model.TILE_WIDTH and 0 <= y < model.TILE_HEIGHT) \
                        or (tile.index, x, y) in taken:
                    continue
                sample = model.transform_sample(config.pose, tile, r, c, code)
                if not sample.splat or (tile.index, sample.x, sample.y) in taken \
                        or not wanted(sample):
                    continue
                depth[(sample.u, sample.v)] = code
                taken.add((tile.index, sample.x, sample.y))
                return True
        return False

    def first_runs(sh, index, keep, steps):
        for step in steps:
            intervals = step_intervals(sh, index, step, keep)
            if intervals:
                return intervals
        return []

    # The ends of the range and both sides of 2^23 in every segment, then as
    # many sums that reach bit 14 as find a pixel. E lies above 2^23 at the
    # start of a segment and in some steps near its end.
    def has(fact):
        return lambda sample: fact in divide_facts(sample)

    above = lambda r0, offset: offset > 1 << 12
    below = lambda r0, offset: offset < 1 << 12
    for sh in (0, 1):
        for end, index, step in (('first step', 0, 0), ('last step', SEGMENTS - 1, STEPS - 1)):
            require(place(step_intervals(sh, index, step), has((sh, end))),
                    'no pixel for the %s of W with sh = %d' % (end, sh))
        for index in range(SEGMENTS):
            for side, keep, steps in (('above', above, [0] + list(range(STEPS - 1, 0, -1))),
                                      ('below', below, range(STEPS // 2, STEPS))):
                runs = first_runs(sh, index, keep, steps)
                require(place(runs, has((sh, index, side))),
                        'no pixel for segment %d with sh = %d and E %s 2^23' % (index, sh, side))
    def wide(sample):
        return wide_refine(sample.R0, sample.E + REFINE_OFFSET)

    for sh in (0, 1):
        runs = [run for index in range(5) for step in range(16)
                for run in step_intervals(sh, index, step, wide_refine)]
        placed = 0
        while placed < WIDE_LIMIT and place(runs, wide):
            placed += 1

    rows = sorted({tile.oy + r for tile in tiles for r in range(model.WINDOW_HEIGHT)})
    case.build_memory(DivideScene(29, depth), rows=rows)
    return case


SOURCE_DEPTH = ['SRC_DEPTH_BASE_LO', 'SRC_DEPTH_BASE_HI', 'SRC_DEPTH_PITCH']
SOURCE_COLOR = ['SRC_COLOR_BASE_LO', 'SRC_COLOR_BASE_HI', 'SRC_COLOR_PITCH']
LATCHED = model.POSE_NAMES + model.FIELD_NAMES
MIX_LIMIT = 128


def frame_beats(registers, memory):
    config = model.FrameConfig({model.REGISTERS[name]: value
                                for name, value in registers.items()})
    check_software_rules(config)
    return model.target_beats(config, model.run_frame(config, memory))


def mixed(registers, other, names):
    result = dict(registers)
    result.update({name: other[name] for name in names})
    return result


class SweepCase(Case):
    # Set A in regs.hex and set B in regs_b.hex, each a single tile with
    # buffers, pitches, target, pose and field of its own, and set C in
    # regs_c.hex, which is set B with a third target. A frame start alone
    # keeps the pose and field latched from set A, so the frame expected at
    # C's target is B's source seen through A's pose and field.

    def __init__(self, name):
        super().__init__(name, 1, 1, FLAG_SWEEP_SETS)
        self.second = None
        self.third = None
        self.frames = {}
        self.mixes = []

    def run(self):
        super().run()
        first = self.registers
        latched = {name: first[name] for name in LATCHED}
        allowed = {
            'A': first,
            'B': self.second,
            'C': dict(self.third, **latched),
        }
        self.frames = {'A': self.beats}
        self.frames['B'] = frame_beats(allowed['B'], self.memory)
        self.frames['C'] = frame_beats(allowed['C'], self.memory)
        beats = {}
        for frame in self.frames.values():
            assert not set(frame) & set(beats), 'targets overlap'
            beats.update(frame)
        self.beats = beats

        # A frame that takes part of the other set must differ from the one
        # allowed at its target. At C's target the other pose and field are
        # B's committed ones and the other buffers A's.
        others = {'A': (self.second, self.second), 'B': (first, first),
                  'C': (self.second, first)}
        for target, (other_pose, other_buffers) in others.items():
            for label, names, other in (('pose', model.POSE_NAMES, other_pose),
                                        ('field', model.FIELD_NAMES, other_pose),
                                        ('pose and field', LATCHED, other_pose),
                                        ('depth buffer', SOURCE_DEPTH, other_buffers),
                                        ('color buffer', SOURCE_COLOR, other_buffers)):
                count = differing_pixels(
                    frame_beats(mixed(allowed[target], other, names), self.memory),
                    self.frames[target])
                self.mixes.append((target, label, count))
                require(count >= MIX_LIMIT, 'frame %s with the %s of the other set differs '
                        'in only %d pixels' % (target, label, count))

    def files(self):
        files = super().files()
        files['regs_b.hex'] = register_file(self.second)
        files['regs_c.hex'] = register_file(self.third)
        return files


def strobe_sweep():
    # Two ordinary poses whose fields put the windows 16 pixels and 5 rows
    # apart, within one pair of clamps, over two scenes of their own
    case = SweepCase('strobe_sweep')
    second = Case('strobe_sweep', 1, 1)
    first_pose = moving_pose(tan_half=Fraction(1, 40), scale=1, shift_x=Fraction(83, 16),
                             shift_y=Fraction(37, 16), centre=(16, 8), parallax_x=2,
                             parallax_y=-1, perspective_u=Fraction(1, 8192))
    second_pose = moving_pose(tan_half=-Fraction(1, 28), scale=Fraction(103, 100),
                              shift_x=-Fraction(101, 16), shift_y=-Fraction(53, 16),
                              centre=(16, 8), parallax_x=-3, parallax_y=2,
                              perspective_v=-Fraction(1, 6000))
    first_field = following_field(first_pose, 1, 1, 0xA000)
    second_field = following_field(second_pose, 1, 1, 0x9000)

    # Only DX0 and DY0 reach a single tile, but the whole field differs
    first_field.update(DXC=24, DXR=-40, DYC=-8, DYR=16)
    second_field.update(DXC=-56, DXR=72, DYC=20, DYR=-12)
    case.set_pose(first_pose, first_field)
    second.set_pose(second_pose, second_field)
    bounds = [case.natural_clamps(), second.natural_clamps()]
    clamps = (min(b[0] for b in bounds), max(b[1] for b in bounds),
              min(b[2] for b in bounds), max(b[3] for b in bounds))
    case.set_clamps(*clamps)
    second.set_clamps(*clamps)
    windows = [case.config().tiles()[0], second.config().tiles()[0]]
    assert windows[0].ox != windows[1].ox and windows[0].oy != windows[1].oy

    first_scene = Scene(seed=26, background_depth=0xA000, gradient=(40, -30), noise=200)
    first_scene.add('ellipse', (6, 2, 26, 14), 0x5000, (230, 80, 40, 255))
    first_scene.add('rect', (-10, 10, 4, 24), 0x7000, (40, 90, 220, 255))
    second_scene = Scene(seed=27, background_depth=0x9000, gradient=(-24, 48), noise=200)
    second_scene.add('rect', (12, -6, 30, 6), 0x4000, (60, 220, 90, 255))
    second_scene.add('ellipse', (-14, 4, 8, 18), 0x6000, (240, 220, 60, 200))
    case.build_memory(first_scene)
    second.build_memory(second_scene, start=align(case.end, 4096), widen=1,
                        memory=case.memory)
    case.second = second.registers
    case.third = dict(second.registers, DST_BASE_LO=align(second.end, 4096))
    assert case.third['DST_BASE_LO'] + 16 * case.third['DST_PITCH'] <= MEMORY_LIMIT
    return case


CASES = [workload, conflict_free, holes, conflicts, small, far, edges, left_edge, arbitration,
         black_rows, near_depths, identity_wide, strobe_sweep, divide_range]


def require(condition, message):
    if not condition:
        raise SystemExit('coverage: ' + message)


def check_coverage(cases):
    by_name = {case.name: case.statistics for case in cases}
    every = range(16)
    require(set(every) <= set().union(*(s['fx'] for s in by_name.values())), 'fx values')
    require(set(every) <= set().union(*(s['fy'] for s in by_name.values())), 'fy values')
    require(set(every) <= set().union(*(s['fu'] for s in by_name.values())), 'fu values')
    require(set(every) <= set().union(*(s['fv'] for s in by_name.values())), 'fv values')
    require(any(s['dropped_w'] for s in by_name.values()), 'W out of range')
    require(any(s['dropped_x'] for s in by_name.values()), 'X out of range')
    require(any(s['clamped'] for s in by_name.values()), 'footprint clamping')
    require({0, 1} <= set().union(*(s['sh'] for s in by_name.values())), 'both sh')
    require(by_name['conflict_free']['conflicts'] == [0] * 8, 'conflict_free has conflicts')
    require(by_name['holes']['hole_tiles'] >= 1, 'no all-hole tile')
    require(by_name['holes']['hole_groups'] > 16, 'few all-hole groups')
    require(by_name['holes']['far_left'] > 0, 'no fill from a distant left entry')
    require(by_name['conflicts']['one_bank_words'] > 20, 'few one-bank words')
    require(by_name['conflicts']['equal_depth_pixels'] > 0, 'no equal-depth collision')
    require(by_name['far']['nearest_origin'] >= 1500, 'far windows within 1,500 pixels of 0')
    require(by_name['edges']['last_row'] > 0, 'no footprint in the last window row')
    require(by_name['left_edge']['carried_left_edge'] >= 64, 'few left-edge holes take a carry')
    require(by_name['left_edge']['carried'] > by_name['left_edge']['carried_left_edge'],
            'no carried output taken from above')
    require(by_name['left_edge']['zero_pixels'] > 0, 'no black hole in tile column 0')
    require(by_name['left_edge']['carried_above'] >= 16, 'few carried outputs taken from above')
    require(by_name['holes']['carried_passed'] >= 8,
            'few carried pixels 31 passed on to the next tile')
    require(by_name['holes']['hole_tiles_between'] >= 1,
            'no all-hole tile between two splatted tiles')
    require(by_name['left_edge']['row_zero_holes'] >= 1,
            'no hole at pixel (31, 0) after a valid pixel (31, 15)')
    require(by_name['black_rows']['uncarried_above_rows'] == set(range(1, model.TILE_HEIGHT)),
            'rows 1 to 15 not each with a hole without a carried candidate under depth 0')
    require(by_name['black_rows']['carried_below_black'] >= 3,
            'few holes in row 1 take a carried candidate at depth 0 under a black pixel')
    require(len(by_name['left_edge']['first_row_lanes']) >= 56,
            'few lanes and queue slots with a footprint on the first window row only')
    require(by_name['left_edge']['extra_segments'] >= 16 * model.LANES,
            'few groups where a stray request would cost a segment')
    require(min(by_name['arbitration']['issue_cycles']) > 150,
            'arbitration tiles not paced by the splat')
    missing = sorted(set((source, bit, side) for source in NEAR_SOURCES for bit in range(16)
                         for side in NEAR_SIDES) - by_name['near_depths']['near_compares'],
                     key=str)
    require(not missing, '%d near-equal compares for the next tile not shown, first %s'
            % (len(missing), missing[:1]))
    divide = by_name['divide_range']
    missing = sorted(DIVIDE_FACTS - divide['divide_facts'], key=str)
    require(not missing, '%d facts of the divide not shown by a splat in the output, first %s'
            % (len(missing), missing[:1]))
    for sh, least in enumerate(WIDE_REQUIRED):
        require(divide['wide_refine'][sh] >= least,
                '%d splats in the output with sh = %d whose refinement sum reaches 2^14, '
                'at least %d needed' % (divide['wide_refine'][sh], sh, least))
    average = sum(by_name['workload']['conflicts']) / 16
    require(20 <= average <= 45, 'workload conflicts %.1f per tile' % average)


def report(case):
    statistics = case.statistics
    print('%s: %dx%d tiles, %d beats, flags %x' % (
        case.name, case.tiles_x, case.tiles_y, len(case.beats), case.flags))
    print('  conflict estimate per tile: %s' % ' '.join(map(str, statistics['conflicts'])))
    print('  issue cycles per tile:      %s' % ' '.join(map(str, statistics['issue_cycles'])))
    print('  splats %d, outside %d, dropped W %d X %d Y %d, sh %s' % (
        statistics['splats'], statistics['outside'], statistics['dropped_w'],
        statistics['dropped_x'], statistics['dropped_y'], sorted(statistics['sh'])))
    print('  filled %d (far left %d), zero %d, hole groups %d, hole tiles %d, '
          'clamped footprints %d' % (
              statistics['filled'], statistics['far_left'], statistics['zero_pixels'],
              statistics['hole_groups'], statistics['hole_tiles'], statistics['clamped']))
    print('  carried %d (at a left edge %d), extra segments a stray request would cost %d' % (
        statistics['carried'], statistics['carried_left_edge'], statistics['extra_segments']))
    print('  carried from above %d, passed on from pixel 31 %d, all-hole tiles between %d, '
          'row 0 holes after a valid row 15 %d' % (
              statistics['carried_above'], statistics['carried_passed'],
              statistics['hole_tiles_between'], statistics['row_zero_holes']))
    print('  rows with holes without a carried candidate under a pixel at depth 0 %d, '
          'holes taking one at depth 0 under a black pixel %d' % (
              len(statistics['uncarried_above_rows']), statistics['carried_below_black']))
    print('  near-equal compares for the next tile shown at its left edge %d' % (
        len(statistics['near_compares'])))
    if statistics['output_w']:
        print('  divide in the output: %d of %d facts, W %07x to %07x, refinement sums of '
              '2^14 or more %d with sh = 0 and %d with sh = 1' % (
                  len(statistics['divide_facts'] & DIVIDE_FACTS), len(DIVIDE_FACTS),
                  min(statistics['output_w']), max(statistics['output_w']),
                  *statistics['wide_refine']))
    print('  equal-depth pixels %d, one-bank words %d, fx %d fy %d fu %d fv %d values' % (
        statistics['equal_depth_pixels'], statistics['one_bank_words'],
        len(statistics['fx']), len(statistics['fy']), len(statistics['fu']),
        len(statistics['fv'])))
    if isinstance(case, SweepCase):
        for target, label, count in case.mixes:
            print('  frame %s with the %s of the other set: %d pixels differ' % (
                target, label, count))


def model_miss(case, allowed):
    # Prints the model's disagreement with a frame that must equal the
    # source, and returns whether it fails the run
    pixels = model.TILE_WIDTH * model.TILE_HEIGHT * case.tiles_x * case.tiles_y
    if case.model_differences:
        print('%s: the model differs from the source in %d of %d pixels%s' % (
            case.name, case.model_differences, pixels,
            ', allowed by --allow-identity-miss' if allowed else ''))
        return not allowed
    if allowed:
        print('%s: the model reproduces the source, --allow-identity-miss is no longer '
              'needed' % case.name)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--check', action='store_true',
                        help='compare with the files on disk instead of writing them')
    parser.add_argument('--quiet', action='store_true')
    parser.add_argument('--allow-identity-miss', action='store_true',
                        help='write the source-expected cases and pass even where the '
                        'model does not reproduce the source')
    parser.add_argument('names', nargs='*', metavar='CASE',
                        help='write or check only these cases, without the coverage check')
    arguments = parser.parse_args()
    known = [build.__name__ for build in CASES]
    for name in arguments.names:
        if name not in known:
            parser.error('unknown case %s' % name)

    cases = []
    for build in CASES:
        if arguments.names and build.__name__ not in arguments.names:
            continue
        case = build()
        case.run()
        cases.append(case)
        if not arguments.quiet:
            report(case)
    if not arguments.names:
        check_coverage(cases)

    stale = []
    for case in cases:
        directory = os.path.join(HERE, case.name)
        if not arguments.check:
            os.makedirs(directory, exist_ok=True)
        for file_name, text in case.files().items():
            path = os.path.join(directory, file_name)
            if arguments.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
            else:
                with open(path, 'w') as handle:
                    handle.write(text)
    for path in stale:
        print('stale:', os.path.relpath(path, HERE))
    missed = False
    for case in cases:
        if case.expect_source and model_miss(case, arguments.allow_identity_miss):
            missed = True
    return 1 if stale or missed else 0


if __name__ == '__main__':
    sys.exit(main())
