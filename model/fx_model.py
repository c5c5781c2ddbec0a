#!/usr/bin/env python3
"""Bit-exact reference model of the frame extrapolator."""

import os
import random
import sys
from collections import namedtuple
from fractions import Fraction

TILE_WIDTH = 32
TILE_HEIGHT = 16
WINDOW_WIDTH = 40
WINDOW_HEIGHT = 24
LANES = 8
BANKS = 8
LINE_BYTES = 64
MEMORY_LINES = 16384
BEAT_BYTES = 32
VALID_BIT = 1 << 48
CARRIED_BIT = 1 << 96
FIFO_DEPTH = 8
HOLD_FREE_LIMIT = 3
HOLD_ROUND_TRIP = 2

# Register map
REGISTERS = {
    'ID': 0x000,
    'CONTROL': 0x004,
    'STATUS': 0x008,
    'SRC_DEPTH_BASE_LO': 0x010,
    'SRC_DEPTH_BASE_HI': 0x014,
    'SRC_COLOR_BASE_LO': 0x018,
    'SRC_COLOR_BASE_HI': 0x01C,
    'DST_BASE_LO': 0x020,
    'DST_BASE_HI': 0x024,
    'SRC_DEPTH_PITCH': 0x028,
    'SRC_COLOR_PITCH': 0x02C,
    'DST_PITCH': 0x030,
    'TILES': 0x034,
    'X_CLAMP': 0x038,
    'Y_CLAMP': 0x03C,
}
POSE_NAMES = ['M00', 'M01', 'M02', 'M03', 'M10', 'M11', 'M12', 'M13',
              'M20', 'M21', 'M22', 'M23']
FIELD_NAMES = ['DX0', 'DXC', 'DXR', 'DY0', 'DYC', 'DYR']
for index, name in enumerate(POSE_NAMES):
    REGISTERS[name] = 0x040 + 4 * index
for index, name in enumerate(FIELD_NAMES):
    REGISTERS[name] = 0x070 + 4 * index
CONFIG_NAMES = [name for name in REGISTERS if REGISTERS[name] >= 0x010]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


# Truncated products

def column_heights(a_bits, b_bits, k):
    return [sum(1 for i in range(a_bits) if 0 <= q - i < b_bits) for q in range(k)]


def correction_constant(a_bits, b_bits, k):
    mean = sum(Fraction(count * 2 ** q, 4)
               for q, count in enumerate(column_heights(a_bits, b_bits, k)))
    scaled = mean / 2 ** k
    return (scaled + Fraction(1, 2)).__floor__()


def truncated_product(a, b, a_bits, b_bits, k, s, correction):
    if not (0 <= a < 1 << a_bits and 0 <= b < 1 << b_bits):
        raise ValueError('operand out of range: %d (%d bits) * %d (%d bits)'
                         % (a, a_bits, b, b_bits))

    # Cut-off columns, row by row of b
    cut = 0
    for j in range(min(k, b_bits)):
        if (b >> j) & 1:
            cut += (a & ((1 << (k - j)) - 1)) << j

    return (a * b - cut + (correction << k)) >> s


def truncated_product_by_bits(a, b, a_bits, b_bits, k, s, correction):
    kept = 0
    for i in range(a_bits):
        for j in range(b_bits):
            if i + j >= k:
                kept += ((a >> i) & 1) * ((b >> j) & 1) << (i + j)
    return (kept + (correction << k)) >> s


Product = namedtuple('Product', 'name a_bits b_bits k shift correction')

# Product table as the specification states it (shift None is 30 + sh)
SPECIFIED_PRODUCTS = [
    Product('depth_xy', 23, 16, 18, 18, 4),
    Product('depth_w', 23, 16, 16, 16, 4),
    Product('seed_step', 9, 8, 4, 8, 1),
    Product('refine_t', 24, 14, 13, 14, 3),
    Product('refine_r', 14, 24, 12, 13, 3),
    Product('position', 25, 24, 25, None, 6),
]


def derive_products():
    products = {}
    errors = []
    for spec in SPECIFIED_PRODUCTS:
        derived = correction_constant(spec.a_bits, spec.b_bits, spec.k)
        if derived != spec.correction:
            errors.append('%s: rule gives C = %d, table says %d'
                          % (spec.name, derived, spec.correction))
        products[spec.name] = spec._replace(correction=derived)
    return products, errors


PRODUCTS, CONSTANT_ERRORS = derive_products()
if CONSTANT_ERRORS and __name__ != '__main__':
    raise RuntimeError('correction constants disagree with the specification: '
                       + '; '.join(CONSTANT_ERRORS))


def product(name, a, b, shift=None):
    spec = PRODUCTS[name]
    return truncated_product(a, b, spec.a_bits, spec.b_bits, spec.k,
                             spec.shift if shift is None else shift, spec.correction)


# Reciprocal seed: a line per segment, base and slope at binary point 13
SEED_BASE = [((1 << 23) * (33 + i) // (2 * (65 + 2 * i) ** 2 - 1) + 1) >> 1 for i in range(32)]
SEED_SLOPE = [((1 << 23) // (2 * (65 + 2 * i) ** 2 - 1) + 1) >> 1 for i in range(32)]


# Configuration from the register ring

Tile = namedtuple('Tile', 'index tx ty ox oy')


class FrameConfig:

    def __init__(self, registers):
        def read(name):
            return registers.get(REGISTERS[name], 0) & 0xFFFFFFFF

        self.depth_base = (read('SRC_DEPTH_BASE_HI') & 0xFF) << 32 | read('SRC_DEPTH_BASE_LO')
        self.color_base = (read('SRC_COLOR_BASE_HI') & 0xFF) << 32 | read('SRC_COLOR_BASE_LO')
        self.dst_base = ((read('DST_BASE_HI') & 0xFF) << 32 | read('DST_BASE_LO')) & ~0x7F
        self.depth_pitch = read('SRC_DEPTH_PITCH') & 0xFFFFC0
        self.color_pitch = read('SRC_COLOR_PITCH') & 0xFFFFC0
        self.dst_pitch = read('DST_PITCH') & 0xFFFF80

        tiles = read('TILES')
        self.tiles_x = tiles & 0xFF
        self.tiles_y = (tiles >> 16) & 0xFF

        # X clamps read bits 2:0 as 100
        x_clamp = read('X_CLAMP')
        y_clamp = read('Y_CLAMP')
        self.x_min = signed((x_clamp & 0x3FF8) | 4, 14)
        self.x_max = signed(((x_clamp >> 16) & 0x3FF8) | 4, 14)
        self.y_min = signed(y_clamp & 0x3FFF, 14)
        self.y_max = signed((y_clamp >> 16) & 0x3FFF, 14)

        self.pose = [signed(read(name), 24) for name in POSE_NAMES]
        self.field = [signed(read(name), 16) for name in FIELD_NAMES]

    def tiles(self):
        dx0, dxc, dxr, dy0, dyc, dyr = self.field
        result = []
        for ty in range(self.tiles_y):
            for tx in range(self.tiles_x):
                dx = signed(dx0 + tx * dxc + ty * dxr, 16)
                dy = signed(dy0 + tx * dyc + ty * dyr, 16)
                ox = clamp(32 * tx - 4 + 8 * ((dx + 64) >> 7), self.x_min, self.x_max)
                oy = clamp(16 * ty - 4 + ((dy + 8) >> 4), self.y_min, self.y_max)
                result.append(Tile(len(result), tx, ty, ox, oy))
        return result

    def beats_per_frame(self):
        return self.tiles_x * self.tiles_y * TILE_HEIGHT * TILE_WIDTH // 8


def read_words(path):
    with open(path) as handle:
        return [int(token, 16) for line in handle for token in line.split()
                if not line.lstrip().startswith('//')]


def registers_from_writes(words):
    registers = {}
    for position in range(0, len(words), 2):
        if words[position] == 0xFFFFFFFF:
            return registers
        registers[words[position]] = words[position + 1]
    raise ValueError('register list does not end with FFFFFFFF')


# Memory image

class Memory:

    def __init__(self):
        self.data = bytearray(MEMORY_LINES * LINE_BYTES)
        self.lines = set()

    def write(self, address, payload):
        self.data[address:address + len(payload)] = payload
        first = address // LINE_BYTES
        last = (address + len(payload) - 1) // LINE_BYTES
        self.lines.update(range(first, last + 1))

    def read(self, address, count):
        for line in range(address // LINE_BYTES, (address + count - 1) // LINE_BYTES + 1):
            if line not in self.lines:
                raise ValueError('read of %d bytes at 0x%x outside the source data'
                                 % (count, address))
        return int.from_bytes(self.data[address:address + count], 'little')

    def depth(self, config, u, v):
        return self.read(config.depth_base + v * config.depth_pitch + 2 * u, 2)

    def color(self, config, u, v):
        return self.read(config.color_base + v * config.color_pitch + 4 * u, 4)

    def to_hex(self):
        text = []
        previous = None
        for line in sorted(self.lines):
            if previous is None or line != previous + 1:
                text.append('@%x' % line)
            chunk = self.data[line * LINE_BYTES:(line + 1) * LINE_BYTES]
            text.append(bytes(reversed(chunk)).hex())
            previous = line
        return '\n'.join(text) + '\n'

    @classmethod
    def from_hex(cls, path):
        memory = cls()
        line = 0
        with open(path) as handle:
            for token in handle.read().split():
                if token.startswith('@'):
                    line = int(token[1:], 16)
                    continue
                value = int(token, 16)
                memory.write(line * LINE_BYTES, value.to_bytes(LINE_BYTES, 'little'))
                line += 1
        return memory


# Sample transform

Sample = namedtuple('Sample', [
    'tile', 'r', 'c', 'u', 'v', 'depth',
    'SX', 'SY', 'SW', 'PX', 'PY', 'PW', 'X', 'Y', 'W',
    'w_ok', 'x_ok', 'y_ok', 'sh', 'Wn', 'seed_index', 'R0', 'T', 'E', 'R1',
    'x16', 'y16', 'px', 'py', 'fx', 'fy', 'x', 'y', 'splat', 'sx', 'sy', 'entry'])


def depth_product(name, coefficient, depth):
    magnitude = min(abs(coefficient), (1 << 23) - 1)
    value = product(name, magnitude, depth)
    return -value if coefficient < 0 else value


def transform_sample(pose, tile, r, c, depth):
    m00, m01, m02, m03, m10, m11, m12, m13, m20, m21, m22, m23 = pose
    u = tile.ox + c
    v = tile.oy + r

    # Screen terms
    sx_term = m00 * u + m01 * v + (m03 << 12)
    sy_term = m10 * u + m11 * v + (m13 << 12)
    sw_term = m20 * u + m21 * v + (m23 << 10)

    # Depth products and sums
    px_product = depth_product('depth_xy', m02, depth)
    py_product = depth_product('depth_xy', m12, depth)
    pw_product = depth_product('depth_w', m22, depth)
    big_x = signed((sx_term >> 10) + px_product, 32)
    big_y = signed((sy_term >> 10) + py_product, 32)
    big_w = signed((sw_term >> 8) + pw_product, 32)

    w_ok = (1 << 23) <= big_w < (1 << 25)
    x_ok = 0 <= big_x < (1 << 25)
    y_ok = 0 <= big_y < (1 << 25)

    fields = dict(tile=tile.index, r=r, c=c, u=u, v=v, depth=depth,
                  SX=sx_term, SY=sy_term, SW=sw_term,
                  PX=px_product, PY=py_product, PW=pw_product,
                  X=big_x, Y=big_y, W=big_w, w_ok=w_ok, x_ok=x_ok, y_ok=y_ok,
                  sh=None, Wn=None, seed_index=None, R0=None, T=None, E=None, R1=None,
                  x16=None, y16=None, px=None, py=None, fx=None, fy=None,
                  x=None, y=None, splat=False, sx=None, sy=None, entry=0)
    if not w_ok:
        return Sample(**fields)

    # Reciprocal and refinement
    sh = 1 if big_w >= (1 << 24) else 0
    wn = big_w >> sh
    seed_index = (wn >> 18) & 31
    r0 = SEED_BASE[seed_index] - product('seed_step', SEED_SLOPE[seed_index], (wn >> 10) & 255)
    t_product = product('refine_t', wn, r0)
    error = ((1 << 24) - t_product) % (1 << 24)
    r1 = product('refine_r', r0, error)
    fields.update(sh=sh, Wn=wn, seed_index=seed_index, R0=r0, T=t_product, E=error, R1=r1)
    if not (x_ok and y_ok):
        return Sample(**fields)

    # Target position
    x16 = (product('position', big_x, r1, 30 + sh) + 1) >> 1
    y16 = (product('position', big_y, r1, 30 + sh) + 1) >> 1
    px = x16 >> 4
    py = y16 >> 4
    fx = x16 & 15
    fy = y16 & 15
    x = px - TILE_WIDTH * tile.tx
    y = py - TILE_HEIGHT * tile.ty
    splat = 0 <= x < TILE_WIDTH and 0 <= y < TILE_HEIGHT
    sx = 16 * c + 8 - fx
    sy = 16 * r + 8 - fy
    entry = 0
    if splat:
        entry = (VALID_BIT | depth << 32 | r << 27 | c << 21
                 | (sx & 0x7FF) << 10 | (sy & 0x3FF))
    fields.update(x16=x16, y16=y16, px=px, py=py, fx=fx, fy=fy, x=x, y=y,
                  splat=splat, sx=sx, sy=sy, entry=entry)
    return Sample(**fields)


def entry_key(entry):
    return (entry >> 21) & ((1 << 27) - 1)


def entry_depth(entry):
    return (entry >> 32) & 0xFFFF


def entry_valid(entry):
    return bool(entry & VALID_BIT)


# A carried candidate is held like an entry with its valid bit and depth, no
# source position, bit 96 set and its RGBA color in bits 95:64.
def carried_candidate(depth, rgba):
    return VALID_BIT | depth << 32 | CARRIED_BIT | rgba << 64


def entry_carried(entry):
    return bool(entry & CARRIED_BIT)


def entry_color(entry):
    return (entry >> 64) & 0xFFFFFFFF


# Splat, gather and filter

Pixel = namedtuple('Pixel', [
    'tile', 'x', 'y', 'entry', 'left', 'above', 'output',
    'need', 'seg_v', 'seg_b', 'u0', 'u1', 'v0', 'v1', 'fu', 'fv', 'rgba'])

TileResult = namedtuple('TileResult', 'tile samples buffer pixels')


def splat_tile(config, memory, tile):
    samples = []
    buffer = {}
    for r in range(WINDOW_HEIGHT):
        for c in range(WINDOW_WIDTH):
            depth = memory.depth(config, tile.ox + c, tile.oy + r)
            sample = transform_sample(config.pose, tile, r, c, depth)
            samples.append(sample)
            if not sample.splat:
                continue
            held = buffer.get((sample.x, sample.y))
            if held is None or entry_key(sample.entry) < entry_key(held):
                buffer[(sample.x, sample.y)] = sample.entry
    return samples, buffer


def bilinear(t00, t10, t01, t11, fu, fv):
    rgba = 0
    for shift in (0, 8, 16, 24):
        channels = [(texel >> shift) & 0xFF for texel in (t00, t10, t01, t11)]
        value = ((16 - fu) * (16 - fv) * channels[0] + fu * (16 - fv) * channels[1]
                 + (16 - fu) * fv * channels[2] + fu * fv * channels[3] + 128) >> 8
        rgba |= value << shift
    return rgba


def filter_entry(config, memory, tile, entry):
    if not entry_valid(entry):
        return dict(need=False, seg_v=0, seg_b=0, u0=0, u1=0, v0=0, v1=0,
                    fu=0, fv=0, rgba=0)

    # A carried color is written as it is, with no footprint
    if entry_carried(entry):
        return dict(need=False, seg_v=0, seg_b=0, u0=0, u1=0, v0=0, v1=0,
                    fu=0, fv=0, rgba=entry_color(entry))
    sx = signed(entry >> 10, 11)
    sy = signed(entry, 10)
    u0 = clamp(sx >> 4, 0, WINDOW_WIDTH - 1)
    u1 = clamp((sx >> 4) + 1, 0, WINDOW_WIDTH - 1)
    v0 = clamp(sy >> 4, 0, WINDOW_HEIGHT - 1)
    v1 = clamp((sy >> 4) + 1, 0, WINDOW_HEIGHT - 1)
    fu = sx & 15
    fv = sy & 15

    def texel(u, v):
        return memory.color(config, tile.ox + u, tile.oy + v)

    rgba = bilinear(texel(u0, v0), texel(u1, v0), texel(u0, v1), texel(u1, v1), fu, fv)
    return dict(need=True, seg_v=min(v0, WINDOW_HEIGHT - 2), seg_b=min(u0 >> 3, 3),
                u0=u0, u1=u1, v0=v0, v1=v1, fu=fu, fv=fv, rgba=rgba)


def gather_tile(config, memory, tile, buffer, carried=None):
    # carried[y] is row y's carried candidate from the tile before, or 0
    if carried is None:
        carried = [0] * TILE_HEIGHT
    pixels = []
    outputs = {}
    for y in range(TILE_HEIGHT):
        left = carried[y]
        for x in range(TILE_WIDTH):
            entry = buffer.get((x, y), 0)
            above = outputs.get((x, y - 1), 0)

            # Hole fill from the farther candidate
            if entry_valid(entry):
                output = entry
            elif entry_valid(left) and entry_valid(above):
                output = left if entry_depth(left) >= entry_depth(above) else above
            elif entry_valid(left):
                output = left
            else:
                output = above
            outputs[(x, y)] = output

            pixels.append(Pixel(tile=tile.index, x=x, y=y, entry=entry, left=left,
                                above=above, output=output,
                                **filter_entry(config, memory, tile, output)))
            if entry_valid(entry):
                left = entry
    return pixels


def run_tile(config, memory, tile, carried=None):
    samples, buffer = splat_tile(config, memory, tile)
    return TileResult(tile, samples, buffer,
                      gather_tile(config, memory, tile, buffer, carried))


def carried_from(pixels):
    # The last valid output of a row is the output of its pixel 31: once a
    # row has a valid left candidate every later pixel has an output, and a
    # hole at pixel 31 leaves nothing to carry.
    carried = [0] * TILE_HEIGHT
    for pixel in pixels:
        if pixel.x == TILE_WIDTH - 1 and entry_valid(pixel.output):
            carried[pixel.y] = carried_candidate(entry_depth(pixel.output), pixel.rgba)
    return carried


def run_frame(config, memory):
    # Tiles run in raster order, so tile (tx, ty) follows (tx - 1, ty)
    results = []
    carried = None
    for tile in config.tiles():
        if tile.tx == 0:
            carried = None
        result = run_tile(config, memory, tile, carried)
        carried = carried_from(result.pixels)
        results.append(result)
    return results


def target_beats(config, results):
    beats = {}
    for result in results:
        tile = result.tile
        for pixel in result.pixels:
            address = (config.dst_base
                       + (TILE_HEIGHT * tile.ty + pixel.y) * config.dst_pitch
                       + 4 * (TILE_WIDTH * tile.tx + pixel.x))
            index = address // BEAT_BYTES
            lane = (address % BEAT_BYTES) // 4
            beats[index] = beats.get(index, 0) | pixel.rgba << (32 * lane)
    return beats


def beats_to_hex(beats):
    text = []
    previous = None
    for index in sorted(beats):
        if previous is None or index != previous + 1:
            text.append('@%x' % index)
        text.append('%064x' % beats[index])
        previous = index
    return '\n'.join(text) + '\n'


def beats_from_hex(path):
    beats = {}
    index = 0
    with open(path) as handle:
        for token in handle.read().split():
            if token.startswith('@'):
                index = int(token[1:], 16)
                continue
            beats[index] = int(token, 16)
            index += 1
    return beats


# Bank conflict estimates

def word_banks(samples):
    words = []
    for start in range(0, len(samples), LANES):
        words.append([sample.px % BANKS if sample.splat else None
                      for sample in samples[start:start + LANES]])
    return words


def conflict_estimate(samples):
    extra = 0
    for banks in word_banks(samples):
        counts = [banks.count(bank) for bank in range(BANKS)]
        extra += max(max(counts) - 1, 0)
    return extra


def crossbar_issue_cycles(samples):
    # Lane FIFOs fed two cycles after issue, one grant per bank a cycle
    words = word_banks(samples)
    fifos = [[] for _ in range(LANES)]
    pointers = [0] * BANKS
    pipeline = [None] * HOLD_ROUND_TRIP
    hold = False
    issued = 0
    last_issue = 0
    cycle = 0
    while issued < len(words) or any(fifos) or any(word is not None for word in pipeline):
        for bank in range(BANKS):
            for step in range(LANES):
                lane = (pointers[bank] + step) % LANES
                if fifos[lane] and fifos[lane][0] == bank:
                    fifos[lane].pop(0)
                    pointers[bank] = (lane + 1) % LANES
                    break

        arriving = pipeline.pop(0)
        if arriving is not None:
            for lane, bank in enumerate(arriving):
                if bank is not None:
                    fifos[lane].append(bank)
                    assert len(fifos[lane]) <= FIFO_DEPTH, 'lane FIFO overflow'

        if not hold and issued < len(words):
            pipeline.append(words[issued])
            issued += 1
            last_issue = cycle
        else:
            pipeline.append(None)
        hold = any(FIFO_DEPTH - len(fifo) < HOLD_FREE_LIMIT for fifo in fifos)
        cycle += 1
    return last_issue + 1


# Case files

def repository_root():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def case_directory(name):
    if os.path.isdir(name):
        return name
    return os.path.join(repository_root(), 'tests', 'cases', name)


def load_case(name):
    directory = case_directory(name)
    registers = registers_from_writes(read_words(os.path.join(directory, 'regs.hex')))
    memory = Memory.from_hex(os.path.join(directory, 'mem.hex'))
    return FrameConfig(registers), memory


# Self-check

def selftest():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    # Correction constants against the table
    for message in CONSTANT_ERRORS:
        failures.append(message)

    # Seed table ends, by hand: 2^22 * 33 / 8449 = 16382.1, 2^22 * 64 / 32257 =
    # 8321.8, 2^22 / 8449 = 496.4 and 2^22 / 32257 = 130.0
    check(SEED_BASE[0] == 16382, 'SEED_BASE[0] is %d, expected 16382' % SEED_BASE[0])
    check(SEED_BASE[31] == 8322, 'SEED_BASE[31] is %d, expected 8322' % SEED_BASE[31])
    check(SEED_SLOPE[0] == 496, 'SEED_SLOPE[0] is %d, expected 496' % SEED_SLOPE[0])
    check(SEED_SLOPE[31] == 130, 'SEED_SLOPE[31] is %d, expected 130' % SEED_SLOPE[31])
    check(all(0 < value < 1 << 14 for value in SEED_BASE), 'a seed base does not fit 14 bits')
    check(all(0 < value < 1 << 9 for value in SEED_SLOPE), 'a seed slope does not fit 9 bits')

    # Hand example: 7 * 7 = 49 with columns 0 to 2 (17) cut off, C = 1
    check(correction_constant(3, 3, 3) == 1, 'C for 3x3, k = 3 is not 1')
    check(truncated_product(7, 7, 3, 3, 3, 3, 1) == 5, 'TP(7, 7; 3, 3, 1) is not 5')
    check(truncated_product(7, 5, 3, 3, 3, 3, 1) == 4, 'TP(7, 5; 3, 3, 1) is not 4')

    # Fast product against the partial-product definition
    generator = random.Random(1)
    for spec in PRODUCTS.values():
        for _ in range(200):
            a = generator.getrandbits(spec.a_bits)
            b = generator.getrandbits(spec.b_bits)
            shift = spec.shift if spec.shift is not None else 31
            fast = truncated_product(a, b, spec.a_bits, spec.b_bits, spec.k, shift,
                                     spec.correction)
            slow = truncated_product_by_bits(a, b, spec.a_bits, spec.b_bits, spec.k,
                                             shift, spec.correction)
            if fast != slow:
                failures.append('%s: TP(%d, %d) gives %d, bitwise %d'
                                % (spec.name, a, b, fast, slow))
                break

    # Filter rounding
    check(bilinear(0x80402010, 0, 0, 0, 0, 0) == 0x80402010, 'filter at fu = fv = 0')
    check(bilinear(*([0xFF01FE7F] * 4), 9, 5) == 0xFF01FE7F, 'filter of equal texels')

    # Carried candidate in the hole fill
    failures.extend(carry_check())

    # Identity pose reproduces the source
    try:
        failures.extend(identity_check())
    except (ValueError, AssertionError) as error:
        failures.append('identity pose: %s' % error)

    for message in failures:
        print('FAIL', message)
    print('selftest %s (%d failures)' % ('PASS' if not failures else 'FAIL', len(failures)))
    return 0 if not failures else 1


class FlatColor:
    # Every texel of the window is one color

    def color(self, config, u, v):
        return 0x11223344


def carry_check():
    failures = []
    tile = Tile(1, 1, 0, 28, -4)
    texel = FlatColor()
    splat = VALID_BIT | 0x4000 << 32 | 6 << 27 | 9 << 21 | 152 << 10 | 88

    # Row 5 with a splat at pixel 3, and the pixel above pixel 0 filled by a
    # splat of row 4 at depth 0x5000
    buffer = {(3, 5): splat, (0, 4): VALID_BIT | 0x5000 << 32 | 88}
    carried = [0] * TILE_HEIGHT
    carried[5] = carried_candidate(0x9000, 0xFF336699)
    pixels = gather_tile(None, texel, tile, buffer, carried)
    row = [pixel for pixel in pixels if pixel.y == 5]
    if row[0].rgba != 0xFF336699 or row[0].need:
        failures.append('carry: pixel (0, 5) is %08x, need %d, expected the carried '
                        'color without a footprint' % (row[0].rgba, row[0].need))
    if row[3].output != splat:
        failures.append('carry: pixel (3, 5) did not keep its own splat')
    if row[4].left != splat:
        failures.append('carry: the left candidate of pixel (4, 5) is not the splat')
    below = [pixel for pixel in pixels if pixel.y == 6][0]
    if below.output != carried[5] or below.rgba != 0xFF336699:
        failures.append('carry: pixel (0, 6) did not take the carried output above it')

    # A nearer carried candidate loses to the farther pixel above
    carried[5] = carried_candidate(0x4800, 0xFF336699)
    pixels = gather_tile(None, texel, tile, buffer, carried)
    if pixels[5 * TILE_WIDTH].rgba != 0x11223344:
        failures.append('carry: pixel (0, 5) took the nearer carried candidate')

    # Pixel 31 of row 5 takes the farther row above, and passes it on with
    # its filtered color; a hole at pixel 31 carries nothing
    result = carried_from(pixels)
    if result[5] != carried_candidate(0x5000, 0x11223344):
        failures.append('carry: row 5 does not pass on its pixel 31')
    if result[0] != 0:
        failures.append('carry: a hole at pixel (31, 0) was carried')
    return failures


def identity_check():
    registers = {
        REGISTERS['SRC_DEPTH_BASE_LO']: 0x1000 + 8,
        REGISTERS['SRC_COLOR_BASE_LO']: 0x4000 + 16,
        REGISTERS['DST_BASE_LO']: 0x10000,
        REGISTERS['SRC_DEPTH_PITCH']: 192,
        REGISTERS['SRC_COLOR_PITCH']: 320,
        REGISTERS['DST_PITCH']: 256,
        REGISTERS['TILES']: 2 | 1 << 16,
        REGISTERS['X_CLAMP']: (-4 & 0x3FFF) | (28 << 16),
        REGISTERS['Y_CLAMP']: (-4 & 0x3FFF) | (-4 & 0x3FFF) << 16,
        REGISTERS['M00']: 1 << 22,
        REGISTERS['M03']: 1 << 9,
        REGISTERS['M11']: 1 << 22,
        REGISTERS['M13']: 1 << 9,
        REGISTERS['M23']: 1 << 22,
    }
    config = FrameConfig(registers)
    memory = Memory()
    generator = random.Random(2)
    source = {}
    for v in range(-4, 20):
        for u in range(-4, 68):
            source[(u, v)] = generator.getrandbits(32)
            memory.write(config.depth_base + v * config.depth_pitch + 2 * u,
                         generator.getrandbits(16).to_bytes(2, 'little'))
            memory.write(config.color_base + v * config.color_pitch + 4 * u,
                         source[(u, v)].to_bytes(4, 'little'))

    failures = []
    for result in run_frame(config, memory):
        for pixel in result.pixels:
            position = (32 * result.tile.tx + pixel.x, pixel.y)
            if pixel.rgba != source[position]:
                failures.append('identity pose: pixel %s is %08x, source %08x'
                                % (position, pixel.rgba, source[position]))
                return failures
    return failures


# Division error

DIVIDE_BOUND = Fraction(2, 5)


def divide_check():
    # Every Wn, vectorized, then sampled X and W through the scalar model
    failures = []
    try:
        import numpy
    except ImportError:
        return ['divide: numpy is not installed, so the sweep over every Wn cannot run']

    def truncated_array(a, b, spec, shift):
        cut = numpy.zeros_like(a)
        for j in range(min(spec.k, spec.b_bits)):
            cut += ((b >> j) & 1) * ((a & ((1 << (spec.k - j)) - 1)) << j)
        return (a * b - cut + (spec.correction << spec.k)) >> shift

    wn = numpy.arange(1 << 23, 1 << 24, dtype=numpy.int64)
    index = (wn >> 18) & 31
    base = numpy.array(SEED_BASE, dtype=numpy.int64)[index]
    slope = numpy.array(SEED_SLOPE, dtype=numpy.int64)[index]
    seed_step = PRODUCTS['seed_step']
    r0 = base - truncated_array(slope, (wn >> 10) & 255, seed_step, seed_step.shift)
    check_product = PRODUCTS['refine_t']
    t_product = truncated_array(wn, r0, check_product, check_product.shift)
    error = ((1 << 24) - t_product) % (1 << 24)
    refine_product = PRODUCTS['refine_r']
    r1 = truncated_array(r0, error, refine_product, refine_product.shift)
    for name, values, bits in (('R0', r0, 14), ('T', t_product, 24), ('E', error, 24), ('R1', r1, 24)):
        if int(values.min()) <= 0 or int(values.max()) >> bits:
            failures.append('divide: %s leaves 1 .. 2^%d - 1 (%d .. %d)'
                            % (name, bits, int(values.min()), int(values.max())))

    # The lane keeps E - 2^23 + 2^12 in 13 bits, and forms R0 * E from it
    offset = error - (1 << 23) + (1 << 12)
    if int(offset.min()) < 0 or int(offset.max()) >> 13:
        failures.append('divide: E - 2^23 + 2^12 leaves 0 .. 2^13 - 1 (%d .. %d)'
                        % (int(offset.min()), int(offset.max())))

    # Spot check of the sweep against the scalar model
    generator = random.Random(3)
    for _ in range(2000):
        position = generator.randrange(len(wn))
        w = int(wn[position])
        scalar_r0 = SEED_BASE[(w >> 18) & 31] - product('seed_step', SEED_SLOPE[(w >> 18) & 31],
                                                        (w >> 10) & 255)
        scalar_t = product('refine_t', w, scalar_r0)
        scalar_r1 = product('refine_r', scalar_r0, ((1 << 24) - scalar_t) % (1 << 24))
        if scalar_r1 != int(r1[position]):
            failures.append('divide: the sweep gives R1 = %d at Wn = %#x, the model %d'
                            % (int(r1[position]), w, scalar_r1))
            break

    # Relative error of R1 against 2^47 / Wn, exact at the largest float values
    relative = 1 - wn.astype(numpy.float64) * r1.astype(numpy.float64) / 2.0 ** 47
    worst = [int(position) for position in numpy.argsort(-numpy.abs(relative))[:16]]
    delta = max(abs(1 - Fraction(int(wn[position]) * int(r1[position]), 1 << 47))
                for position in worst)

    # Cut-off columns of the position product, in 1/16 pixel with sh = 0
    position_product = PRODUCTS['position']
    heights = column_heights(position_product.a_bits, position_product.b_bits, position_product.k)
    cut_most = sum(count << q for q, count in enumerate(heights))
    correction = position_product.correction << position_product.k
    cut_error = max(Fraction(cut_most - correction, 1 << 31), Fraction(correction, 1 << 31))

    # The quotient is below 2^18 with sh = 0 and below 2^17 with sh = 1, where
    # Wn also drops the low bit of W (a relative 2^-24 at most)
    bound = max(2 ** 18 * delta + cut_error,
                2 ** 17 * (delta + Fraction(1, 1 << 24)) + cut_error / 2)
    print('divide: R1 relative error below %.3e, position cut error below %.4f, '
          'bound %.4f of 1/16 pixel (limit %.2f)' % (delta, cut_error, bound, DIVIDE_BOUND))
    if bound >= DIVIDE_BOUND:
        failures.append('divide: bound %.4f is not below %.2f' % (bound, DIVIDE_BOUND))

    # Sampled X and W against the exact quotient
    for _ in range(100000):
        big_w = generator.randrange(1 << 23, 1 << 25)
        big_x = generator.randrange(1 << 25) if generator.random() < 0.5 else (1 << 25) - 1 - generator.randrange(1 << 12)
        sh = 1 if big_w >= 1 << 24 else 0
        r1_value = int(r1[(big_w >> sh) - (1 << 23)])
        x16 = (product('position', big_x, r1_value, 30 + sh) + 1) >> 1
        exact = Fraction(big_x << 16, big_w)
        if abs(x16 - exact) >= Fraction(1, 2) + DIVIDE_BOUND:
            failures.append('divide: X = %#x, W = %#x gives x16 = %d for %.4f'
                            % (big_x, big_w, x16, exact))
            break

    # Identity pose: X = 4096 u + 2048 + 4 and W = 2^24 + 4 land on 16 u + 8
    r1_value = int(r1[((1 << 24) + 4 >> 1) - (1 << 23)])
    for u in range(1 << 13):
        x16 = (product('position', 4096 * u + 2048 + 4, r1_value, 31) + 1) >> 1
        if x16 != 16 * u + 8:
            failures.append('divide: the identity pose puts u = %d at x16 = %d' % (u, x16))
            break
    return failures


# Command line

def hex_or_dash(value, digits):
    return '-' if value is None else '%0*x' % (digits, value & ((1 << (4 * digits)) - 1))


def number_or_dash(value):
    return '-' if value is None else str(value)


def print_vectors(name):
    config, memory = load_case(name)
    print('# tile r c depth valid x y fx fy sx sy X Y W R0 R1')
    for tile in config.tiles():
        samples, _ = splat_tile(config, memory, tile)
        for sample in samples:
            print(' '.join([
                str(tile.index), str(sample.r), str(sample.c), '%04x' % sample.depth,
                '1' if sample.splat else '0',
                number_or_dash(sample.x), number_or_dash(sample.y),
                number_or_dash(sample.fx), number_or_dash(sample.fy),
                number_or_dash(sample.sx), number_or_dash(sample.sy),
                hex_or_dash(sample.X, 8), hex_or_dash(sample.Y, 8), hex_or_dash(sample.W, 8),
                hex_or_dash(sample.R0, 4), hex_or_dash(sample.R1, 7)]))


def print_pixels(name):
    config, memory = load_case(name)
    print('# tile y x entry left above output need v b rgba')
    for result in run_frame(config, memory):
        for pixel in result.pixels:
            print('%d %d %d %013x %013x %013x %013x %d %d %d %08x' % (
                pixel.tile, pixel.y, pixel.x, pixel.entry, pixel.left, pixel.above,
                pixel.output, pixel.need, pixel.seg_v, pixel.seg_b, pixel.rgba))


def print_windows(name):
    config, memory = load_case(name)
    print('# tile tx ty ox oy conflict_estimate issue_cycles')
    for tile in config.tiles():
        samples, _ = splat_tile(config, memory, tile)
        print('%d %d %d %d %d %d %d' % (tile.index, tile.tx, tile.ty, tile.ox, tile.oy,
                                        conflict_estimate(samples),
                                        crossbar_issue_cycles(samples)))


def check_case(name):
    config, memory = load_case(name)
    expected = beats_from_hex(os.path.join(case_directory(name), 'expect.hex'))
    computed = target_beats(config, run_frame(config, memory))
    wrong = [index for index in sorted(set(expected) | set(computed))
             if expected.get(index) != computed.get(index)]
    for index in wrong[:8]:
        print('beat %x: expect.hex %s, model %s' % (
            index, hex_or_dash(expected.get(index), 64), hex_or_dash(computed.get(index), 64)))
    print('%s: %d beats, %d differ' % (name, len(computed), len(wrong)))
    return 1 if wrong else 0


def print_constants():
    print('# product a_bits b_bits k s C')
    for spec in PRODUCTS.values():
        shift = '30+sh' if spec.shift is None else str(spec.shift)
        print('%s %d %d %d %s %d' % (spec.name, spec.a_bits, spec.b_bits, spec.k,
                                     shift, spec.correction))
    for message in CONSTANT_ERRORS:
        print('MISMATCH', message)
    return 1 if CONSTANT_ERRORS else 0


USAGE = '''usage: fx_model.py COMMAND [CASE]
  constants        correction constants of every truncated product
  selftest         properties that must hold
  divide           error of the target position over every W (needs numpy)
  vectors CASE     per-sample transform results
  pixels CASE      per-pixel gather entries and output
  windows CASE     window origins and bank conflict estimates per tile
  check CASE       compare expect.hex with the model
CASE is a folder or a name under tests/cases.'''


def main(arguments):
    if not arguments:
        print(USAGE)
        return 2
    command = arguments[0]
    if command == 'constants':
        return print_constants()
    if command == 'selftest':
        return selftest()
    if command == 'divide':
        failures = divide_check()
        for message in failures:
            print('FAIL', message)
        print('divide %s (%d failures)' % ('PASS' if not failures else 'FAIL', len(failures)))
        return 0 if not failures else 1
    if CONSTANT_ERRORS:
        print_constants()
        return 1
    commands = {'vectors': print_vectors, 'pixels': print_pixels,
                'windows': print_windows, 'check': check_case}
    if command in commands and len(arguments) == 2:
        return commands[command](arguments[1]) or 0
    print(USAGE)
    return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
