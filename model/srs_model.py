#!/usr/bin/env python3
"""Bit-exact reference model of the Woolly-SRS stacker.

We take the input stream through the same framing rules as the input unit, estimate each frame's
subpixel shift with the integer Lucas-Kanade solver, splat every frame into the 48 x 64 grid and
normalize it into output beats. Everything is plain Python integers, so the values match the RTL
bit for bit. `python3 model/srs_model.py dump tests/cases/random 0` prints the intermediate values
of one tile for debugging the estimator and the splat.
"""

import argparse
from dataclasses import dataclass, field
from pathlib import Path

WIDTH = 32
HEIGHT = 24
FRAMES = 8
BEATS_PER_ROW = 8
FRAME_BEATS = HEIGHT * BEATS_PER_ROW
GRID_ROWS = 48
GRID_COLUMNS = 64
OUTPUT_BEATS = GRID_ROWS * GRID_COLUMNS // 4
TEMPLATE_COLUMNS = range(2, 30)
TEMPLATE_ROWS = range(2, 22)
SHIFT_LIMIT = 511
STEP_MIN = -2048
STEP_MAX = 2047
MAX_ITERATIONS = 4
BANK_COUNT = 12

DEFAULT_REGISTERS = {"lambda": 0x0010_0000, "threshold": 0, "det_floor": 0x1000_0000}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def bitlen(value):
    return value.bit_length()


def round_shift(value, amount):
    if amount >= 63:
        return 0
    if amount <= 0:
        return value << -amount
    return (value + (1 << (amount - 1))) >> amount


def clamp(value, low, high):
    return max(low, min(high, value))


# Hessian and inverse

@dataclass
class Inverse:
    hxx: int
    hxy: int
    hyy: int
    lam: int
    a: int
    d: int
    c: int
    s_h: int
    a1: int
    d1: int
    c1: int
    det1: int
    k: int
    rq: int
    m_xx: int
    m_xy: int
    m_yy: int
    s_m: int
    mm_xx: int
    mm_xy: int
    mm_yy: int
    E: int
    singular: bool


def gradients(reference):
    result = []
    for y in TEMPLATE_ROWS:
        for x in TEMPLATE_COLUMNS:
            gx = reference[y][x + 1] - reference[y][x - 1]
            gy = reference[y + 1][x] - reference[y - 1][x]
            result.append((x, y, gx, gy))
    return result


def hessian(reference):
    hxx = 0
    hxy = 0
    hyy = 0
    for _, _, gx, gy in gradients(reference):
        hxx += gx * gx
        hxy += gx * gy
        hyy += gy * gy
    return hxx, hxy, hyy


def invert(hxx, hxy, hyy, lam, det_floor):
    a = hxx + lam
    d = hyy + lam
    c = hxy
    s_h = max(0, bitlen(max(a, d)) - 18)
    a1 = a >> s_h
    d1 = d >> s_h
    c1 = c >> s_h

    det1 = a1 * d1 - c1 * c1
    if det1 < 1:
        det1 = 1
    singular = det1 < (det_floor & 0xF_FFFF_FFFF)

    k = bitlen(det1)
    rq = (1 << (k + 17)) // det1
    m_xx = d1 * rq
    m_xy = -c1 * rq
    m_yy = a1 * rq
    s_m = max(0, bitlen(max(abs(m_xx), abs(m_xy), abs(m_yy))) - 17)
    mm_xx = m_xx >> s_m
    mm_xy = m_xy >> s_m
    mm_yy = m_yy >> s_m
    exponent = k + 17 + s_h - s_m
    return Inverse(hxx, hxy, hyy, lam, a, d, c, s_h, a1, d1, c1, det1, k, rq,
                   m_xx, m_xy, m_yy, s_m, mm_xx, mm_xy, mm_yy, exponent, singular)


# Gauss-Newton iterations

@dataclass
class Iteration:
    px_in: int
    py_in: int
    bx: int
    by: int
    s_b: int
    bbx: int
    bby: int
    tx: int
    ty: int
    sh: int
    dpx: int
    dpy: int
    px: int
    py: int
    clamped: bool


@dataclass
class Estimate:
    px: int
    py: int
    iterations: int
    singular: bool
    clamped: bool
    unconverged: bool
    inverse: Inverse
    steps: list = field(default_factory=list)


def warp(current, x, y, px, py):
    ix = px >> 8
    fx = px & 255
    iy = py >> 8
    fy = py & 255
    x0 = x + ix
    y0 = y + iy
    h0 = current[y0][x0] * (256 - fx) + current[y0][x0 + 1] * fx
    h1 = current[y0 + 1][x0] * (256 - fx) + current[y0 + 1][x0 + 1] * fx
    v = h0 * (256 - fy) + h1 * fy
    return (v + 2048) >> 12


def iterate(reference, current, template, inverse, px, py):
    bx = 0
    by = 0
    for x, y, gx, gy in template:
        e = warp(current, x, y, px, py) - 16 * reference[y][x]
        bx += gx * e
        by += gy * e

    s_b = max(0, bitlen(max(abs(bx), abs(by))) - 17)
    bbx = bx >> s_b
    bby = by >> s_b
    tx = inverse.mm_xx * bbx + inverse.mm_xy * bby
    ty = inverse.mm_xy * bbx + inverse.mm_yy * bby
    sh = inverse.E - s_b - 5
    dpx = clamp(round_shift(tx, sh), STEP_MIN, STEP_MAX)
    dpy = clamp(round_shift(ty, sh), STEP_MIN, STEP_MAX)
    new_px = clamp(px - dpx, -SHIFT_LIMIT, SHIFT_LIMIT)
    new_py = clamp(py - dpy, -SHIFT_LIMIT, SHIFT_LIMIT)
    clamped = new_px != px - dpx or new_py != py - dpy
    return Iteration(px, py, bx, by, s_b, bbx, bby, tx, ty, sh, dpx, dpy, new_px, new_py, clamped)


def converged(step, threshold):
    return threshold != 0 and abs(step.dpx) <= threshold and abs(step.dpy) <= threshold


def estimate_frame(reference, current, inverse, threshold, template=None):
    if template is None:
        template = gradients(reference)
    px = 0
    py = 0
    steps = []
    for _ in range(MAX_ITERATIONS):
        step = iterate(reference, current, template, inverse, px, py)
        steps.append(step)
        px = step.px
        py = step.py
        if converged(step, threshold):
            break
    clamped = any(step.clamped for step in steps)

    # The stop test of the last allowed update failed
    unconverged = len(steps) == MAX_ITERATIONS and threshold != 0 and not converged(steps[-1], threshold)
    return Estimate(px, py, len(steps), inverse.singular, clamped, unconverged, inverse, steps)


def estimate(reference, current, lam, threshold, det_floor):
    inverse = invert(*hessian(reference), max(lam, 1), det_floor)
    return estimate_frame(reference, current, inverse, threshold)


# Splat, banks and normalize

class Accumulator:
    def __init__(self):
        self.weight = [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]
        self.total = [[0] * GRID_COLUMNS for _ in range(GRID_ROWS)]


def footprint(position, q):
    u = 16 * position - q
    start = u >> 3
    fraction = u & 7
    return start, (8 - fraction, 8, fraction)


def splat_contributions(frame, px, py):
    qx = (px + 8) >> 4
    qy = (py + 8) >> 4
    for y in range(HEIGHT):
        cy, wy = footprint(y, qy)
        for x in range(WIDTH):
            cx, wx = footprint(x, qx)
            value = frame[y][x]
            for j in range(3):
                row = cy + j
                if row < 0 or row >= GRID_ROWS:
                    continue
                for i in range(3):
                    column = cx + i
                    if column < 0 or column >= GRID_COLUMNS:
                        continue
                    weight = wx[i] * wy[j]
                    yield x, y, row, column, weight, weight * value


def splat(accumulator, frame, px, py):
    for _, _, row, column, weight, product in splat_contributions(frame, px, py):
        accumulator.weight[row][column] += weight
        accumulator.total[row][column] += product


def bank_location(row, column):
    bank = 4 * (row % 3) + column % 4
    address = 16 * (row // 3) + column // 4
    return bank, address


def bank_word(weight, total):
    return ((weight & 0x3FF) << 22) | (total & 0x3F_FFFF)


def normalize(weight, total):
    if weight == 0:
        return 0
    return (32 * total + weight) // (2 * weight)


def output_beats(accumulator):
    beats = []
    for row in range(GRID_ROWS):
        for j in range(GRID_COLUMNS // 4):
            data = 0
            for p in range(4):
                column = 4 * j + p
                cell = normalize(accumulator.weight[row][column], accumulator.total[row][column])
                data |= cell << (16 * p)
            beats.append([0, 0, data])
    beats[0][1] = 1
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# Tiles

IRQ_TILE_DONE = 1
IRQ_TILE_ERROR = 2
IRQ_SINGULAR = 4
IRQ_CLAMPED = 8
IRQ_UNCONVERGED = 16


@dataclass
class Header:
    coarse_x: int
    coarse_y: int
    index: int
    tag: int


@dataclass
class TileResult:
    tag: int
    frames: list
    singular: bool
    clamped: list
    unconverged: list
    iterations: list
    shifts: list
    coarse: list
    estimates: list
    inverse: Inverse
    accumulator: Accumulator
    beats: list

    def shift_register(self, f):
        x = (self.coarse[f][0] * 256 + self.shifts[f][0]) & 0xFFFF
        y = (self.coarse[f][1] * 256 + self.shifts[f][1]) & 0xFFFF
        return (y << 16) | x

    def flags_register(self):
        value = int(self.singular)
        for f, hit in enumerate(self.clamped):
            value |= int(hit) << (8 + f)
        for f, mark in enumerate(self.unconverged):
            value |= int(mark) << (16 + f)
        return value

    def interrupts(self):
        value = IRQ_TILE_DONE
        if self.singular:
            value |= IRQ_SINGULAR
        if any(self.clamped):
            value |= IRQ_CLAMPED
        if any(self.unconverged):
            value |= IRQ_UNCONVERGED
        return value

    def iterations_register(self):
        value = 0
        for f, count in enumerate(self.iterations):
            value |= count << (3 * f)
        return value

    def result_words(self):
        words = [self.tag, self.flags_register(), self.iterations_register()]
        words += [self.shift_register(f) for f in range(FRAMES)]
        return words


def decode_header(data):
    return Header(signed(data, 8), signed(data >> 8, 8), (data >> 16) & 7, (data >> 32) & 0xFFFF)


def decode_pixels(data):
    return [(data >> (16 * p)) & 0xFFF for p in range(4)]


def process_tile(headers, frames, registers):
    lam = max(registers["lambda"] & 0xFFFF_FFFF, 1)
    threshold = registers["threshold"] & 0xFF
    det_floor = registers["det_floor"] & 0xFFFF_FFFF
    reference = frames[0]
    template = gradients(reference)
    inverse = invert(*hessian(reference), lam, det_floor)

    accumulator = Accumulator()
    splat(accumulator, reference, 0, 0)
    estimates = [None]
    shifts = [(0, 0)]
    iterations = [0]
    clamped = [False]
    unconverged = [False]
    for f in range(1, FRAMES):
        result = estimate_frame(reference, frames[f], inverse, threshold, template)
        splat(accumulator, frames[f], result.px, result.py)
        estimates.append(result)
        shifts.append((result.px, result.py))
        iterations.append(result.iterations)
        clamped.append(result.clamped)
        unconverged.append(result.unconverged)

    coarse = [(header.coarse_x, header.coarse_y) for header in headers]
    return TileResult(headers[0].tag, frames, inverse.singular, clamped, unconverged, iterations, shifts, coarse,
                      estimates, inverse, accumulator, output_beats(accumulator))


# Input framing

@dataclass
class StreamResult:
    beats: list
    tiles: list
    errors: int
    dropped: int
    events: list

    def interrupts(self):
        # IRQ_STATUS with nothing cleared since the core reset
        value = IRQ_TILE_ERROR if self.errors else 0
        for tile in self.tiles:
            value |= tile.interrupts()
        return value


def process_stream(beats, registers):
    """Apply the input framing rules to (tlast, tuser, tdata) beats and process every whole tile.

    An offending beat is offered again to the idle state after the error. So a frame-0 header is kept
    as the first header of the next tile, and any other offending beat is dropped and counted in
    DROPPED_BEATS, like every beat that arrives while no tile is open.
    """
    output = []
    tiles = []
    errors = 0
    dropped = 0
    events = []
    expected = 0
    inside = False
    count = 0
    headers = []
    frames = []
    frame = []

    for number, (tlast, tuser, data) in enumerate(beats):
        while True:
            if not inside and expected == 0:
                if tuser and (data >> 16) & 7 == 0:
                    headers = [decode_header(data)]
                    frames = []
                    frame = []
                    inside = True
                    count = 0
                    events.append((number, "tile start, tag 0x%04x" % headers[0].tag))
                else:
                    dropped = min(dropped + 1, 0xFFFF_FFFF)
                    events.append((number, "dropped"))
                break

            if not inside:
                if tuser and (data >> 16) & 7 == expected:
                    headers.append(decode_header(data))
                    frame = []
                    inside = True
                    count = 0
                    break
                reason = "pixel beat" if not tuser else "header index %d" % ((data >> 16) & 7)
                events.append((number, "error: %s while expecting header %d" % (reason, expected)))
                errors = (errors + 1) & 0xFFFF_FFFF
                expected = 0
                continue

            if tuser:
                events.append((number, "error: header inside frame %d at beat %d" % (expected, count + 1)))
                errors = (errors + 1) & 0xFFFF_FFFF
                expected = 0
                inside = False
                continue

            count += 1
            if tlast and count < FRAME_BEATS:
                events.append((number, "error: tlast on beat %d of frame %d" % (count, expected)))
            elif not tlast and count == FRAME_BEATS:
                events.append((number, "error: no tlast on beat %d of frame %d" % (count, expected)))
            else:
                frame.extend(decode_pixels(data))
                if count == FRAME_BEATS:
                    frames.append([frame[WIDTH * y:WIDTH * (y + 1)] for y in range(HEIGHT)])
                    inside = False
                    expected += 1
                    if expected == FRAMES:
                        tile = process_tile(headers, frames, registers)
                        tiles.append(tile)
                        output.extend(tile.beats)
                        events.append((number, "tile done, tag 0x%04x" % tile.tag))
                        expected = 0
                break
            errors = (errors + 1) & 0xFFFF_FFFF
            expected = 0
            inside = False

    return StreamResult(output, tiles, errors, dropped, events)


# Vector files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def unpack_beat(value):
    return ((value >> 65) & 1, (value >> 64) & 1, value & ((1 << 64) - 1))


def pack_beat(beat):
    tlast, tuser, data = beat
    return (tlast << 65) | (tuser << 64) | data


def load_case(folder):
    folder = Path(folder)
    beats = [unpack_beat(value) for value in read_hex(folder / "stimulus.hex")]
    meta = read_hex(folder / "meta.hex")
    registers = {"lambda": meta[2], "threshold": meta[3], "det_floor": meta[4]}
    return beats, registers


# Debug dump

def print_inverse(inverse):
    print("H      xx %d  xy %d  yy %d  (lambda %d)" % (inverse.hxx, inverse.hxy, inverse.hyy, inverse.lam))
    print("a d c  %d %d %d  s_h %d" % (inverse.a, inverse.d, inverse.c, inverse.s_h))
    print("a1 d1 c1  %d %d %d" % (inverse.a1, inverse.d1, inverse.c1))
    print("det1   %d (0x%x)  k %d  rq %d  singular %d" % (inverse.det1, inverse.det1, inverse.k, inverse.rq,
                                                           inverse.singular))
    print("m      xx %d  xy %d  yy %d  s_m %d" % (inverse.m_xx, inverse.m_xy, inverse.m_yy, inverse.s_m))
    print("mm     xx %d  xy %d  yy %d  E %d" % (inverse.mm_xx, inverse.mm_xy, inverse.mm_yy, inverse.E))


def print_frame(tile, f, cells):
    print()
    print("frame %d  coarse (%d, %d)  p (%d, %d)  iterations %d  clamped %d  unconverged %d  SHIFT_%d 0x%08x"
          % (f, tile.coarse[f][0], tile.coarse[f][1], tile.shifts[f][0], tile.shifts[f][1],
             tile.iterations[f], tile.clamped[f], tile.unconverged[f], f, tile.shift_register(f)))
    if tile.estimates[f] is not None:
        for n, step in enumerate(tile.estimates[f].steps, 1):
            print("  it %d  p_in (%d, %d)  b (%d, %d)  s_b %d  bb (%d, %d)" % (
                n, step.px_in, step.py_in, step.bx, step.by, step.s_b, step.bbx, step.bby))
            print("        t (%d, %d)  sh %d  dp (%d, %d)  p (%d, %d)%s" % (
                step.tx, step.ty, step.sh, step.dpx, step.dpy, step.px, step.py, "  clamped" if step.clamped else ""))
    if cells:
        px, py = tile.shifts[f]
        print("  qx %d  qy %d" % ((px + 8) >> 4, (py + 8) >> 4))
        for n, item in enumerate(splat_contributions(tile.frames[f], px, py)):
            if n >= cells:
                break
            x, y, row, column, weight, product = item
            bank, address = bank_location(row, column)
            print("  pixel (%d, %d) -> cell (%d, %d) bank %d address %d weight %d product %d"
                  % (x, y, row, column, bank, address, weight, product))


def dump(arguments):
    beats, registers = load_case(arguments.case)
    result = process_stream(beats, registers)
    tile = result.tiles[arguments.tile]
    print("tile %d of %d  tag 0x%04x  LAST_FLAGS 0x%08x  LAST_ITERATIONS 0x%08x  interrupts 0x%x"
          % (arguments.tile, len(result.tiles), tile.tag, tile.flags_register(), tile.iterations_register(),
             tile.interrupts()))
    print("registers  LAMBDA 0x%08x  THRESHOLD %d  DET_FLOOR 0x%08x"
          % (registers["lambda"], registers["threshold"], registers["det_floor"]))
    print_inverse(tile.inverse)
    frames = range(FRAMES) if arguments.frame is None else [arguments.frame]
    for f in frames:
        print_frame(tile, f, arguments.cells)
    if arguments.grid:
        print()
        for row in range(GRID_ROWS):
            for column in range(GRID_COLUMNS):
                weight = tile.accumulator.weight[row][column]
                total = tile.accumulator.total[row][column]
                bank, address = bank_location(row, column)
                print("cell (%d, %d) bank %d address %d word 0x%08x out 0x%04x"
                      % (row, column, bank, address, bank_word(weight, total), normalize(weight, total)))


def trace(arguments):
    beats, registers = load_case(arguments.case)
    result = process_stream(beats, registers)
    for number, text in result.events:
        if text != "dropped" or arguments.drops:
            print("beat %d  %s" % (number, text))
    print("tiles %d  errors %d  dropped %d  output beats %d  IRQ_STATUS 0x%x"
          % (len(result.tiles), result.errors, result.dropped, len(result.beats), result.interrupts()))


def main():
    parser = argparse.ArgumentParser(description="Woolly-SRS reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    dump_parser = commands.add_parser("dump", help="intermediate values of one completed tile")
    dump_parser.add_argument("case", help="case folder with stimulus.hex and meta.hex")
    dump_parser.add_argument("tile", type=int, help="completed tile number, from 0")
    dump_parser.add_argument("--frame", type=int, help="only this frame")
    dump_parser.add_argument("--cells", type=int, default=0, help="list the first N splat contributions")
    dump_parser.add_argument("--grid", action="store_true", help="list every accumulated cell")
    dump_parser.set_defaults(handler=dump)

    trace_parser = commands.add_parser("trace", help="framing events of a stimulus")
    trace_parser.add_argument("case", help="case folder with stimulus.hex and meta.hex")
    trace_parser.add_argument("--drops", action="store_true", help="list every dropped beat")
    trace_parser.set_defaults(handler=trace)

    arguments = parser.parse_args()
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
