"""The pin and tap tables on a die of 1000 x 500 um with a few signal pins and five taps a rail."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "pin_table.py")

TAPS = {"VDD": [(100, "north"), (300, "south"), (500, "north"), (700, "south"), (900, "north")],
        "VSS": [(100, "south"), (300, "north"), (500, "south"), (700, "north"), (900, "south")]}


def tap_points(net):
    """Pin centres in dbu: two halves of a 60 um spine beside each tap position."""
    points = []
    for x, edge in TAPS[net]:
        start = x - 62 if net == "VDD" else x + 2
        y = 495000 if edge == "north" else 5000
        points += [((start + 14) * 1000, y), ((start + 46) * 1000, y)]
    return points


def signal(name, direction, layer, x, y):
    shape = "( -100 -360 ) ( 100 360 )" if layer == "Metal2" else "( -360 -100 ) ( 360 100 )"
    return (f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL\n      + PORT\n"
            f"        + LAYER {layer} {shape}\n        + PLACED ( {x} {y} ) N ;\n")


def layout(extra="", declared=None, west_gap=False):
    pins = []
    for bit in range(4):
        y = 400000 if west_gap and bit == 3 else 100000 + 1000 * bit
        pins.append(signal(f"data_in[{bit}]", "INPUT", "Metal3", 360, y))
    pins.append(signal("clk", "INPUT", "Metal2", 400000, 360))
    pins.append(signal("done", "OUTPUT", "Metal3", 999640, 250000))
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        ports = "".join(f"      + PORT\n        + LAYER TopMetal1 ( -14000 -5000 ) ( 14000 5000 )\n"
                        f"        + FIXED ( {x} {y} ) N\n" for x, y in tap_points(net))
        pins.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}\n{ports.rstrip()} ;\n")
    pins.append(extra)
    count = 8 if declared is None else declared
    if extra:
        count += 1
    return ("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000000 500000 ) ;\n"
            f"PINS {count} ;\n" + "".join(pins) + "END PINS\nEND DESIGN\n")


def currents(net, skip=0, bad_line=False):
    lines = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
    for index, (x, y) in enumerate(tap_points(net)[skip:]):
        lines.append(f"TopMetal1,{x / 1000:.4f},{y / 1000:.4f},TopMetal1,{x / 1000 + 5:.4f},250.0000,{0.010 + 0.001 * index:.3e}")
        lines.append(f"TopMetal1,{x / 1000:.4f},{y / 1000:.4f},TopMetal1,{x / 1000:.4f},250.0000,1.000e-03")
    lines.append("Metal1,10.0000,20.0000,Metal1,10.2700,20.0000,2.000e-05")
    if bad_line:
        lines.append("Metal1,10.0000,twenty,Metal1,10.2700,20.0000,2.000e-05")
    return "\n".join(lines) + "\n"


class PinTable(unittest.TestCase):
    def run_table(self, text, vdd=None, vss=None, ir=True, run=None):
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "tiny.def")
            if text is not None:
                with open(def_path, "w") as handle:
                    handle.write(text)
            for net, body in (("VDD", vdd if vdd is not None else currents("VDD")),
                              ("VSS", vss if vss is not None else currents("VSS"))):
                if body:
                    with open(os.path.join(folder, f"{net}.current.csv"), "w") as handle:
                        handle.write(body)
            command = [sys.executable, SCRIPT, "--def", def_path]
            if ir:
                command += ["--ir", folder]
            if run:
                command += ["--run", run]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def test_tables(self):
        code, out = self.run_table(layout())
        self.assertEqual(code, 0, out)
        self.assertIn("die 1000.00 x 500.00 um, 8 pins", out)
        self.assertIn(".. list-table:: West edge", out)
        self.assertIn("   * - ``data_in``\n     - 0-3\n     - input\n     - Metal3\n     - 4\n     - 99.90 to 103.10", out)
        self.assertIn("   * - ``clk``\n     -\n     - input\n     - Metal2\n     - 1\n     - 399.90 to 400.10", out)
        self.assertIn(".. list-table:: East edge", out)
        self.assertNotIn("North edge", out)
        # Each tap draws two halves of 10 + 1 mA and 11 + 1 mA, and so on along the rail
        self.assertIn("   * - VDD\n     - W/10\n     - north\n     - TopMetal1\n     - 38.00 to 98.00\n"
                      "     - 490.00 to 500.00\n     - 2\n     - 23.0", out)
        self.assertIn("   * - VSS\n     - 9W/10\n     - south\n     - TopMetal1\n     - 902.00 to 962.00\n"
                      "     - 0.00 to 10.00\n     - 2\n     - 39.0", out)
        self.assertIn("VDD taps 155.0 mA in all", out)

    def test_run_in_captions(self):
        code, out = self.run_table(layout(), ir=False, run="trial run")
        self.assertEqual(code, 0, out)
        self.assertIn(".. list-table:: West edge, trial run\n", out)
        self.assertIn(".. list-table:: Supply taps, trial run\n", out)

    def test_tables_without_currents(self):
        code, out = self.run_table(layout(), ir=False)
        self.assertEqual(code, 0, out)
        self.assertNotIn("Current (mA)", out)

    def test_bus_with_gap_is_split(self):
        code, out = self.run_table(layout(west_gap=True))
        self.assertEqual(code, 0, out)
        self.assertIn("     - 0-2\n     - input\n     - Metal3\n     - 3\n     - 99.90 to 102.10", out)
        self.assertIn("     - 3\n     - input\n     - Metal3\n     - 1\n     - 399.90 to 400.10", out)

    def test_missing_def_fails(self):
        code, out = self.run_table(None)
        self.assertEqual(code, 1, out)
        self.assertIn("PIN TABLE FAIL: cannot read", out)

    def test_pin_count_mismatch_fails(self):
        code, out = self.run_table(layout(declared=9))
        self.assertEqual(code, 1, out)
        self.assertIn("9 pins declared, 8 read", out)

    def test_pin_inside_die_fails(self):
        code, out = self.run_table(layout(extra=signal("stray", "INPUT", "Metal2", 500000, 250000)))
        self.assertEqual(code, 1, out)
        self.assertIn("pin stray at (499.9, 249.64) touches 0 die edges", out)

    def test_pin_without_placement_fails(self):
        extra = "    - loose + NET loose + DIRECTION INPUT + USE SIGNAL\n      + PORT\n" \
                "        + LAYER Metal2 ( -100 -360 ) ( 100 360 ) ;\n"
        code, out = self.run_table(layout(extra=extra))
        self.assertEqual(code, 1, out)
        self.assertIn("pin loose: a port without exactly one shape and one placement", out)

    def test_tap_without_current_fails(self):
        code, out = self.run_table(layout(), vdd=currents("VDD", skip=1))
        self.assertEqual(code, 1, out)
        self.assertIn("no resistor ends on the tap points", out)

    def test_unparsed_current_line_fails(self):
        code, out = self.run_table(layout(), vss=currents("VSS", bad_line=True))
        self.assertEqual(code, 1, out)
        self.assertIn("unparsed", out)

    def test_missing_current_file_fails(self):
        code, out = self.run_table(layout(), vss="")
        self.assertEqual(code, 1, out)
        self.assertIn("cannot read", out)


if __name__ == "__main__":
    unittest.main()
