"""The power profile on a small sign-off power run with one spare flop."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "power_profile.py")
CLOCK_HZ = 160e6
FIGURES = {"power_mw": 1.0, "macro_power_mw": 0.0, "sequential_power_mw": 0.5, "clock_power_mw": 0.3,
           "combinational_power_mw": 0.2, "internal_power_mw": 0.8, "switching_power_mw": 0.2,
           "leakage_power_mw": 0.0, "workload_ns": 1000.0}


def run_folder(folder, registers, spares, skip=()):
    """report.json, activity and instance power: registers clocked every cycle and never changing."""
    os.makedirs(os.path.join(folder, "activity"))
    os.makedirs(os.path.join(folder, "power"))
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump({"figures": FIGURES}, handle)
    activity = []
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name in registers:
        escaped = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
        if name not in skip:
            activity.append(f'set "::so::activity({escaped}.CLK)" {{{2 * CLOCK_HZ} 0.5}}')
            activity.append(f'set "::so::activity({escaped}.Q)" {{0 0}}')
        rows.append(f"{name}\tsg13g2_dfrbpq_1\t7e-6\t0.0\t1e-10\t7.0001e-6")
    for name in spares:
        activity.append(f'set "::so::activity({name}.CLK)" {{0 0}}')
        rows.append(f"{name}\tsg13g2_sdfrbpq_1\t0.0\t0.0\t6.5e-10\t6.5e-10")
    with open(os.path.join(folder, "activity", "activity.tcl"), "w") as handle:
        handle.write("\n".join(activity) + "\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


class PowerProfile(unittest.TestCase):
    REGISTERS = [f"u_core.hold[{bit}]$_DFF_PN0_" for bit in range(12)]

    def run_profile(self, spares, skip=()):
        with tempfile.TemporaryDirectory() as folder:
            run_folder(os.path.join(folder, "run"), self.REGISTERS, spares, skip)
            out = os.path.join(folder, "profile.txt")
            result = subprocess.run([sys.executable, SCRIPT, os.path.join(folder, "run"), "--clock-hz", str(CLOCK_HZ),
                                     "--out", out], capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def test_spare_flops_left_out(self):
        code, out = self.run_profile(["spare_c00_flop_0", "spare_c01_flop_3"])
        self.assertEqual(code, 0, out)
        self.assertIn("register groups: 1, bits 12, spare flops left out 2", out)
        self.assertRegex(out, r"\(spare cells\) +2 cells")
        self.assertNotIn("spare_c00_flop_0", out)

    def test_register_without_activity_fails(self):
        code, out = self.run_profile([], skip=[self.REGISTERS[3]])
        self.assertEqual(code, 1, out)
        self.assertIn("no activity for the register", out)

    def test_misnamed_spare_is_a_register(self):
        code, out = self.run_profile(["spare_flop_0"])
        self.assertEqual(code, 1, out)
        self.assertIn("no activity for the register spare_flop_0", out)


if __name__ == "__main__":
    unittest.main()
