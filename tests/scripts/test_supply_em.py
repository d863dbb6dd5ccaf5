"""The supply EM check on a small grid of two straps and one via."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "supply_em.py")

# Limits at 60 %: Metal1 0.6 mA/um, Metal2 1.2 mA/um, Via1 0.24 mA a cut
TECH_LEF = """\
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
"""

# A 2 um Metal1 strap at y = 10, a 2 um Metal2 strap at x = 50, and a via of two cuts where they cross
LAYOUT = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_grid + VIARULE Via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 50 50 50 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_grid ;
END SPECIALNETS
END DESIGN
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def segments(wire_amps=2e-4, strap_amps=5e-4, via_amps=1e-4):
    return (HEADER
            + f"Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,{wire_amps:.4e}\n"
            + f"Metal2,50.0000,40.0000,Metal2,50.0000,60.0000,{strap_amps:.4e}\n"
            + f"Metal1,50.0000,10.0000,Metal2,50.0000,10.0000,{via_amps:.4e}\n")


class SupplyEm(unittest.TestCase):
    def run_check(self, currents=None, layout=LAYOUT, tech=TECH_LEF):
        with tempfile.TemporaryDirectory() as folder:
            run = os.path.join(folder, "run")
            os.makedirs(os.path.join(run, "ir"))
            os.makedirs(os.path.join(run, "layout"))
            if currents is not None:
                with open(os.path.join(run, "ir", "VDD.current.csv"), "w") as handle:
                    handle.write(currents)
            if layout is not None:
                with open(os.path.join(run, "layout", "final.def"), "w") as handle:
                    handle.write(layout)
            tech_path = os.path.join(folder, "tech.lef")
            with open(tech_path, "w") as handle:
                handle.write(tech)
            command = [sys.executable, SCRIPT, run, "--tech-lef", tech_path, "--out", os.path.join(folder, "out")]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout

    def test_grid_within_limit_passes(self):
        code, out = self.run_check(segments())
        self.assertEqual(code, 0, out)
        self.assertIn("SUPPLY EM PASS", out)
        self.assertRegex(out, r"VDD\s+Metal1\s+1\s")
        self.assertRegex(out, r"VDD\s+Via1\s+1\s")

    def test_wire_over_limit_fails(self):
        # 1 mA x 1.25 on 2 um is 0.63 mA/um, over 0.6
        code, out = self.run_check(segments(wire_amps=1e-3))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL: 1 items over the limit", out)

    def test_scale_is_applied(self):
        # 0.9 mA on 2 um is 0.45 mA/um as solved, 0.5625 at 1.25 x, still under 0.6
        code, out = self.run_check(segments(wire_amps=9e-4))
        self.assertEqual(code, 0, out)
        # 1.0 mA gives 0.5 as solved and 0.625 at 1.25 x
        code, out = self.run_check(segments(wire_amps=1.0e-3))
        self.assertEqual(code, 1, out)

    def test_via_over_limit_fails(self):
        # 0.5 mA x 1.25 over two cuts is 0.31 mA a cut, over 0.24
        code, out = self.run_check(segments(via_amps=5e-4))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL", out)

    def test_missing_current_file_fails(self):
        code, out = self.run_check(None)
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_missing_layout_fails(self):
        code, out = self.run_check(segments(), layout=None)
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_missing_column_fails(self):
        text = segments().replace(",Current", "")
        code, out = self.run_check(text)
        self.assertEqual(code, 2, out)
        self.assertIn("unexpected header", out)

    def test_short_row_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000\n")
        self.assertEqual(code, 2, out)
        self.assertIn("row not understood", out)

    def test_unparsed_value_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,high\n")
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_not_a_number_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,nan\n")
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_empty_file_fails(self):
        code, out = self.run_check("")
        self.assertEqual(code, 2, out)
        code, out = self.run_check(HEADER)
        self.assertEqual(code, 2, out)
        self.assertIn("no segment matched", out)

    def test_segments_off_the_grid_fail(self):
        text = HEADER + "Metal1,10.0000,70.0000,Metal1,20.0000,70.0000,1.0e-4\n"
        code, out = self.run_check(text)
        self.assertEqual(code, 2, out)
        self.assertIn("no segment matched", out)

    def test_layer_without_limit_fails(self):
        tech = TECH_LEF.replace("  DCCURRENTDENSITY AVERAGE 1 ;\n", "")
        code, out = self.run_check(segments(), tech=tech)
        self.assertEqual(code, 2, out)
        self.assertIn("no DCCURRENTDENSITY for Metal1", out)

    def test_unknown_wiring_fails(self):
        layout = LAYOUT.replace("+ USE POWER", "+ USE POWER + BOGUS 1")
        code, out = self.run_check(segments(), layout=layout)
        self.assertEqual(code, 2, out)
        self.assertIn("not understood", out)


if __name__ == "__main__":
    unittest.main()
