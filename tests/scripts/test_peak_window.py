"""The peak window from the wrapped workload run's cycle lines, on good and bad logs."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "peak_window.py")


def log(headers=(290, 5368, 10446, 15524), lasts=(5559, 10637, 15715, 20793), passed=True):
    lines = [f"PEAK_WINDOW header {index} cycle {cycle}" for index, cycle in enumerate(headers)]
    lines += [f"PEAK_WINDOW last {index} cycle {cycle}" for index, cycle in enumerate(lasts)]
    if passed:
        lines.insert(0, "BENCH PASS")
    return "\n".join(lines) + "\n"


class PeakWindow(unittest.TestCase):
    def run_window(self, text, config=None):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "run.log")
            with open(path, "w") as handle:
                handle.write(text)
            command = [sys.executable, SCRIPT, path]
            if config is not None:
                config_path = os.path.join(folder, "config.toml")
                with open(config_path, "w") as handle:
                    handle.write(config)
                command += ["--config", config_path]
            return subprocess.run(command, capture_output=True, text=True)

    def test_window_from_second_header_to_last_beat(self):
        result = self.run_window(log())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("from_ns = 33553.125", result.stdout)
        self.assertIn("to_ns = 129959.375", result.stdout)

    def test_config_that_states_it_passes(self):
        result = self.run_window(log(), "[power]\nfrom_ns = 33553.125\nto_ns = 129959.375\n")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PEAK WINDOW PASS", result.stdout)

    def test_window_in_an_included_file_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            common = os.path.join(folder, "common.toml")
            with open(common, "w") as handle:
                handle.write("[power]\nfrom_ns = 33553.125\nto_ns = 129959.375\n")
            result = self.run_window(log(), f"include = [\"{common}\"]\n")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_config_with_another_window_fails(self):
        result = self.run_window(log(), "[power]\nfrom_ns = 33553.125\nto_ns = 129000.0\n")
        self.assertEqual(result.returncode, 1)
        self.assertIn("PEAK WINDOW FAIL", result.stdout)

    def test_config_without_window_fails(self):
        result = self.run_window(log(), "[power]\nworkload = \"test=workload\"\n")
        self.assertEqual(result.returncode, 1)

    def test_run_without_bench_pass_fails(self):
        result = self.run_window(log(passed=False))
        self.assertEqual(result.returncode, 1)
        self.assertIn("BENCH PASS", result.stdout)

    def test_missing_tile_fails(self):
        result = self.run_window(log(lasts=(5559, 10637, 15715)))
        self.assertEqual(result.returncode, 1)

    def test_missing_log_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, "/nonexistent/run.log"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)


if __name__ == "__main__":
    unittest.main()
