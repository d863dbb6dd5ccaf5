"""Checks of the reference model against a second, array-based reading of its arithmetic."""

import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import srs_model as model  # noqa: E402


# Array versions of the arithmetic

def array_inverse(reference, lam, det_floor):
    r = np.array(reference, dtype=np.int64)
    gx = r[2:22, 3:31] - r[2:22, 1:29]
    gy = r[3:23, 2:30] - r[1:21, 2:30]
    hxx = int(np.sum(gx * gx))
    hxy = int(np.sum(gx * gy))
    hyy = int(np.sum(gy * gy))
    a = hxx + lam
    d = hyy + lam
    s_h = max(0, len(bin(max(a, d))) - 2 - 18)
    a1 = a // 2 ** s_h
    d1 = d // 2 ** s_h
    c1 = hxy // 2 ** s_h
    det1 = max(1, a1 * d1 - c1 * c1)
    k = len(bin(det1)) - 2
    rq = 2 ** (k + 17) // det1
    m = [d1 * rq, -c1 * rq, a1 * rq]
    s_m = max(0, len(bin(max(abs(v) for v in m))) - 2 - 17)
    mm = [v // 2 ** s_m for v in m]
    return gx, gy, (hxx, hxy, hyy), det1, mm, k + 17 + s_h - s_m, det1 < det_floor


def array_step(reference, current, gx, gy, mm, exponent, px, py):
    r = np.array(reference, dtype=np.int64)
    i = np.array(current, dtype=np.int64)
    fx = px % 256
    fy = py % 256
    x0 = 2 + (px - fx) // 256
    y0 = 2 + (py - fy) // 256
    top = i[y0:y0 + 20, x0:x0 + 28] * (256 - fx) + i[y0:y0 + 20, x0 + 1:x0 + 29] * fx
    bottom = i[y0 + 1:y0 + 21, x0:x0 + 28] * (256 - fx) + i[y0 + 1:y0 + 21, x0 + 1:x0 + 29] * fx
    w = np.floor_divide(top * (256 - fy) + bottom * fy + 2048, 4096)
    e = w - 16 * r[2:22, 2:30]
    bx = int(np.sum(gx * e))
    by = int(np.sum(gy * e))
    s_b = max(0, len(bin(max(abs(bx), abs(by)))) - 2 - 17)
    bbx = bx // 2 ** s_b
    bby = by // 2 ** s_b
    t = (mm[0] * bbx + mm[1] * bby, mm[1] * bbx + mm[2] * bby)
    sh = exponent - s_b - 5
    assert 1 <= sh <= 62
    dp = [min(2047, max(-2048, (v + 2 ** (sh - 1)) // 2 ** sh)) for v in t]
    return dp


def array_tile(frames, registers):
    lam = max(1, registers["lambda"])
    gx, gy, h, det1, mm, exponent, singular = array_inverse(frames[0], lam, registers["det_floor"])
    weight = np.zeros((48 + 12, 64 + 12), dtype=np.int64)
    total = np.zeros_like(weight)
    shifts = [(0, 0)]
    iterations = [0]
    clamped = [False]
    unconverged = [False]
    for f in range(1, 8):
        px = 0
        py = 0
        hit = False
        settled = False
        for n in range(1, 5):
            dpx, dpy = array_step(frames[0], frames[f], gx, gy, mm, exponent, px, py)
            hit = hit or max(abs(px - dpx), abs(py - dpy)) > 511
            px = min(511, max(-511, px - dpx))
            py = min(511, max(-511, py - dpy))
            threshold = registers["threshold"]
            settled = bool(threshold) and abs(dpx) <= threshold and abs(dpy) <= threshold
            if settled:
                break
        shifts.append((px, py))
        iterations.append(n)
        clamped.append(hit)
        unconverged.append(n == 4 and bool(registers["threshold"]) and not settled)

    # splat into a grid with a margin of six cells, then crop
    for f in range(8):
        values = np.array(frames[f], dtype=np.int64)
        qx = (shifts[f][0] + 8) // 16
        qy = (shifts[f][1] + 8) // 16
        for y in range(24):
            uy = 16 * y - qy
            for x in range(32):
                ux = 16 * x - qx
                wx = np.array([8 - ux % 8, 8, ux % 8])
                wy = np.array([8 - uy % 8, 8, uy % 8])
                block = np.outer(wy, wx)
                rows = slice(uy // 8 + 6, uy // 8 + 9)
                columns = slice(ux // 8 + 6, ux // 8 + 9)
                weight[rows, columns] += block
                total[rows, columns] += block * values[y, x]
    weight = weight[6:54, 6:70]
    total = total[6:54, 6:70]
    out = np.where(weight == 0, 0, (32 * total + weight) // (2 * np.maximum(weight, 1)))
    return h, det1, singular, shifts, iterations, clamped, unconverged, weight, total, out


def frames_of(tile):
    return [tile.frames[f] for f in range(8)]


def beat_cells(beats):
    cells = []
    for _, _, data in beats:
        cells += [(data >> (16 * p)) & 0xFFFF for p in range(4)]
    return np.array(cells).reshape(48, 64)


class ArithmeticTest(unittest.TestCase):
    def test_round_shift(self):
        self.assertEqual(model.round_shift(5, 1), 3)
        self.assertEqual(model.round_shift(-5, 1), -2)
        self.assertEqual(model.round_shift(-6, 2), -1)
        self.assertEqual(model.round_shift(3, 0), 3)
        self.assertEqual(model.round_shift(-3, -2), -12)
        self.assertEqual(model.round_shift(1 << 70, 63), 0)

    def test_normalize(self):
        self.assertEqual(model.normalize(0, 0), 0)
        self.assertEqual(model.normalize(512, 512 * 4095), 65520)
        self.assertEqual(model.normalize(3, 1), 5)

    def test_bank_map_covers_each_word_once(self):
        places = {model.bank_location(r, c) for r in range(48) for c in range(64)}
        self.assertEqual(len(places), 48 * 64)
        self.assertEqual({bank for bank, _ in places}, set(range(12)))
        self.assertTrue(all(0 <= address < 256 for _, address in places))

    def test_tiles_match_array_version(self):
        for name in ("random", "stripes", "edges", "clamp", "threshold"):
            beats, registers = model.load_case(ROOT / "tests" / "cases" / name)
            for tile in model.process_stream(beats, registers).tiles:
                with self.subTest(case=name, tag=tile.tag):
                    h, det1, singular, shifts, iterations, clamped, unconverged, weight, total, out = array_tile(
                        frames_of(tile), registers)
                    self.assertEqual((tile.inverse.hxx, tile.inverse.hxy, tile.inverse.hyy), h)
                    self.assertEqual(tile.inverse.det1, det1)
                    self.assertEqual(tile.singular, singular)
                    self.assertEqual(tile.shifts, shifts)
                    self.assertEqual(tile.iterations, iterations)
                    self.assertEqual(tile.clamped, clamped)
                    self.assertEqual(tile.unconverged, unconverged)
                    self.assertTrue(np.array_equal(np.array(tile.accumulator.weight), weight))
                    self.assertTrue(np.array_equal(np.array(tile.accumulator.total), total))
                    self.assertTrue(np.array_equal(beat_cells(tile.beats), out))
                    self.assertLessEqual(int(weight.max()), 512)
                    self.assertLess(int(total.max()), 1 << 21)


class ConvergenceTest(unittest.TestCase):
    def run_scene(self, scene, shifts, threshold=0):
        frames = [generate.render(scene, sx, sy) for sx, sy in shifts]
        tile = model.process_tile([model.Header(0, 0, f, 1) for f in range(8)], frames,
                                  dict(model.DEFAULT_REGISTERS, threshold=threshold))
        return tile

    def test_textured_tiles_converge(self):
        rng = np.random.default_rng(3)
        for _ in range(4):
            shifts = generate.random_shifts(rng)
            tile = self.run_scene(generate.texture(rng), shifts, threshold=2)
            self.assertFalse(tile.singular)
            for f in range(1, 8):
                self.assertLess(abs(tile.shifts[f][0] / 256 + shifts[f][0]), 0.05)
                self.assertLess(abs(tile.shifts[f][1] / 256 + shifts[f][1]), 0.05)

    def test_residual_shifts_near_two_pixels(self):
        # The stream format allows any residual below two pixels, so the clamp must not hold p short of it.
        rng = np.random.default_rng(5)
        residuals = (1.95, -1.95, 1.99, -1.99, 1.9, -1.9, 1.96)
        shifts = [(0.0, 0.0)] + [(residuals[f], -residuals[(f + 3) % 7]) for f in range(7)]
        tile = self.run_scene(generate.texture(rng), shifts, threshold=2)
        self.assertFalse(tile.singular)
        for f in range(1, 8):
            with self.subTest(frame=f, shift=shifts[f]):
                self.assertLess(abs(tile.shifts[f][0] / 256 + shifts[f][0]), 0.05)
                self.assertLess(abs(tile.shifts[f][1] / 256 + shifts[f][1]), 0.05)

    def test_stripes_hold_the_unobservable_axis(self):
        rng = np.random.default_rng(4)
        shifts = generate.random_shifts(rng, 1.2)
        for direction in ("vertical", "horizontal", "diagonal"):
            tile = self.run_scene(generate.stripes(direction), shifts)
            self.assertTrue(tile.singular)
            for f in range(1, 8):
                px, py = tile.shifts[f]
                sx, sy = shifts[f]
                if direction == "vertical":
                    self.assertEqual(py, 0)
                    self.assertLess(abs(px / 256 + sx), 0.06)
                elif direction == "horizontal":
                    self.assertEqual(px, 0)
                    self.assertLess(abs(py / 256 + sy), 0.06)
                else:
                    self.assertEqual(px, py)
                    self.assertLess(abs(px / 256 + (sx + sy) / 2), 0.06)


def plain_tile(tag, value=100):
    beats = []
    for f in range(8):
        beats.append((0, 1, (tag << 32) | (f << 16)))
        data = sum(value << (16 * p) for p in range(4))
        beats += [(int(b == 191), 0, data) for b in range(192)]
    return beats


class ClampTest(unittest.TestCase):
    def case_tiles(self, name):
        beats, registers = model.load_case(ROOT / "tests" / "cases" / name)
        return model.process_stream(beats, registers)

    def test_flags_follow_the_updates(self):
        for name in ("random", "edges", "clamp"):
            for tile in self.case_tiles(name).tiles:
                self.assertFalse(tile.clamped[0])
                for f in range(1, 8):
                    steps = tile.estimates[f].steps
                    hit = any(step.px != step.px_in - step.dpx or step.py != step.py_in - step.dpy for step in steps)
                    with self.subTest(case=name, tag=tile.tag, frame=f):
                        self.assertEqual(tile.clamped[f], hit)
                        self.assertEqual(tile.flags_register() >> (8 + f) & 1, int(hit))

    def test_faint_reference_clamps_every_frame(self):
        tile = self.case_tiles("edges").tiles[2]
        self.assertEqual(tile.flags_register() & 0xFFFF, 0xFE01)
        self.assertEqual(tile.interrupts() & ~model.IRQ_UNCONVERGED,
                         model.IRQ_TILE_DONE | model.IRQ_SINGULAR | model.IRQ_CLAMPED)

    def test_clamp_case(self):
        # The flag tells of any clamped update, so a frame that comes back inside the limit keeps it.
        result = self.case_tiles("clamp")
        clamped, plain, limit = result.tiles
        self.assertTrue(any(clamped.clamped) and not all(clamped.clamped[1:]))
        self.assertFalse(any(plain.clamped))
        returned = [f for f in range(1, 8) if clamped.clamped[f] and max(map(abs, clamped.shifts[f])) < 511]
        self.assertTrue(returned)
        self.assertEqual(plain.flags_register(), 0)
        self.assertEqual(clamped.interrupts() & ~model.IRQ_UNCONVERGED, model.IRQ_TILE_DONE | model.IRQ_CLAMPED)
        self.assertEqual(plain.interrupts(), model.IRQ_TILE_DONE)
        self.assertEqual(result.errors, 1)
        self.assertEqual(result.interrupts() & ~model.IRQ_UNCONVERGED,
                         model.IRQ_TILE_DONE | model.IRQ_TILE_ERROR | model.IRQ_CLAMPED)

        # Updates that end exactly on +-511 are no clamp, and those on +-512 are
        ends = {}
        for f in range(1, 8):
            for step in limit.estimates[f].steps:
                end = max(abs(step.px_in - step.dpx), abs(step.py_in - step.dpy))
                ends.setdefault(end, set()).add((f, step.clamped))
        self.assertTrue(all(not hit for _, hit in ends[511]))
        self.assertTrue(all(hit for _, hit in ends[512]))
        self.assertTrue({f for f, _ in ends[511]} - {f for f in range(8) if limit.clamped[f]})

    def test_no_clamp_at_the_limit_itself(self):
        frame = [[0] * 32 for _ in range(24)]
        inverse = model.invert(1, 0, 1, 1, 0)
        step = model.iterate(frame, frame, [], inverse, 511, -511)
        self.assertEqual((step.dpx, step.dpy, step.px, step.py), (0, 0, 511, -511))
        self.assertFalse(step.clamped)


def last_step(estimate):
    return max(abs(estimate.steps[-1].dpx), abs(estimate.steps[-1].dpy))


class UnconvergedTest(unittest.TestCase):
    def case_result(self, name):
        beats, registers = model.load_case(ROOT / "tests" / "cases" / name)
        return model.process_stream(beats, registers), registers["threshold"]

    def case_tiles_of(self, name):
        return self.case_result(name)[0].tiles

    def test_marks_follow_the_last_update(self):
        for name in generate.CASE_SETTINGS:
            result, threshold = self.case_result(name)
            for tile in result.tiles:
                self.assertFalse(tile.unconverged[0])
                self.assertEqual(tile.flags_register() >> 16 & 1, 0)
                self.assertEqual(tile.flags_register() >> 24, 0)
                for f in range(1, 8):
                    estimate = tile.estimates[f]
                    mark = estimate.iterations == 4 and threshold != 0 and last_step(estimate) > threshold
                    with self.subTest(case=name, tag=tile.tag, frame=f):
                        self.assertEqual(tile.unconverged[f], mark)
                        self.assertEqual(tile.flags_register() >> (16 + f) & 1, int(mark))
                self.assertEqual(bool(tile.interrupts() & model.IRQ_UNCONVERGED), any(tile.unconverged))

    def test_edges_case_has_frames_unconverged_on_the_clamp(self):
        tile = self.case_tiles_of("edges")[2]
        self.assertEqual(tile.iterations[1:], [4] * 7)
        self.assertEqual(tile.unconverged[1:], [True] * 7)
        self.assertTrue(any(estimate.clamped for estimate in tile.estimates[1:]))
        self.assertEqual(tile.flags_register(), 0xFEFE01)
        self.assertEqual(tile.interrupts(), model.IRQ_TILE_DONE | model.IRQ_SINGULAR | model.IRQ_CLAMPED
                         | model.IRQ_UNCONVERGED)

    def test_threshold_case(self):
        # A fourth update that ends exactly on THRESHOLD passes the stop test, and one a step above fails it
        result, threshold = self.case_result("threshold")
        self.assertEqual(threshold, 3)
        settled, marked = result.tiles
        for tile in result.tiles:
            ends = {last_step(tile.estimates[f]) for f in range(1, 8) if tile.iterations[f] == 4}
            self.assertIn(threshold, ends)
            self.assertLess(min(tile.iterations[1:]), 4)
        exact = [f for f in range(1, 8) if settled.iterations[f] == 4 and last_step(settled.estimates[f]) == threshold]
        self.assertTrue(exact)
        self.assertFalse(any(settled.unconverged))
        self.assertEqual(settled.flags_register(), 0)
        self.assertEqual(settled.interrupts(), model.IRQ_TILE_DONE)
        four = [f for f in range(1, 8) if marked.iterations[f] == 4]
        above = [f for f in four if last_step(marked.estimates[f]) == threshold + 1]
        exact = [f for f in four if last_step(marked.estimates[f]) == threshold]
        self.assertTrue(above and exact)
        self.assertTrue(all(marked.unconverged[f] for f in above))
        self.assertFalse(any(marked.unconverged[f] for f in exact))
        self.assertEqual(marked.interrupts(), model.IRQ_TILE_DONE | model.IRQ_UNCONVERGED)
        self.assertEqual((result.errors, result.dropped), (1, 1))

    def test_threshold_zero_marks_nothing(self):
        result, _ = self.case_result("threshold")
        tile = result.tiles[1]
        zero = model.process_tile([model.Header(0, 0, f, 1) for f in range(8)], tile.frames,
                                  dict(model.DEFAULT_REGISTERS, threshold=0))
        self.assertEqual(zero.iterations[1:], [4] * 7)
        self.assertTrue(all(last_step(zero.estimates[f]) > 0 for f in range(1, 8)))
        self.assertFalse(any(zero.unconverged))
        self.assertEqual(zero.flags_register() >> 16, 0)
        self.assertEqual(zero.interrupts() & model.IRQ_UNCONVERGED, 0)

    def test_early_stop_is_never_marked(self):
        frame = [[(x * 37 + y * 91) % 4096 for x in range(32)] for y in range(24)]
        inverse = model.invert(*model.hessian(frame), 0x0010_0000, 0)
        estimate = model.estimate_frame(frame, frame, inverse, 1)
        self.assertEqual((estimate.iterations, estimate.unconverged), (1, False))
        for name in generate.CASE_SETTINGS:
            for tile in self.case_tiles_of(name):
                for f in range(1, 8):
                    if tile.iterations[f] < 4:
                        self.assertFalse(tile.unconverged[f])

    def test_stop_test_at_and_above_threshold(self):
        step = model.Iteration(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, -3, 3, 0, 0, False)
        self.assertTrue(model.converged(step, 3))
        self.assertFalse(model.converged(step, 2))
        self.assertFalse(model.converged(step, 0))
        step.dpy = -4
        self.assertFalse(model.converged(step, 3))
        self.assertTrue(model.converged(step, 4))


class FramingTest(unittest.TestCase):
    def run_stream(self, beats):
        return model.process_stream(beats, model.DEFAULT_REGISTERS)

    def test_stray_beats_are_dropped(self):
        stream = [(0, 0, 5), (1, 0, 5), (0, 1, 3 << 16)] + plain_tile(7)
        result = self.run_stream(stream)
        self.assertEqual((len(result.tiles), result.errors, result.dropped), (1, 0, 3))
        self.assertEqual(len(result.beats), 768)
        self.assertEqual(result.beats[0][:2], (0, 1))
        self.assertEqual(result.beats[-1][:2], (1, 0))

    def test_short_frame(self):
        tile = plain_tile(1)
        stream = tile[:193 + 50] + [(1, 0, 0)] + tile[193 + 51:] + plain_tile(2)
        result = self.run_stream(stream)
        # the offending beat and the 142 + 6 * 193 beats after it are dropped
        self.assertEqual((len(result.tiles), result.errors, result.dropped), (1, 1, 1 + 142 + 6 * 193))
        self.assertEqual(result.tiles[0].tag, 2)

    def test_wrong_index_and_missing_tlast(self):
        tile = plain_tile(1)
        wrong = tile[:386] + [(0, 1, (1 << 32) | (4 << 16))] + plain_tile(2)
        result = self.run_stream(wrong)
        self.assertEqual((len(result.tiles), result.errors, result.dropped), (1, 1, 1))
        missing = tile[:385] + [(0, 0, 0)] + plain_tile(3)
        result = self.run_stream(missing)
        self.assertEqual((len(result.tiles), result.errors, result.dropped), (1, 1, 1))

    def test_frame_zero_header_restarts(self):
        tile = plain_tile(1)
        for cut in (193 * 3, 193 * 3 + 40):
            result = self.run_stream(tile[:cut] + plain_tile(2))
            self.assertEqual((len(result.tiles), result.errors, result.dropped), (1, 1, 0))
            self.assertEqual(result.tiles[0].tag, 2)

    def test_header_inside_frame_zero(self):
        tile = plain_tile(1)
        result = self.run_stream(tile[:20] + [(0, 1, 1 << 16)] + tile[20:] + plain_tile(2))
        self.assertEqual(result.errors, 1)
        self.assertEqual(result.dropped, 1 + 173 + 7 * 193)

    def test_registers_of_a_tile(self):
        headers = [model.Header(-3 + f, 2 - f, f, 0xBEEF) for f in range(8)]
        frames = [[[(x * 37 + y * 91 + f) % 4096 for x in range(32)] for y in range(24)] for f in range(8)]
        tile = model.process_tile(headers, frames, model.DEFAULT_REGISTERS)
        self.assertEqual(tile.result_words()[0], 0xBEEF)
        self.assertEqual(tile.shift_register(0), ((2 * 256) << 16) | ((-3 * 256) & 0xFFFF))
        expected = sum(n << (3 * f) for f, n in enumerate(tile.iterations))
        self.assertEqual(tile.iterations_register(), expected)
        self.assertEqual(tile.result_words()[1], tile.flags_register())
        self.assertEqual(tile.flags_register() & 0xFF, int(tile.singular))


class CommittedCasesTest(unittest.TestCase):
    def test_files_are_current(self):
        for name in generate.CASE_SETTINGS:
            _, _, files = generate.build_case(name)
            for file_name, text in files.items():
                with self.subTest(case=name, file=file_name):
                    committed = (ROOT / "tests" / "cases" / name / file_name).read_text().splitlines()
                    fresh = text.splitlines()
                    differing = [n for n, pair in enumerate(zip(committed, fresh), 1) if pair[0] != pair[1]]
                    self.assertEqual(len(committed), len(fresh), "line count differs, run tests/cases/generate.py")
                    self.assertTrue(not differing, "first differing line %d" % (differing or [0])[0])

    def test_meta_agrees_with_files(self):
        for name in generate.CASE_SETTINGS:
            folder = ROOT / "tests" / "cases" / name
            meta = model.read_hex(folder / "meta.hex")
            with self.subTest(case=name):
                self.assertEqual(meta[0], len(model.read_hex(folder / "stimulus.hex")))
                self.assertEqual(meta[7], len(model.read_hex(folder / "expected.hex")))
                self.assertEqual(meta[7], 768 * meta[1])
                self.assertEqual(11 * meta[1], len(model.read_hex(folder / "results.hex")))
                for file_name in ("stimulus.hex", "expected.hex", "results.hex", "meta.hex"):
                    first = (folder / file_name).read_text().splitlines()[0]
                    self.assertEqual(first, generate.FIRST_LINE)


if __name__ == "__main__":
    unittest.main()
