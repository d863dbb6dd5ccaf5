"""Revision 3's ECO netlist: the base's netlist with the changed registers' cones from the new one."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts", "eco_netlist.py")

LIBERTY = """\
library (test) {
  cell (sg13g2_and2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A*B)"; } }
  cell (sg13g2_or2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (X) { direction : output; function : "(A+B)"; } }
  cell (sg13g2_inv_1) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (sg13g2_dfrbpq_1) { pin (CLK) { direction : input; } pin (D) { direction : input; }
    pin (RESET_B) { direction : input; } pin (Q) { direction : output; function : "IQ"; } }
}
"""

HEADER = """\
/* generated-by: test */
module woolly_srs(clk, rst_n, a, b, y, z);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  output z;
"""

FLOP = """\
  sg13g2_dfrbpq_1 \\{name}$_DFF_PN0_  (
    .Q({q}),
    .CLK(clk),
    .D({d}),
    .RESET_B(rst_n)
  );
"""


def gate(cell, name, a, b, out):
    pin = "Y" if cell == "sg13g2_inv_1" else "X"
    inputs = f"    .A({a})" + (f",\n    .B({b})" if b else "")
    return f"  {cell} {name} (\n{inputs},\n    .{pin}({out})\n  );\n"


# Base: r1 <= a & b, r2 <= ~a, y = r1, z = r2
BASE = (HEADER + "  wire _1_;\n  wire _2_;\n"
        + gate("sg13g2_and2_1", "_10_", "a", "b", "_1_")
        + gate("sg13g2_inv_1", "_11_", "a", None, "_2_")
        + FLOP.format(name="u.r1", q="y", d="_1_")
        + FLOP.format(name="u.r2", q="z", d="_2_")
        + "endmodule\n")

# New: r1 <= a | r3 (changed), r2 <= ~a (same function, other gates), r3 <= b (added)
NEW = (HEADER + "  wire _5_;\n  wire _6_;\n  wire _7_;\n  wire \\u.r3 ;\n"
       + gate("sg13g2_or2_1", "_20_", "a", "\\u.r3 ", "_5_")
       + gate("sg13g2_inv_1", "_21_", "a", None, "_6_")
       + gate("sg13g2_and2_1", "_22_", "b", "b", "_7_")
       + FLOP.format(name="u.r1", q="y", d="_5_")
       + FLOP.format(name="u.r2", q="z", d="_6_")
       + FLOP.format(name="u.r3", q="\\u.r3 ", d="_7_")
       + "endmodule\n")


class EcoNetlistTest(unittest.TestCase):
    def run_script(self, base, new):
        folder = tempfile.mkdtemp()
        paths = {}
        for name, text in (("base.v", base), ("new.v", new), ("cells.lib", LIBERTY)):
            paths[name] = os.path.join(folder, name)
            with open(paths[name], "w") as handle:
                handle.write(text)
        out = os.path.join(folder, "eco.v")
        report = os.path.join(folder, "eco.txt")
        result = subprocess.run([sys.executable, SCRIPT, paths["base.v"], paths["new.v"], paths["cells.lib"], out,
                                 report], capture_output=True, text=True)
        texts = []
        for path in (out, report):
            if os.path.exists(path):
                with open(path) as handle:
                    texts.append(handle.read())
            else:
                texts.append("")
        return result, texts[0], texts[1]

    def test_changed_and_added_registers_take_the_new_cones(self):
        result, netlist, report = self.run_script(BASE, NEW)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("registers added 1\n  added u.r3\n", report)
        self.assertIn("registers changed 1\n  changed u.r1\n", report)
        # r1's new cone, r3 and its cone come from the new netlist; r1 keeps the base's output net
        self.assertIn("sg13g2_or2_1 eco__20_", netlist)
        self.assertIn("sg13g2_dfrbpq_1 \\eco_u.r3$_DFF_PN0_ ", netlist)
        self.assertRegex(netlist, r"eco_u\.r1\$_DFF_PN0_  \(\n    \.Q\(y\)")
        # r2 is unchanged and keeps the base's gate; the base's AND that only fed r1 is swept
        self.assertIn("sg13g2_inv_1 _11_", netlist)
        self.assertIn("\\u.r2$_DFF_PN0_", netlist)
        self.assertNotIn("_21_", netlist)
        self.assertNotIn("_10_", netlist)
        self.assertIn("base cells removed 2 (1 registers, 1 swept)", report)

    def test_identical_netlists_change_nothing(self):
        result, netlist, report = self.run_script(BASE, BASE)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("registers changed 0", report)
        self.assertEqual(netlist.split("*/\n", 1)[1], BASE.split("*/\n", 1)[1])

    def test_a_register_missing_from_the_new_netlist_is_refused(self):
        without_r2 = NEW.replace(FLOP.format(name="u.r2", q="z", d="_6_"), "")
        result, netlist, _ = self.run_script(BASE, without_r2)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("registers of the base missing in the new netlist", result.stderr)
        self.assertEqual(netlist, "")

    def test_an_unreadable_connection_is_refused(self):
        broken = NEW.replace(".A(a),\n    .B(\\u.r3 )", ".A(a b),\n    .B(\\u.r3 )")
        result, _, _ = self.run_script(BASE, broken)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("cannot read", result.stderr)


if __name__ == "__main__":
    unittest.main()
