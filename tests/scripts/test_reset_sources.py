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

    def test_missing_module_fails(self):
        result = self.run_check("module other (a);\n  input a;\nendmodule\n")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
