"""The SPEF cutter on a small made-up extraction."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "bad_inputs", "drop_spef_net.py")

HEAD = """*SPEF "ieee 1481-1999"
*DESIGN "block"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 clk
*2 irq
*3 _000001_
*4 u_spare\\[0\\]_y
*5 u_reg
*6 u_buf
*7 u_spare\\[0\\]

*PORTS
clk I
irq O

"""

CLOCK = """*D_NET *1 0.0100
*CONN
*P clk I
*I *5:CLK I *D sg13g2_dfrbpq_1
*CAP
1 clk 0.005
2 *5:CLK 0.005
*RES
1 clk *5:CLK 10.0
*END

"""

INTERNAL = """*D_NET *3 0.0200
*CONN
*I *5:Q O *D sg13g2_dfrbpq_1
*I *6:A I *D sg13g2_buf_1
*CAP
1 *5:Q 0.01
2 *6:A 0.01
3 *6:A *1:2 0.001
*RES
1 *5:Q *6:A 20.0
*END

"""

OUTPUT = """*D_NET *2 0.0020
*CONN
*P irq O
*I *6:X O *D sg13g2_buf_1
*CAP
1 irq 0.001
2 *6:X 0.001
*RES
1 *6:X irq 5.0
*END

"""

OPEN = """*D_NET *4 0.0001
*CONN
*I *7:Y O *D sg13g2_nand2_1
*CAP
1 *7:Y 0.0001
*END
"""


class DropSpefNetTest(unittest.TestCase):
    def run_cut(self, sections, *options):
        folder = tempfile.mkdtemp()
        source = os.path.join(folder, "in.spef")
        target = os.path.join(folder, "out.spef")
        with open(source, "w") as stream:
            stream.write(HEAD + "".join(sections))
        result = subprocess.run([sys.executable, SCRIPT, source, target, *options],
                                capture_output=True, text=True)
        text = open(target).read() if os.path.exists(target) else None
        return result, text

    def test_first_net_between_cells(self):
        result, text = self.run_cut([CLOCK, OUTPUT, INTERNAL, OPEN])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(text, HEAD + CLOCK + OUTPUT + OPEN)
        self.assertIn("of _000001_ (11 lines, driver u_reg/Q, 1 loads)", result.stdout)

    def test_named_output_port_net(self):
        result, text = self.run_cut([CLOCK, OUTPUT, INTERNAL, OPEN], "--net", "irq")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(text, HEAD + CLOCK + INTERNAL + OPEN)
        self.assertIn("of irq (", result.stdout)

    def test_named_net_with_escapes(self):
        spare = OPEN.replace("*CAP", "*I *6:B I *D sg13g2_buf_1\n*CAP")
        result, text = self.run_cut([CLOCK, spare], "--net", "u_spare[0]_y")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(text, HEAD + CLOCK)

    def test_net_without_load_refused(self):
        result, text = self.run_cut([CLOCK, INTERNAL, OPEN], "--net", "u_spare[0]_y")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no loaded net", result.stderr)
        self.assertIsNone(text)

    def test_unknown_net_refused(self):
        result, text = self.run_cut([CLOCK, INTERNAL], "--net", "missing")
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)

    def test_no_net_between_cells(self):
        result, text = self.run_cut([CLOCK, OUTPUT, OPEN])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no net from a cell's output", result.stderr)
        self.assertIsNone(text)

    def test_section_without_end(self):
        result, text = self.run_cut([CLOCK, INTERNAL.replace("*END\n", "")])
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(text)


if __name__ == "__main__":
    unittest.main()
