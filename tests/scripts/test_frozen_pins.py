"""The frozen pin table from a DEF's PINS section, on good and bad sections."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "frozen_pins.py")

SIGNAL = """    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1503360 360 ) N ;
"""
SUPPLY = """    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -14000 -5000 ) ( 14000 5000 )
        + FIXED ( 251660 2002180 ) N
      + PORT
        + LAYER TopMetal1 ( -14000 -5000 ) ( 14000 5000 )
        + FIXED ( 283660 2002180 ) N ;
"""


def design(pins, count=None):
    count = len(pins) if count is None else count
    return ("VERSION 5.8 ;\nDESIGN blk ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"PINS {count} ;\n" + "".join(pins) + "END PINS\nEND DESIGN\n")


class FrozenPins(unittest.TestCase):
    def run_script(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "in.def")
            out = os.path.join(folder, "pins.tcl")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path, "--release", "test", "--out", out],
                                    capture_output=True, text=True)
            table = open(out).read() if os.path.exists(out) else ""
            return result.returncode, table, result.stderr

    def test_signal_pin_is_written_and_supply_left_out(self):
        code, table, _ = self.run_script(design([SUPPLY, SIGNAL]))
        self.assertEqual(code, 0)
        self.assertIn("frozen_pin {clk} Metal2 1503.360 0.360 0.200 0.720", table)
        self.assertNotIn("VDD", table.split("\n", 2)[2])

    def test_pin_without_place_fails(self):
        code, _, error = self.run_script(design([SIGNAL.replace("+ FIXED ( 1503360 360 ) N ;", ";")]))
        self.assertEqual(code, 1)
        self.assertIn("no layer or place", error)

    def test_signal_pin_with_two_ports_fails(self):
        two = SIGNAL.replace(" N ;\n", " N\n      + PORT\n        + LAYER Metal2 ( -100 -360 ) ( 100 360 )\n"
                             "        + FIXED ( 1600000 360 ) N ;\n")
        code, _, error = self.run_script(design([two]))
        self.assertEqual(code, 1)
        self.assertIn("several ports", error)

    def test_missing_section_fails(self):
        code, _, _ = self.run_script("VERSION 5.8 ;\nDESIGN blk ;\nEND DESIGN\n")
        self.assertEqual(code, 1)


if __name__ == "__main__":
    unittest.main()
