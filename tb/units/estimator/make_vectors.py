#!/usr/bin/env python3
"""Write estimator unit vectors from the case folders and a few synthetic tiles."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import srs_model as model  # noqa: E402


def word(value, bits):
    return value & ((1 << bits) - 1)


def tile_words(registers, frames, inverse, estimates):
    words = [registers["lambda"], registers["threshold"], registers["det_floor"]]
    words += [pixel for row in frames[0] for pixel in row]
    words += [word(inverse.a, 40), word(inverse.c, 40), word(inverse.d, 40)]
    words += [inverse.det1, word(inverse.mm_xx, 18), word(inverse.mm_xy, 18), word(inverse.mm_yy, 18)]
    words += [word(inverse.E, 8), int(inverse.singular)]
    for f in range(1, model.FRAMES):
        result = estimates[f]
        words += [pixel for row in frames[f] for pixel in row]
        words += [result.iterations, word(result.px, 12), word(result.py, 12)]
        for n in range(model.MAX_ITERATIONS):
            if n < len(result.steps):
                step = result.steps[n]
                words += [word(step.bx, 40), word(step.by, 40), word(step.dpx, 12), word(step.dpy, 12),
                          word(step.px, 12), word(step.py, 12)]
            else:
                words += [0] * 6
        words += [int(result.clamped), int(result.unconverged)]
    return words


def case_tiles(folder):
    beats, registers = model.load_case(folder)
    result = model.process_stream(beats, registers)
    for tile in result.tiles:
        yield registers, tile.frames, tile.inverse, tile.estimates


def synthetic_tiles(seed):
    # Noise frames drive b far from the template, so dp saturates and p reaches the clamp.
    # Diagonal stripes with lambda = 1 give det1 = 1 and the left-shift branch of dp.
    rng = random.Random(seed)
    tiles = []
    noise = [[[rng.randrange(4096) for _ in range(model.WIDTH)] for _ in range(model.HEIGHT)]
             for _ in range(model.FRAMES)]
    tiles.append(({"lambda": 1, "threshold": 0, "det_floor": 0xFFFF_FFFF}, noise))
    for period, lam in ((4, 1), (6, 3)):
        frames = []
        for f in range(model.FRAMES):
            offset = rng.randrange(period)
            frames.append([[4000 if (x + y + offset) % period < period // 2 else 100
                            for x in range(model.WIDTH)] for y in range(model.HEIGHT)])
        tiles.append(({"lambda": lam, "threshold": 1, "det_floor": 0x1000_0000}, frames))
    # A faint reference against loud current frames saturates dp and drives p to the clamp.
    faint = [[2048 + (x * 3 + y * 5) % 7 for x in range(model.WIDTH)] for y in range(model.HEIGHT)]
    tiles.append(({"lambda": 1, "threshold": 0, "det_floor": 0x1000_0000}, [faint] + noise[1:]))
    # Diagonal stripes with two disturbed pixels clamp det1 to 1 but keep t nonzero, so dp takes
    # the left shift.
    near = [[4000 if (x + y) % 4 < 2 else 100 for x in range(model.WIDTH)] for y in range(model.HEIGHT)]
    disturb = random.Random(0)
    for _ in range(2):
        x = disturb.randrange(model.WIDTH)
        y = disturb.randrange(model.HEIGHT)
        near[y][x] += disturb.choice([-1, 1]) * disturb.randrange(1, 50)
    tiles.append(({"lambda": 1, "threshold": 0, "det_floor": 0x1000_0000}, [near] + noise[1:]))
    flat = [[[2048 + ((x * 7 + y * 3 + f) % 5) for x in range(model.WIDTH)] for y in range(model.HEIGHT)]
            for f in range(model.FRAMES)]
    tiles.append(({"lambda": 0x0010_0000, "threshold": 255, "det_floor": 0}, flat))
    for registers, frames in tiles:
        inverse = model.invert(*model.hessian(frames[0]), registers["lambda"], registers["det_floor"])
        template = model.gradients(frames[0])
        estimates = [None] + [model.estimate_frame(frames[0], frames[f], inverse, registers["threshold"], template)
                              for f in range(1, model.FRAMES)]
        yield registers, frames, inverse, estimates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="vector file to write")
    parser.add_argument("--case", help="case folder, else the synthetic tiles")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected dp bit (check of the bench)")
    arguments = parser.parse_args()

    tiles = list(case_tiles(arguments.case) if arguments.case else synthetic_tiles(arguments.seed))
    words = [len(tiles)]
    for tile in tiles:
        words += tile_words(*tile)
    if arguments.corrupt:
        # first tile, frame 1, first iteration dpx
        index = 1 + 3 + 768 + 9 + 768 + 3 + 2
        words[index] ^= 1
    Path(arguments.output).write_text("".join("%016x\n" % w for w in words))
    print("%s: %d tiles" % (arguments.output, len(tiles)))


if __name__ == "__main__":
    main()
