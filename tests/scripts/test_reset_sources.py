"""The reset source check on small netlists, with spare flops free and in use."""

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


def two_domains():
    """The synchronous netlist with an axil_aclk register beside it, and the spare buffers on both trees."""
    return f"""\
module tiny (clk, rst_n, axil_aclk, axil_aresetn, scan_mode, d, q, r);
  input clk;
  input rst_n;
  input axil_aclk;
  input axil_aresetn;
  input scan_mode;
  input d;
  output q;
  output r;
  wire stage_1;
  wire stage_2;
  wire core_rst_n;
  wire tree;
  wire axil_stage_1;
  wire axil_stage_2;
  wire axil_rst_n;
  wire axil_tree;
  wire spare_c00_tie_lo_0;
  wire spare_c00_tie_hi_0;
  sg13g2_dfrbpq_1 \\u_reset.u_stage_1  (.CLK(clk), .D(rst_n), .RESET_B(1'b1), .Q(stage_1));
  sg13g2_dfrbpq_1 \\u_reset.u_stage_2  (.CLK(clk), .D(stage_1), .RESET_B(1'b1), .Q(stage_2));
  sg13g2_mux2_1 \\u_reset.u_scan_bypass  (.A0(stage_2), .A1(rst_n), .S(scan_mode), .X(core_rst_n));
  sg13g2_buf_8 reset_tree_0_0 (.A(core_rst_n), .X(tree));
  sg13g2_dfrbpq_1 \\u_core.state_reg  (.CLK(clk), .D(d), .RESET_B(tree), .Q(q));
  sg13g2_dfrbpq_1 \\u_axil_reset.u_stage_1  (.CLK(axil_aclk), .D(axil_aresetn), .RESET_B(1'b1), .Q(axil_stage_1));
  sg13g2_dfrbpq_1 \\u_axil_reset.u_stage_2  (.CLK(axil_aclk), .D(axil_stage_1), .RESET_B(1'b1), .Q(axil_stage_2));
  sg13g2_mux2_1 \\u_axil_reset.u_scan_bypass  (.A0(axil_stage_2), .A1(axil_aresetn), .S(scan_mode), .X(axil_rst_n));
  sg13g2_buf_8 reset_tree_0_1 (.A(axil_rst_n), .X(axil_tree));
  sg13g2_dfrbpq_1 \\u_registers.control_reg  (.CLK(axil_aclk), .D(d), .RESET_B(axil_tree), .Q(r));
  sg13g2_buf_8 spare_c00_clock_0 (.A(clk), .X(spare_c00_clock_0_out));
  sg13g2_buf_8 spare_c00_axclock_0 (.A(axil_aclk), .X(spare_c00_axclock_0_out));
  sg13g2_buf_4 spare_c00_reset_0 (.A(core_rst_n), .X(spare_c00_reset_0_out));
  sg13g2_buf_4 spare_c00_axreset_0 (.A(axil_rst_n), .X(spare_c00_axreset_0_out));
  sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(spare_c00_clock_0_out), .RESET_B(spare_c00_reset_0_out),
    .SCD(spare_c00_tie_lo_0), .D(q), .SCE(spare_c00_tie_lo_0));
  sg13g2_sdfrbpq_1 spare_c00_flop_1 (.CLK(spare_c00_tie_lo_0), .RESET_B(spare_c00_tie_hi_0), .SCD(spare_c00_tie_lo_0),
    .D(spare_c00_tie_lo_0), .SCE(spare_c00_tie_lo_0));
  sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_tie_lo_0));
  sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_tie_hi_0));
endmodule
"""


USED = """\
instance,cluster,kind,domain,stands_for
spare_c00_flop_0,c00,flop,clk,u_core.shadow_reg
spare_c00_clock_0,c00,clock,clk,
spare_c00_reset_0,c00,reset,clk,
spare_c00_axreset_0,c00,axreset,axil_aclk,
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

    def run_used(self, text, used=USED):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "used.csv")
            with open(path, "w") as handle:
                handle.write(used)
            return self.run_check(text, "--clocks", "clk", "axil_aclk", "--used", path)

    def test_spare_in_use_on_its_reset_buffer_passes(self):
        result = self.run_used(two_domains())
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("clk          synchronous            2", result.stdout)
        self.assertIn("spare flops in use, judged as registers: 1 (4 spares listed)", result.stdout)
        self.assertIn("spare flops tied off, left out: 1", result.stdout)

    def test_empty_list_keeps_a_wired_spare_failing(self):
        result = self.run_used(two_domains(), used=USED.splitlines()[0] + "\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE NOT TIED OFF spare_c00_flop_0", result.stdout)

    def test_unlisted_spare_in_use_fails(self):
        text = two_domains().replace(".CLK(spare_c00_tie_lo_0), .RESET_B(spare_c00_tie_hi_0)",
                                     ".CLK(spare_c00_clock_0_out), .RESET_B(spare_c00_reset_0_out)")
        result = self.run_used(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE NOT TIED OFF spare_c00_flop_1", result.stdout)

    def test_spare_reset_from_the_other_domain_fails(self):
        text = two_domains().replace(".RESET_B(spare_c00_reset_0_out)", ".RESET_B(spare_c00_axreset_0_out)")
        result = self.run_used(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE RESET spare_c00_flop_0: RESET_B from spare_c00_axreset_0, not a listed reset buffer "
                      "of clk", result.stdout)
        self.assertIn("ASYNCHRONOUS spare_c00_flop_0 (clk)", result.stdout)

    def test_spare_reset_straight_from_a_leaf_fails(self):
        text = two_domains().replace(".RESET_B(spare_c00_reset_0_out)", ".RESET_B(tree)")
        result = self.run_used(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE RESET spare_c00_flop_0: RESET_B from reset_tree_0_0, not a listed reset buffer",
                      result.stdout)

    def test_spare_reset_buffer_off_the_leaf_level_fails(self):
        text = two_domains().replace("spare_c00_reset_0 (.A(core_rst_n)", "spare_c00_reset_0 (.A(tree)")
        result = self.run_used(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("spare_c00_reset_0 hangs on tree, which carries no leaf buffer", result.stdout)

    def test_spare_in_use_on_the_other_clock_fails(self):
        text = two_domains().replace(".CLK(spare_c00_clock_0_out)", ".CLK(spare_c00_axclock_0_out)")
        result = self.run_used(text)
        self.assertEqual(result.returncode, 1)
        self.assertIn("SPARE CLOCK spare_c00_flop_0: clock from port axil_aclk, listed for clk", result.stdout)

    def test_list_with_a_wrong_domain_cannot_run(self):
        result = self.run_used(two_domains(), used=USED.replace("c00,reset,clk", "c00,reset,axil_aclk"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("cannot read the spares in use", result.stderr)

    def test_listed_spare_missing_cannot_run(self):
        result = self.run_used(two_domains(), used=USED + "spare_c09_flop_0,c09,flop,clk,u_core.other_reg\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("1 listed spares not in", result.stderr)

    def test_missing_module_fails(self):
        result = self.run_check("module other (a);\n  input a;\nendmodule\n")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
