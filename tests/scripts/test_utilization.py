"""The utilization report on a small core of sixteen rows, one block and a few hundred cells."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "utilization.py")

CELLS_LEF = """\
MACRO cell_a
  CLASS CORE ;
  SIZE 2.0 BY 3.78 ;
END cell_a

MACRO big_block
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
END big_block
"""


def layout(cells=240, declared=None, rows=None, masters=("cell_a",)):
    """Core of 100 x 60.48 um. One block of 1200 um2 and 240 cells of 7.56 um2 fill 49.84 % of it."""
    if rows is None:
        rows = "".join(f"ROW row_{index} CoreSite 10000 {10000 + 3780 * index} {'FS' if index % 2 else 'N'} "
                       f"DO 200 BY 1 STEP 500 0 ;\n" for index in range(16))
    components = ["    - u_block big_block + FIXED ( 20000 20000 ) N ;\n"]
    for index in range(cells):
        master = masters[index % len(masters)]
        components.append(f"    - _{index:04d}_ {master} + PLACED ( {10000 + 500 * (index % 50)} "
                          f"{10000 + 3780 * (index // 50)} ) N ;\n")
    count = len(components) if declared is None else declared
    return ("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 120000 80000 ) ;\n"
            + rows + f"COMPONENTS {count} ;\n" + "".join(components) + "END COMPONENTS\nEND DESIGN\n")


class Utilization(unittest.TestCase):
    def run_report(self, text, *limits, lef=CELLS_LEF):
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "tiny.def")
            lef_path = os.path.join(folder, "cells.lef")
            if text is not None:
                with open(def_path, "w") as handle:
                    handle.write(text)
            with open(lef_path, "w") as handle:
                handle.write(lef)
            command = [sys.executable, SCRIPT, "--def", def_path, "--lef", lef_path, *limits]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def test_within_limits_passes(self):
        code, out = self.run_report(layout(), "--min", "45", "--max", "55")
        self.assertEqual(code, 0, out)
        self.assertIn("utilization    49.84 %", out)
        self.assertIn("macro_area_um2 1200", out)
        self.assertNotIn("FAIL", out)

    def test_report_alone_passes(self):
        code, out = self.run_report(layout())
        self.assertEqual(code, 0, out)

    def test_below_minimum_fails(self):
        code, out = self.run_report(layout(cells=100), "--min", "45", "--max", "55")
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL utilization 32.34 % below 45.0 %", out)

    def test_above_maximum_fails(self):
        code, out = self.run_report(layout(), "--min", "40", "--max", "49.5")
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL utilization 49.84 % above 49.5 %", out)

    def test_missing_layout_fails(self):
        code, out = self.run_report(None, "--min", "45")
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)

    def test_master_without_size_fails(self):
        code, out = self.run_report(layout(masters=("cell_a", "cell_b")), "--min", "10")
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL no LEF size for cell_b", out)

    def test_component_count_mismatch_fails(self):
        code, out = self.run_report(layout(declared=250))
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL", out)

    def test_unparsed_row_fails(self):
        rows = "".join(f"ROW row_{index} CoreSite 10000 {10000 + 3780 * index} N DO 200 BY 1 STEP 500 0 ;\n"
                       for index in range(15))
        rows += "ROW row_15 CoreSite 10000 66700 N ;\n"
        code, out = self.run_report(layout(rows=rows), "--min", "45", "--max", "55")
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL", out)

    def test_layout_without_rows_fails(self):
        code, out = self.run_report(layout(rows=""))
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL", out)

    def test_layout_without_components_fails(self):
        text = layout().replace("COMPONENTS", "COMPS")
        code, out = self.run_report(text)
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL", out)


if __name__ == "__main__":
    unittest.main()
