"""The route gate on good and bad inputs."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "route_gate.py")
VIOLATION = "violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1, 2 ) - ( 3, 4 ) on Layer Metal3\n"


class RouteGate(unittest.TestCase):
    def run_gate(self, drc, slack, pending):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("drc", drc), ("slack", slack), ("pending", pending)):
                if text is None:
                    continue
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            command = [sys.executable, SCRIPT]
            for name in ("drc", "slack", "pending"):
                command += [f"--{name}", paths.get(name, os.path.join(folder, "missing"))]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout

    def test_clean_passes(self):
        code, out = self.run_gate("", "slow setup 0.010 hold 0.120\nfast setup 1.2 hold 0.05\n", "# header\n")
        self.assertEqual(code, 0, out)
        self.assertIn("ROUTE GATE PASS", out)

    def test_unlisted_violation_fails(self):
        code, out = self.run_gate(VIOLATION, "slow setup 0.010 hold 0.120\n", "# header\n")
        self.assertEqual(code, 1, out)
        self.assertIn("NOT LISTED", out)

    def test_listed_violation_passes(self):
        code, out = self.run_gate(VIOLATION * 3, "slow setup 0.010 hold 0.120\n",
                                  "woolly_srs:routing  three shorts left\n")
        self.assertEqual(code, 0, out)
        self.assertIn("router DRC violations 3", out)

    def test_unlisted_negative_slack_fails(self):
        code, out = self.run_gate("", "slow setup -0.020 hold 0.120\n", "woolly_srs:routing x\n")
        self.assertEqual(code, 1, out)

    def test_listed_negative_hold_passes(self):
        code, out = self.run_gate("", "fast setup 0.5 hold -0.010\n", "woolly_*:slack:* hold misses\n")
        self.assertEqual(code, 0, out)

    def test_missing_report_fails(self):
        code, out = self.run_gate(None, "slow setup 0.010 hold 0.120\n", "# header\n")
        self.assertEqual(code, 1, out)
        self.assertIn("no router DRC report", out)

    def test_unparsed_slack_fails(self):
        code, out = self.run_gate("", "slow wns 0.010\n", "# header\n")
        self.assertEqual(code, 1, out)
        self.assertIn("unparsed", out)

    def test_empty_slack_fails(self):
        code, out = self.run_gate("", "", "# header\n")
        self.assertEqual(code, 1, out)


if __name__ == "__main__":
    unittest.main()
