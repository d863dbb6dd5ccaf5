#!/usr/bin/env python3
"""Writes splat and normalize vectors for the accumulation testbench from the reference model.

Usage: make_vectors.py FOLDER [--seed N] [--tiles N]. The bench reads them with +vectors=FOLDER.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import srs_model  # noqa: E402

EDGE_SHIFTS = [64, -64, 511, -511, 0, 8, -8, 7, -9, 448]


def make_tile(generator, tile):
    frames = []
    shifts = []
    for frame in range(srs_model.FRAMES):
        if tile % 3 == 1:
            pixels = [[4095] * srs_model.WIDTH for _ in range(srs_model.HEIGHT)]
        else:
            pixels = [[generator.randrange(4096) for _ in range(srs_model.WIDTH)] for _ in range(srs_model.HEIGHT)]
        if frame == 0:
            shift = (0, 0)
        elif tile == 0:
            shift = (EDGE_SHIFTS[frame - 1], EDGE_SHIFTS[(frame + 3) % 10])
        else:
            shift = (generator.randint(-511, 511), generator.randint(-511, 511))
        frames.append(pixels)
        shifts.append(shift)
    return frames, shifts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=3)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    pixel_lines = []
    shift_lines = []
    bank_lines = []
    beat_lines = []

    for tile in range(arguments.tiles):
        frames, shifts = make_tile(generator, tile)
        accumulator = srs_model.Accumulator()
        for pixels, (px, py) in zip(frames, shifts):
            srs_model.splat(accumulator, pixels, px, py)
            pixel_lines += [f"{value:03x}" for row in pixels for value in row]
            shift_lines.append(f"{py & 0xFFFF:04x}{px & 0xFFFF:04x}")

        # bank words in bank-major order, word b*256 + address
        words = [[0] * 256 for _ in range(srs_model.BANK_COUNT)]
        for row in range(srs_model.GRID_ROWS):
            for column in range(srs_model.GRID_COLUMNS):
                bank, address = srs_model.bank_location(row, column)
                words[bank][address] = srs_model.bank_word(accumulator.weight[row][column],
                                                           accumulator.total[row][column])
        bank_lines += [f"{word:08x}" for bank in words for word in bank]
        beat_lines += [f"{srs_model.pack_beat(beat):017x}" for beat in srs_model.output_beats(accumulator)]

    for name, lines in (("pixels.hex", pixel_lines), ("shifts.hex", shift_lines),
                        ("banks.hex", bank_lines), ("beats.hex", beat_lines)):
        (folder / name).write_text("\n".join(lines) + "\n")
    (folder / "tiles.hex").write_text(f"{arguments.tiles:08x}\n")


if __name__ == "__main__":
    main()
