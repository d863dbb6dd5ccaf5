"""The mask comparison, the base fingerprint and the net search by function, on small hand-made layouts."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPTS = os.path.join(os.path.dirname(__file__), "..", "..", "..", "scripts")
sys.path.insert(0, SCRIPTS)
import netlist_function  # noqa: E402

TECH_LEF = """\
VIA Via1_XX DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_XX
"""


def routed(nets, special="- VDD ( * VDD ) + USE POWER\n  + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 0 5000 ) ( 9000 5000 ) ;\n"):
    return ("VERSION 5.8 ;\nDESIGN tiny ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\n"
            f"SPECIALNETS 1 ;\n{special}END SPECIALNETS\n"
            f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\nEND DESIGN\n")


NET_A = "- a ( u1 Y ) ( u2 A )\n  + ROUTED Metal2 ( 100 100 ) ( 100 900 ) Via1_XX\n  NEW Metal3 ( 100 900 ) ( 700 * ) ;\n"
NET_B = "- b ( u3 Y ) ( u4 A )\n  + ROUTED Metal2 ( 2000 100 ) ( 2000 600 ) ;\n"
NET_B_MOVED = "- b ( u3 Y ) ( u4 A )\n  + ROUTED Metal2 ( 2000 100 ) ( 2000 800 ) ;\n"


class MaskDiff(unittest.TestCase):
    def compare(self, base, changed, *frozen):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("base.def", base), ("changed.def", changed), ("tech.lef", TECH_LEF)):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            run = subprocess.run([sys.executable, os.path.join(SCRIPTS, "mask_diff.py"), "--base", paths["base.def"],
                                  "--changed", paths["changed.def"], "--lef", paths["tech.lef"],
                                  "--out", os.path.join(folder, "masks.txt"), "--frozen", *frozen],
                                 capture_output=True, text=True)
        return run.returncode, run.stdout

    def test_same_layout(self):
        code, output = self.compare(routed([NET_A, NET_B]), routed([NET_A, NET_B]), "TopMetal1")
        self.assertEqual(code, 0, output)
        self.assertIn("layers with changed shapes: none", output)

    def test_renamed_net_changes_nothing(self):
        code, output = self.compare(routed([NET_A]), routed([NET_A.replace("- a ", "- c ")]), "TopMetal1")
        self.assertEqual(code, 0, output)
        self.assertIn("layers with changed shapes: none", output)

    def test_moved_wire_shows_its_layer(self):
        code, output = self.compare(routed([NET_A, NET_B]), routed([NET_A, NET_B_MOVED]), "TopMetal1")
        self.assertEqual(code, 0, output)
        self.assertIn("layers with changed shapes: Metal2", output)

    def test_via_shows_three_layers(self):
        code, output = self.compare(routed([NET_B]), routed([NET_B.replace(" ;\n", " Via1_XX ;\n")]), "TopMetal1")
        self.assertEqual(code, 0, output)
        self.assertIn("layers with changed shapes: Metal1, Metal2, Via1", output)

    def test_frozen_layer_changed_fails(self):
        moved = "- VDD ( * VDD ) + USE POWER\n  + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 0 5200 ) ( 9000 5200 ) ;\n"
        code, output = self.compare(routed([NET_A]), routed([NET_A], special=moved), "TopMetal1")
        self.assertEqual(code, 1, output)
        self.assertIn("MASK DIFF FAIL: TopMetal1 changed", output)

    def test_unknown_via_cannot_run(self):
        code, output = self.compare(routed([NET_A.replace("Via1_XX", "Via9_QQ")]), routed([NET_A]), "TopMetal1")
        self.assertEqual(code, 2, output)


class Fingerprint(unittest.TestCase):
    def test_match_and_mismatch(self):
        with tempfile.TemporaryDirectory() as folder:
            files = {}
            for name, text in (("a.def", "# header 1\nDESIGN tiny ;\n"), ("a.v", "// header\nmodule tiny;\n"),
                               ("b.def", "# header 2\nDESIGN tiny ;\n"), ("c.v", "// header\nmodule tiny2;\n")):
                files[name] = os.path.join(folder, name)
                with open(files[name], "w") as handle:
                    handle.write(text)
            stored = os.path.join(folder, "fingerprint.txt")
            script = os.path.join(SCRIPTS, "fingerprint.py")
            write = subprocess.run([sys.executable, script, "--def", files["a.def"], "--netlist", files["a.v"],
                                    "--write", stored], capture_output=True, text=True)
            self.assertEqual(write.returncode, 0, write.stdout)
            same = subprocess.run([sys.executable, script, "--def", files["b.def"], "--netlist", files["a.v"],
                                   "--compare", stored], capture_output=True, text=True)
            self.assertEqual(same.returncode, 0, same.stdout)
            self.assertIn("FINGERPRINT MATCH", same.stdout)
            other = subprocess.run([sys.executable, script, "--def", files["a.def"], "--netlist", files["c.v"],
                                    "--compare", stored], capture_output=True, text=True)
            self.assertEqual(other.returncode, 1, other.stdout)
            self.assertIn("FINGERPRINT MISMATCH", other.stdout)


NETLIST = """\
module tiny (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  sg13g2_nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sg13g2_inv_1 g2 (.A(n1), .Y(n2));
  sg13g2_nor2_1 g3 (.A(n2), .B(c), .Y(y));
endmodule
"""

LIBERTY = """\
library (tiny) {
  cell (sg13g2_nand2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; } }
  cell (sg13g2_inv_1) { pin (A) { direction : input; } pin (Y) { direction : output; function : "!A"; } }
  cell (sg13g2_nor2_1) { pin (A) { direction : input; } pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A+B)"; } }
}
"""


class NetSearch(unittest.TestCase):
    def test_finds_and_of_ports_in_both_polarities(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist_path = os.path.join(folder, "tiny.v")
            liberty_path = os.path.join(folder, "tiny.lib")
            with open(netlist_path, "w") as handle:
                handle.write(NETLIST)
            with open(liberty_path, "w") as handle:
                handle.write(LIBERTY)
            netlist = netlist_function.Netlist(netlist_path, liberty_path)
            search = netlist_function.Search(netlist, patterns=256)
            search.port_bus("a", 0, lambda g: g.random() < 0.5)
            search.port_bus("b", 0, lambda g: g.random() < 0.5)
            found = search.nets(lambda v: v["a"] and v["b"])
            self.assertEqual(found, [("n1", "-"), ("n2", "+")])
            self.assertEqual(search.nets(lambda v: v["a"] or v["b"]), [])
            self.assertEqual(netlist.ports, {"a", "b", "c", "y"})


if __name__ == "__main__":
    unittest.main()
