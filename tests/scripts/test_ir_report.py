"""The IR drop report on small voltage files of two rails."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "ir_report.py")
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"
REPORT = {"checks": {"power": {"status": "pass", "items": [
    {"name": "total", "status": "pass", "text": "298 mW on the run test=workload, mode func, corner typ_1p20V_25C"}]}}}


def rail(*voltages, terminal="VDD"):
    return HEADER + "".join(f"_{index:06d}_,{terminal},Metal1,{10.0 + index:.4f},75.2680,{voltage}\n"
                            for index, voltage in enumerate(voltages))


class IrReport(unittest.TestCase):
    def run_report(self, vdd, vss=None, logs=None, report=REPORT):
        files = {"VDD.voltage.csv": vdd, "VSS.voltage.csv": vss if vss is not None else rail(0.0012, terminal="VSS")}
        if logs is None:
            logs = {"VDD": "Supply voltage   : 1.20e+00 V\n", "VSS": "Supply voltage   : 0.00e+00 V\n"}
        with tempfile.TemporaryDirectory() as folder:
            run = os.path.join(folder, "run")
            os.makedirs(os.path.join(run, "ir"))
            for name, text in files.items():
                if text is not False:
                    with open(os.path.join(run, "ir", name), "w") as handle:
                        handle.write(text)
            for net, text in logs.items():
                with open(os.path.join(run, "ir", f"{net}.log"), "w") as handle:
                    handle.write(text)
            if report is not None:
                with open(os.path.join(run, "report.json"), "w") as handle:
                    json.dump(report, handle)
            out = os.path.join(folder, "ir_report.txt")
            result = subprocess.run([sys.executable, SCRIPT, run, "--out", out], capture_output=True, text=True)
            return result.returncode, result.stdout

    def test_small_drop_passes(self):
        code, out = self.run_report(rail(1.199938, 1.195))
        self.assertEqual(code, 0, out)
        self.assertIn("IR REPORT PASS", out)
        self.assertIn("corner typ_1p20V_25C", out)

    def test_large_drop_fails(self):
        code, out = self.run_report(rail(1.199938, 1.17))
        self.assertEqual(code, 1, out)
        self.assertIn("IR REPORT FAIL: VDD over 2%", out)

    def test_ground_bounce_fails(self):
        code, out = self.run_report(rail(1.199), vss=rail(0.0001, 0.03, terminal="VSS"))
        self.assertEqual(code, 1, out)
        self.assertIn("IR REPORT FAIL: VSS over 2%", out)

    def test_scale_is_applied(self):
        # 19.6 mV is 1.63 % as solved and 2.04 % at 1.25 x peak
        code, out = self.run_report(rail(1.1804))
        self.assertEqual(code, 1, out)
        # 18.8 mV is 1.96 % at 1.25 x peak
        code, out = self.run_report(rail(1.1812))
        self.assertEqual(code, 0, out)

    def test_missing_voltage_file_fails(self):
        code, out = self.run_report(False, vss=False)
        self.assertEqual(code, 2, out)
        self.assertIn("IR REPORT FAIL: cannot run", out)

    def test_missing_column_fails(self):
        text = rail(1.199).replace(",Voltage", ",Volts")
        code, out = self.run_report(text)
        self.assertEqual(code, 2, out)
        self.assertIn("no column Voltage", out)

    def test_unparsed_value_fails(self):
        code, out = self.run_report(rail(1.199, "low"))
        self.assertEqual(code, 2, out)
        self.assertIn("IR REPORT FAIL: cannot run", out)

    def test_not_a_number_fails(self):
        code, out = self.run_report(rail("nan", 1.199))
        self.assertEqual(code, 2, out)
        self.assertIn("IR REPORT FAIL: cannot run", out)

    def test_short_row_fails(self):
        code, out = self.run_report(rail(1.199) + "_000009_,VDD,Metal1,1.0,2.0\n")
        self.assertEqual(code, 2, out)
        self.assertIn("IR REPORT FAIL: cannot run", out)

    def test_rail_without_pins_fails(self):
        code, out = self.run_report(HEADER)
        self.assertEqual(code, 2, out)
        self.assertIn("has no pins", out)

    def test_missing_supply_voltage_fails(self):
        code, out = self.run_report(rail(1.199), logs={"VDD": "solver done\n", "VSS": "Supply voltage : 0 V\n"})
        self.assertEqual(code, 2, out)
        self.assertIn("states no supply voltage", out)
        code, out = self.run_report(rail(1.199), logs={"VSS": "Supply voltage : 0 V\n"})
        self.assertEqual(code, 2, out)

    def test_missing_corner_fails(self):
        code, out = self.run_report(rail(1.199), report={"checks": {"power": {"status": "error", "items": []}}})
        self.assertEqual(code, 2, out)
        self.assertIn("names no corner", out)
        code, out = self.run_report(rail(1.199), report=None)
        self.assertEqual(code, 2, out)


if __name__ == "__main__":
    unittest.main()
