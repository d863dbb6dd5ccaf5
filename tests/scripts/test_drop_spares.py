"""Removal of the spare cells from a netlist copy ahead of the layout equivalence."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "drop_spares.py")

PINS = {"sg13g2_sdfrbpq_1": {"CLK": "INPUT", "D": "INPUT", "SCD": "INPUT", "SCE": "INPUT", "RESET_B": "INPUT",
                             "Q": "OUTPUT"},
        "sg13g2_dfrbpq_1": {"CLK": "INPUT", "D": "INPUT", "RESET_B": "INPUT", "Q": "OUTPUT"},
        "sg13g2_nand2_1": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
        "sg13g2_tielo": {"L_LO": "OUTPUT"}, "sg13g2_tiehi": {"L_HI": "OUTPUT"}}
LEF = "".join(f"MACRO {cell}\n  CLASS CORE ;\n"
              + "".join(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n"
                        for pin, direction in pins.items())
              + "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
              + f"END {cell}\n\n" for cell, pins in PINS.items())

NETLIST = """\
module woolly_srs (a,
    b,
    y);
 input a;
 input b;
 output y;

 wire n1;
 wire spare_c00_tie_lo_0;
 wire spare_c00_tie_lo_1;
 wire spare_c00_tie_hi_0;

 sg13g2_nand2_1 \\u_logic.gate[0]  (.A(a),
    .B(b),
    .Y(n1));
 sg13g2_nand2_1 _1234_ (.A(n1),
    .B(b),
    .Y(y));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(spare_c00_tie_lo_0),
    .RESET_B(spare_c00_tie_hi_0),
    .SCD(spare_c00_tie_lo_0),
    .D(spare_c00_tie_lo_0),
    .SCE(spare_c00_tie_lo_0));
 sg13g2_nand2_1 spare_c00_nand2_0 (.A(spare_c00_tie_lo_1),
    .B(spare_c00_tie_lo_1));
 sg13g2_nand2_1 spare_c00_nand2_1 (.A(spare_c00_tie_lo_1),
    .B(spare_c00_tie_lo_1),
    .Y());
 sg13g2_tielo spare_c00_tielo_0 (.L_LO(spare_c00_tie_lo_0));
 sg13g2_tielo spare_c00_tielo_1 (.L_LO(spare_c00_tie_lo_1));
 sg13g2_tiehi spare_c00_tiehi_0 (.L_HI(spare_c00_tie_hi_0));
endmodule
"""


# A change that takes spare_c00_nand2_0 in place of _1234_ and spare_c00_flop_0 in place of a register, leaving
# both base cells unread
IN_USE = NETLIST.replace(" sg13g2_nand2_1 spare_c00_nand2_0 (.A(spare_c00_tie_lo_1),\n    .B(spare_c00_tie_lo_1));",
                         " sg13g2_nand2_1 spare_c00_nand2_0 (.A(n1),\n    .B(state_copy),\n    .Y(y));")
IN_USE = IN_USE.replace("    .Y(y));\n sg13g2_sdfrbpq_1", "    .Y(old_y));\n sg13g2_sdfrbpq_1")
IN_USE = IN_USE.replace(""" sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(spare_c00_tie_lo_0),
    .RESET_B(spare_c00_tie_hi_0),
    .SCD(spare_c00_tie_lo_0),
    .D(spare_c00_tie_lo_0),""", """ sg13g2_dfrbpq_1 \\u_logic.state$_DFF_PN0_  (.CLK(clk),
    .RESET_B(rst_n),
    .D(a),
    .Q(\\u_logic.state ));
 sg13g2_sdfrbpq_1 spare_c00_flop_0 (.CLK(clk),
    .RESET_B(rst_n),
    .SCD(spare_c00_tie_lo_0),
    .D(a),
    .Q(state_copy),""")
USED = """\
instance,cluster,kind,domain,stands_for
spare_c00_nand2_0,c00,nand2,,in place of _1234_
spare_c00_flop_0,c00,flop,clk,u_logic.state
"""


class DropSpares(unittest.TestCase):
    def run_drop(self, netlist, used=None):
        with tempfile.TemporaryDirectory() as folder:
            paths = {name: os.path.join(folder, name) for name in ("in.v", "out.v", "cells.lef", "used.csv")}
            for name, text in (("in.v", netlist), ("cells.lef", LEF), ("used.csv", used)):
                if text is not None:
                    with open(paths[name], "w") as handle:
                        handle.write(text)
            command = [sys.executable, SCRIPT, paths["in.v"], "woolly_srs", paths["out.v"], "--lef", paths["cells.lef"]]
            if used is not None:
                command += ["--used", paths["used.csv"]]
            result = subprocess.run(command, capture_output=True, text=True)
            output = None
            if os.path.exists(paths["out.v"]):
                with open(paths["out.v"]) as handle:
                    output = handle.read()
            return result.returncode, result.stdout + result.stderr, output

    def assert_refused(self, netlist, message, used=None):
        code, out, output = self.run_drop(netlist, used)
        self.assertNotEqual(code, 0, out)
        self.assertIn(message, out)
        self.assertIsNone(output)

    def test_unused_spares_removed(self):
        code, out, output = self.run_drop(NETLIST)
        self.assertEqual(code, 0, out)
        self.assertIn("6 spare cells (3 of them tie cells)", out)
        self.assertNotIn("spare_", output)
        self.assertIn("\\u_logic.gate[0]  (.A(a)", output)
        self.assertIn("sg13g2_nand2_1 _1234_ (.A(n1)", output)
        self.assertTrue(output.rstrip().endswith("endmodule"))

    def test_netlist_without_spares_copied(self):
        netlist = "\n".join(line for line in NETLIST.splitlines() if "spare_" not in line
                            and not line.lstrip().startswith((".RESET_B", ".SCD", ".D(", ".SCE", ".B(spare", ".Y()")))
        code, out, output = self.run_drop(netlist)
        self.assertEqual(code, 0, out)
        self.assertEqual(output, netlist)

    def test_spare_output_in_use_refused(self):
        netlist = NETLIST.replace(" sg13g2_nand2_1 _1234_ (.A(n1),", " sg13g2_nand2_1 _1234_ (.A(eco),")
        netlist = netlist.replace("    .B(spare_c00_tie_lo_1));", "    .B(spare_c00_tie_lo_1),\n    .Y(eco));")
        self.assert_refused(netlist, "spare_c00_nand2_0: output Y drives eco")

    def test_dangling_spare_output_refused(self):
        netlist = NETLIST.replace("    .Y());", "    .Y(left_over));")
        self.assert_refused(netlist, "spare_c00_nand2_1: output Y drives left_over")

    def test_spare_input_on_logic_refused(self):
        netlist = NETLIST.replace("spare_c00_nand2_0 (.A(spare_c00_tie_lo_1)", "spare_c00_nand2_0 (.A(n1)")
        self.assert_refused(netlist, "spare_c00_nand2_0: input A on n1, not on a tie-lo net of c00")

    def test_open_spare_input_refused(self):
        netlist = NETLIST.replace("    .SCE(spare_c00_tie_lo_0));", "    .SCE());")
        self.assert_refused(netlist, "spare_c00_flop_0: input SCE on nothing")

    def test_reset_tied_low_refused(self):
        netlist = NETLIST.replace(".RESET_B(spare_c00_tie_hi_0)", ".RESET_B(spare_c00_tie_lo_0)")
        self.assert_refused(netlist, "spare_c00_flop_0: input RESET_B on spare_c00_tie_lo_0, not on a tie-hi net")

    def test_logic_on_tie_net_refused(self):
        netlist = NETLIST.replace("_1234_ (.A(n1),\n    .B(b)", "_1234_ (.A(n1),\n    .B(spare_c00_tie_lo_1)")
        self.assert_refused(netlist, "spare_c00_tie_lo_1: also on _1234_")

    def test_tie_net_without_its_cell_refused(self):
        netlist = NETLIST.replace(" sg13g2_tielo spare_c00_tielo_1 (.L_LO(spare_c00_tie_lo_1));\n", "")
        self.assert_refused(netlist, "spare_c00_tie_lo_1: no tie cell drives it")

    def test_misnamed_spare_refused(self):
        netlist = NETLIST.replace("spare_c00_nand2_1 (", "spare_nand2_1 (")
        self.assert_refused(netlist, "spare_nand2_1: not named")

    def test_spares_in_use_kept_and_unread_cells_removed(self):
        code, out, output = self.run_drop(IN_USE, USED)
        self.assertEqual(code, 0, out)
        self.assertIn("2 base cells that nothing reads removed: _1234_, \\u_logic.state$_DFF_PN0_", out)
        self.assertIn("2 spares in use kept as logic, with 1 tie cells of the free spares", out)
        self.assertIn("spare_c00_nand2_0 (.A(n1)", output)
        self.assertIn("spare_c00_flop_0 (.CLK(clk)", output)
        self.assertIn("spare_c00_tielo_0 (.L_LO(spare_c00_tie_lo_0))", output)
        self.assertIn("wire spare_c00_tie_lo_0;", output)
        for gone in ("_1234_", "u_logic.state$", "spare_c00_nand2_1", "spare_c00_tielo_1", "spare_c00_tie_hi_0"):
            self.assertNotIn(gone, output)

    def test_spares_in_use_without_a_list_refused(self):
        self.assert_refused(IN_USE, "spare_c00_nand2_0: output Y drives y")

    def test_unlisted_spare_in_use_refused(self):
        self.assert_refused(IN_USE, "spare_c00_flop_0: input CLK on clk, not on a tie-lo net of c00",
                            used=USED.replace("spare_c00_flop_0,c00,flop,clk,u_logic.state\n", ""))

    def test_listed_spare_missing_refused(self):
        self.assert_refused(NETLIST, "spare_c00_nand2_3: listed as in use, not in the netlist",
                            used=USED + "spare_c00_nand2_3,c00,nand2,,\n")

    def test_logic_on_the_tie_net_of_a_free_tie_cell_refused(self):
        netlist = IN_USE.replace("_1234_ (.A(n1),\n    .B(b)", "_1234_ (.A(n1),\n    .B(spare_c00_tie_lo_0)")
        self.assert_refused(netlist, "spare_c00_tie_lo_0: also on _1234_", used=USED)

    def test_list_without_its_header_refused(self):
        self.assert_refused(NETLIST, "cannot read the spares in use", used="spare_c00_nand2_0,c00,nand2,,\n")

    def test_missing_module_refused(self):
        self.assert_refused(NETLIST.replace("module woolly_srs", "module other"), "module woolly_srs not found")


if __name__ == "__main__":
    unittest.main()
