"""The footprint comparison of two abstracts, on equal ones and on each kind of difference."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "lef_compare.py")


def abstract(size="100.0 BY 50.0", pins=(("a", "INPUT", "SIGNAL", "Metal3", "0 10 0.5 10.5"),
                                        ("y", "OUTPUT", "SIGNAL", "Metal3", "99.5 20 100 20.5")),
             antenna="0.5"):
    text = ["VERSION 5.8 ;", "MACRO blk", "  CLASS BLOCK ;", f"  SIZE {size} ;"]
    for name, direction, use, layer, rect in pins:
        text += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                 f"    ANTENNAGATEAREA {antenna} LAYER Metal3 ;", "    PORT", f"      LAYER {layer} ;",
                 f"        RECT  {rect} ;", "    END", f"  END {name}"]
    text += ["END blk", "END LIBRARY", ""]
    return "\n".join(text)


class LefCompare(unittest.TestCase):
    def compare(self, reference, candidate):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for index, text in enumerate((reference, candidate)):
                paths.append(os.path.join(folder, f"{index}.lef"))
                with open(paths[-1], "w") as handle:
                    handle.write(text)
            return subprocess.run([sys.executable, SCRIPT, *paths], capture_output=True, text=True)

    def test_equal_footprints_pass(self):
        result = self.compare(abstract(), abstract(antenna="7.25"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("LEF COMPARE PASS", result.stdout)

    def test_other_size_fails(self):
        result = self.compare(abstract(), abstract(size="100.0 BY 51.0"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("SIZE", result.stdout)

    def test_moved_pin_fails(self):
        pins = (("a", "INPUT", "SIGNAL", "Metal3", "0 11 0.5 11.5"), ("y", "OUTPUT", "SIGNAL", "Metal3", "99.5 20 100 20.5"))
        result = self.compare(abstract(), abstract(pins=pins))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin a: port shapes differ", result.stdout)

    def test_pin_order_fails(self):
        pins = (("y", "OUTPUT", "SIGNAL", "Metal3", "99.5 20 100 20.5"), ("a", "INPUT", "SIGNAL", "Metal3", "0 10 0.5 10.5"))
        result = self.compare(abstract(), abstract(pins=pins))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pin order", result.stdout)

    def test_direction_fails(self):
        pins = (("a", "INOUT", "SIGNAL", "Metal3", "0 10 0.5 10.5"), ("y", "OUTPUT", "SIGNAL", "Metal3", "99.5 20 100 20.5"))
        result = self.compare(abstract(), abstract(pins=pins))
        self.assertEqual(result.returncode, 1)

    def test_unreadable_abstract_fails(self):
        result = self.compare(abstract(), "VERSION 5.8 ;\n")
        self.assertEqual(result.returncode, 2)
        self.assertIn("cannot run", result.stdout)


if __name__ == "__main__":
    unittest.main()
