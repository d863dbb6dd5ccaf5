"""The reset source check on two small netlists, one with a synchronously asserted reset and one without."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "reset_sources.py")


def netlist(stage_reset):
    """A two-flop synchronizer of rst_n on clk, its scan bypass and one register behind it."""
    return f"""\
module tiny (clk, rst_n, scan_mode, d, q);
  input clk;
  input rst_n;
  input scan_mode;
  input d;
  output q;
  wire stage_1;
  wire stage_2;
  wire core_rst_n;
  wire tree;
  sg13g2_dfrbpq_1 \\u_reset.u_stage_1  (.CLK(clk), .D({'rst_n' if stage_reset == "1'b1" else "1'b1"}), .RESET_B({stage_reset}), .Q(stage_1));
  sg13g2_dfrbpq_1 \\u_reset.u_stage_2  (.CLK(clk), .D(stage_1), .RESET_B({stage_reset}), .Q(stage_2));
  sg13g2_mux2_1 \\u_reset.u_scan_bypass  (.A0(stage_2), .A1(rst_n), .S(scan_mode), .X(core_rst_n));
  sg13g2_buf_8 reset_root (.A(core_rst_n), .X(tree));
  sg13g2_dfrbpq_1 \\u_core.state_reg  (.CLK(clk), .D(d), .RESET_B(tree), .Q(q));
endmodule
"""


SPARE = """\
  wire spare_c00_tie_lo_0;
  wire spare_c00_tie_hi_0;
  sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(spare_c00_tie_lo_0), .RESET_B(spare_c00_tie_hi_0), .SCD(spare_c00_tie_lo_0),
    .D(spare_c00_tie_lo_0), .SCE(spare_c00_tie_lo_0));
  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_tie_lo_0));
  sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_tie_hi_0));
"""


def with_spare(old="", new=""):
    """The synchronous netlist with a spare flop tied off as the spare stage ties it, edited by replacement."""
    return netlist("1'b1").replace("endmodule", SPARE.replace(old, new) + "endmodule")


class ResetSources(unittest.TestCase):
    def run_check(self, text, *extra):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "tiny.v")
            with open(path, "w") as handle:
                handle.write(text)
            return subprocess.run([sys.executable, SCRIPT, path, "--top", "tiny", "--clocks", "clk",
                                   "--case", "scan_mode=0", *extra], capture_output=True, text=True)

    def test_synchronous_assertion_passes(self):
        result = self.run_check(netlist("1'b1"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("clk          synchronous            1", result.stdout)

    def test_asynchronous_assertion_fails(self):
        result = self.run_check(netlist("rst_n"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("ASYNCHRONOUS u_core.state_reg (clk): reset from u_reset.u_stage_2, whose own reset pin rst_n",
                      result.stdout)

    def test_bypass_without_case_is_undecided(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "tiny.v")
            with open(path, "w") as handle:
                handle.write(netlist("1'b1"))
            result = subprocess.run([sys.executable, SCRIPT, path, "--top", "tiny", "--clocks", "clk"],
                                    capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("UNDECIDED", result.stdout)

    def test_tied_spare_left_out(self):
        result = self.run_check(with_spare())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("spare flops tied off, left out: 1", result.stdout)

    def test_clocked_spare_fails(self):
        result = self.run_check(with_spare(".CLK(spare_c00_tie_lo_0)", ".CLK(clk)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE NOT TIED OFF spare_c00_flop_0", result.stdout)

    def test_spare_reset_tied_low_fails(self):
        result = self.run_check(with_spare(".RESET_B(spare_c00_tie_hi_0)", ".RESET_B(spare_c00_tie_lo_0)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE NOT TIED OFF spare_c00_flop_0", result.stdout)

    def test_spare_on_a_plain_constant_fails(self):
        result = self.run_check(with_spare(".D(spare_c00_tie_lo_0)", ".D(1'b0)"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE NOT TIED OFF spare_c00_flop_0", result.stdout)

    def test_register_on_a_spare_tie_net_stays_undecided(self):
        text = with_spare().replace("state_reg  (.CLK(clk)", "state_reg  (.CLK(spare_c00_tie_lo_0)")
        result = self.run_check(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("UNDECIDED u_core.state_reg: clock from constant 0", result.stdout)

    def test_missing_module_fails(self):
        result = self.run_check("module other (a);\n  input a;\nendmodule\n")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
