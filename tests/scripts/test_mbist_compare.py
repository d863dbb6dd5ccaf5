"""The mbist comparison of the ECO round's timing with a sign-off run's, on good and bad inputs."""

import hashlib
import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "mbist_compare.py")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MACROS = ["u_tile.u_sram_0.u_macro", "g_bank[0].u_bank.u_sram.u_macro"]
TIMED = ["A_BIST_ADDR[0]", "A_BIST_MEN"]
LAYOUT = b"DESIGN woolly_srs ;\nEND DESIGN\n"


def slacks(offset=0.0):
    """{(corner, side, pin): slack} of a small design, sign-off's when offset is 0"""
    figures = {}
    for c_index, corner in enumerate(CORNERS):
        for s_index, side in enumerate(("max", "min")):
            for m_index, macro in enumerate(MACROS):
                for p_index, pin in enumerate(TIMED):
                    value = 0.5 + 0.3 * c_index + 0.1 * s_index + 0.05 * m_index + 0.01 * p_index
                    figures[(corner, side, f"{macro}/{pin}")] = value + offset
    return figures


class MbistCompare(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = self.folder.name
        self.eco = slacks(0.003)
        self.signoff = slacks()
        self.status = {}
        self.eco_end = True
        self.signoff_end = True
        self.report_shift = 0.0

    def tearDown(self):
        self.folder.cleanup()

    def write(self):
        run = os.path.join(self.root, "signoff")
        items = []
        for corner, folder in CORNERS.items():
            path = os.path.join(run, "timing", "mbist", folder)
            os.makedirs(path, exist_ok=True)
            lines = [f"macro_pin\t{macro}/{pin}" for macro in MACROS
                     for pin in TIMED + ["A_BIST_CLK", "A_BIST_EN", "A_DIN[0]"]]
            for (c, side, pin), value in self.signoff.items():
                if c == corner:
                    role = "setup" if side == "max" else "hold"
                    lines.append(f"slack\t{side}\t{role}\t0\t{value:.6f}\t{pin}\tu_mbist.reg/Q")
            lines.append("slack\tmax\tsetup\t0\t0.070000\tu_core.reg/D\tu_core.other/Q")
            lines.append("slack\tmin\thold\t0\t0.120000\tu_core.reg/D\tu_core.other/Q")
            if self.signoff_end:
                lines.append("end")
            with open(os.path.join(path, "sta.tsv"), "w") as handle:
                handle.write("\n".join(lines) + "\n")
            items.append({"name": f"setup/mbist/{folder}", "status": "pass",
                          "text": f"{0.07 + self.report_shift:.6f} ns (at least 0), a to b"})
            items.append({"name": f"hold/mbist/{folder}", "status": "pass", "text": "0.12 ns (at least 0), a to b"})
        report = {"verdict": "PASS", "inputs": {"build/route/7_eco.def": hashlib.sha256(LAYOUT).hexdigest()},
                  "checks": {"slack": {"status": "pass", "items": items}}}
        with open(os.path.join(run, "report.json"), "w") as handle:
            json.dump(report, handle)

        lines = [f"macro\t{macro}\tRM_X" for macro in MACROS]
        for (corner, side, pin), value in self.eco.items():
            lines.append(f"slack\t{corner}\t{side}\t{'setup' if side == 'max' else 'hold'}\t{value:.6f}\t3.000000\t"
                         f"{pin}\tu_mbist.reg/Q")
        for corner in CORNERS:
            for macro in MACROS:
                for pin in TIMED + ["A_BIST_CLK", "A_BIST_EN"]:
                    name = f"{macro}/{pin}"
                    plain = {"A_BIST_CLK": "clock", "A_BIST_EN": "no_check"}.get(pin, "timed")
                    state = self.status.get((corner, name), plain)
                    lines.append(f"pin\t{corner}\t{name}\t{state}")
        if self.eco_end:
            lines.append("end")
        eco = os.path.join(self.root, "eco.tsv")
        with open(eco, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        layout = os.path.join(self.root, "layout.def")
        with open(layout, "wb") as handle:
            handle.write(LAYOUT)
        return eco, run, layout

    def run_compare(self, limit="0.01", layout=None):
        eco, run, written = self.write()
        command = [sys.executable, SCRIPT, "--eco", eco, "--signoff", run, "--macros", str(len(MACROS)),
                   "--def", layout or written]
        if limit is not None:
            command += ["--limit", limit]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_agreeing_sides_pass(self):
        code, out = self.run_compare()
        self.assertEqual(code, 0, out)
        self.assertIn("MBIST COMPARE PASS", out)
        self.assertIn("slow setup: 4 pins, largest difference -0.0030 ns", out)
        self.assertIn("fast: largest difference 0.0030 ns", out)

    def test_difference_over_limit_fails(self):
        self.eco[("fast", "min", MACROS[1] + "/A_BIST_MEN")] -= 0.02
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("over the limit", out)
        self.assertIn("largest difference +0.0170 ns", out)

    def test_pin_missing_on_eco_side_fails(self):
        del self.eco[("slow", "max", MACROS[0] + "/A_BIST_MEN")]
        code, out = self.run_compare(limit=None)
        self.assertEqual(code, 1, out)
        self.assertIn(f"slow setup {MACROS[0]}/A_BIST_MEN: sign-off", out)

    def test_pin_missing_in_signoff_fails(self):
        del self.signoff[("fast", "min", MACROS[1] + "/A_BIST_ADDR[0]")]
        code, out = self.run_compare(limit=None)
        self.assertEqual(code, 1, out)
        self.assertIn("no sign-off figure", out)

    def test_pin_constant_on_eco_side_fails(self):
        name = MACROS[0] + "/A_BIST_ADDR[0]"
        for side in ("max", "min"):
            del self.eco[("slow", side, name)]
        self.status[("slow", name)] = "constant_1"
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("ECO side constant_1", out)

    def test_unchecked_pin_timed_in_signoff_fails(self):
        self.signoff[("slow", "max", MACROS[0] + "/A_BIST_EN")] = 1.0
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn(f"slow setup {MACROS[0]}/A_BIST_EN: sign-off 1.0000 ns, ECO side no_check", out)

    def test_untimed_pin_fails(self):
        self.status[("fast", MACROS[1] + "/A_BIST_CLK")] = "untimed"
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("untimed on the ECO side", out)

    def test_unreadable_figure_fails(self):
        eco, run, layout = self.write()
        with open(eco) as handle:
            text = handle.read()
        with open(eco, "w") as handle:
            handle.write(text.replace("0.503000", "n/a", 1))
        result = subprocess.run([sys.executable, SCRIPT, "--eco", eco, "--signoff", run, "--macros", "2"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unreadable", result.stdout)
        self.assertIn("'n/a' is no number", result.stdout)

    def test_cut_short_eco_file_fails(self):
        self.eco_end = False
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("cut short", out)

    def test_cut_short_signoff_file_fails(self):
        self.signoff_end = False
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("cut short", out)

    def test_facts_of_another_run_fail(self):
        self.report_shift = 0.01
        code, out = self.run_compare()
        self.assertEqual(code, 1, out)
        self.assertIn("of another run", out)

    def test_other_layout_fails(self):
        other = os.path.join(self.root, "other.def")
        with open(other, "wb") as handle:
            handle.write(LAYOUT + b"# moved\n")
        code, out = self.run_compare(layout=other)
        self.assertEqual(code, 1, out)
        self.assertIn("is not the one sign-off timed", out)

    def test_missing_macro_fails(self):
        code, out = self.run_compare()
        self.assertEqual(code, 0, out)
        eco, run, layout = self.write()
        result = subprocess.run([sys.executable, SCRIPT, "--eco", eco, "--signoff", run, "--macros", "24"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("2 macros on the ECO side, 24 expected", result.stdout)

    def test_missing_signoff_folder_fails(self):
        eco, run, layout = self.write()
        result = subprocess.run([sys.executable, SCRIPT, "--eco", eco, "--signoff", os.path.join(self.root, "none"),
                                 "--macros", "2"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unreadable: sign-off report", result.stdout)


if __name__ == "__main__":
    unittest.main()
