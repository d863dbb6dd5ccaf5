"""The power profile on a small sign-off power run with spare flops free and in use."""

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


def run_folder(folder, registers, spares, skip=(), in_use=(), busy=()):
    """report.json, activity and instance power: registers clocked every cycle and never changing.

    Spare flops in in_use are clocked like the registers. A spare in busy drives a load while the list has it free.
    """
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
        if name in in_use:
            activity.append(f'set "::so::activity({name}.CLK)" {{{2 * CLOCK_HZ} 0.5}}')
            activity.append(f'set "::so::activity({name}.Q)" {{0 0}}')
            rows.append(f"{name}\tsg13g2_sdfrbpq_1\t7e-6\t0.0\t6.5e-10\t7.00065e-6")
        else:
            activity.append(f'set "::so::activity({name}.CLK)" {{0 0}}')
            rows.append(f"{name}\tsg13g2_sdfrbpq_1\t0.0\t{1e-7 if name in busy else 0.0}\t6.5e-10\t6.5e-10")
    # A free clock buffer on its leaf draws internal power
    rows.append("spare_c00_clock_0\tsg13g2_buf_8\t1.1e-5\t0.0\t7e-10\t1.10007e-5")
    with open(os.path.join(folder, "activity", "activity.tcl"), "w") as handle:
        handle.write("\n".join(activity) + "\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
        handle.write("\n".join(rows) + "\n")


class PowerProfile(unittest.TestCase):
    REGISTERS = [f"u_core.hold[{bit}]$_DFF_PN0_" for bit in range(12)]

    def run_profile(self, spares, skip=(), used=None, busy=()):
        with tempfile.TemporaryDirectory() as folder:
            in_use = [line.split(",")[0] for line in (used or "").splitlines()[1:]]
            run_folder(os.path.join(folder, "run"), self.REGISTERS, spares, skip, in_use, busy)
            out = os.path.join(folder, "profile.txt")
            command = [sys.executable, SCRIPT, os.path.join(folder, "run"), "--clock-hz", str(CLOCK_HZ), "--out", out]
            if used is not None:
                with open(os.path.join(folder, "used.csv"), "w") as handle:
                    handle.write(used)
                command += ["--used", os.path.join(folder, "used.csv")]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def test_spare_flops_left_out(self):
        code, out = self.run_profile(["spare_c00_flop_0", "spare_c01_flop_3"])
        self.assertEqual(code, 0, out)
        self.assertIn("register groups: 1, bits 12, spare flops left out 2", out)
        self.assertRegex(out, r"\(spare cells\) +3 cells")
        self.assertNotIn("spare_c00_flop_0", out)

    def test_spare_flop_in_use_joins_its_register_group(self):
        used = "instance,cluster,kind,domain,stands_for\nspare_c01_flop_3,c01,flop,clk,u_core.hold[12]\n"
        code, out = self.run_profile(["spare_c00_flop_0", "spare_c01_flop_3"], used=used)
        self.assertEqual(code, 0, out)
        self.assertIn("register groups: 1, bits 13, spare flops left out 1, spare flops in use 1 in their groups", out)
        self.assertRegex(out, r"\(spare cells in use\) +1 cells +0\.01")
        self.assertRegex(out, r"\(spare cells\) +2 cells")
        self.assertIn("spare cells: 2 free, leakage 1.35 nW; 1 in use, 7.00 uW", out)
        self.assertRegex(out, r" 13 .*u_core\.hold\n")

    def test_unlisted_spare_in_use_fails(self):
        code, out = self.run_profile(["spare_c00_flop_0", "spare_c01_flop_3"], busy=["spare_c01_flop_3"])
        self.assertEqual(code, 1, out)
        self.assertIn("1 spares that the list does not name are in use, first spare_c01_flop_3", out)

    def test_listed_spare_without_power_fails(self):
        used = "instance,cluster,kind,domain,stands_for\nspare_c05_nand2_0,c05,nand2,,\n"
        code, out = self.run_profile(["spare_c00_flop_0"], used=used)
        self.assertEqual(code, 1, out)
        self.assertIn("1 listed spares have no power in the run, first spare_c05_nand2_0", out)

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
