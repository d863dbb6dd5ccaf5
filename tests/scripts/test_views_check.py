"""The views check on a small made-up block, whole and with one fault at a time."""

import hashlib
import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "views_check.py")
TOP = "block"
CORNERS = ["slow", "fast"]
MODES = ["func"]
WIDTH, HEIGHT = 4000.0, 3000.0
PORTS = [("clk", "input", "south"), ("scan_en", "input", "south"), ("s_axis_tdata[0]", "input", "west"),
         ("s_axis_tready", "output", "west"), ("m_axis_tdata[0]", "output", "east"),
         ("m_axis_tready", "input", "east")]
TAPS = {"VDD": {"north": (0.1, 0.5, 0.9), "south": (0.3, 0.7)},
        "VSS": {"north": (0.3, 0.7), "south": (0.1, 0.5, 0.9)}}


def pin_box(edge, index):
    offset = 100.0 + 10 * index
    return {"west": (0, offset, 0.5, offset + 0.2), "east": (WIDTH - 0.5, offset, WIDTH, offset + 0.2),
            "south": (offset, 0, offset + 0.2, 0.7)}[edge]


def abstract_facts():
    lines = [f"lef_size {WIDTH} {HEIGHT}"]
    for index, (name, direction, edge) in enumerate(PORTS):
        layer = "Metal2" if edge == "south" else "Metal3"
        box = " ".join(map(str, pin_box(edge, index)))
        lines.append(f"lef_pin {name} {direction.upper()} SIGNAL {layer} {box}")
    for net, edges in TAPS.items():
        use = "POWER" if net == "VDD" else "GROUND"
        for edge, fractions in edges.items():
            y1, y2 = (HEIGHT - 10, HEIGHT) if edge == "north" else (0, 10)
            for fraction in fractions:
                x = fraction * WIDTH
                for left in ((x - 62, x - 30) if net == "VDD" else (x + 2, x + 34)):
                    lines.append(f"lef_pin {net} INOUT {use} TopMetal1 {left} {y1} {left + 28} {y2}")
    for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
        lines.append(f"lef_obstruction {layer} 1 1 {WIDTH - 1} {HEIGHT - 1}")
    lines.append(f"lef_obstruction TopMetal1 0 11 {WIDTH} {HEIGHT - 11}")
    return lines


def routed_facts(corner):
    shift = 1.0 if corner == "slow" else 0.0
    return ["clock clk 6.2500 clk"] + [f"port {name} {direction}" for name, direction, _ in PORTS] + [
        "port VDD power", "port VSS ground",
        f"setup s_axis_tdata[0] clk setup {-0.5 + shift:.4f}", "hold s_axis_tdata[0] clk hold",
        f"setup m_axis_tready clk setup {0.2 + shift:.4f}", "hold m_axis_tready clk hold",
        f"output s_axis_tready clk {3.2 + shift:.4f}", "output_min s_axis_tready clk",
        f"output m_axis_tdata[0] clk {2.9 + shift:.4f}", "output_min m_axis_tdata[0] clk"]


def view_facts(corner):
    shift = 1.0 if corner == "slow" else 0.0
    lines = abstract_facts() + [f"lib_port {name} {direction}" for name, direction, _ in PORTS]
    lines += ["arc clk s_axis_tdata[0] setup", "arc clk s_axis_tdata[0] hold", "arc clk m_axis_tready setup",
              "arc clk m_axis_tready hold", "arc clk s_axis_tready Reg_Clk_to_Q",
              "arc clk m_axis_tdata[0] Reg_Clk_to_Q", "arc clk clk width"]
    lines += [f"model_setup s_axis_tdata[0] clk {-0.499 + shift:.4f}",
              f"model_setup m_axis_tready clk {0.2 + shift:.4f}",
              f"model_output s_axis_tready clk {3.203 + shift:.4f}",
              f"model_output m_axis_tdata[0] clk {2.9 + shift:.4f}"]
    return lines


class ViewsCheck(unittest.TestCase):
    def run_check(self, change=None):
        with tempfile.TemporaryDirectory() as folder:
            root = Path(folder)
            views, check = root / "views", root / "views" / "check"
            check.mkdir(parents=True)
            (views / f"{TOP}.gds").write_bytes(b"layout")
            (views / f"{TOP}.lef").write_text("MACRO block\n")
            (views / f"{TOP}.v").write_text("module block (clk);\nendmodule\n")
            (views / f"{TOP}.pg.v").write_text("module block (clk);\n cell u (.VDD(VDD));\nendmodule\n")
            for corner, scale in zip(CORNERS, (1.12, 0.88)):
                (views / f"{TOP}_{corner}.lib").write_text("library (x) {}\n")
                (views / f"{TOP}_{corner}.spef").write_text(f"*SPEF\n*C_UNIT {scale} PF\n")
            (views / f"{TOP}.func.sdc").write_text("create_clock\n")
            die = f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\n"
            (root / "final.def").write_text("UNITS DISTANCE MICRONS 1000 ;\n" + die)
            digest = hashlib.sha256(b"layout").hexdigest()
            report = {"verdict": "PASS", "inputs": {"build/route/final.gds": digest}}
            (root / "report.json").write_text(json.dumps(report))
            facts = {f"routed_{corner}": routed_facts(corner) for corner in CORNERS}
            facts.update({f"view_{corner}": view_facts(corner) for corner in CORNERS})
            facts["sdc_func"] = ["sdc_clock clk 6.2500"]
            logs = {"sdc_func": "VIEWS SDC BEGIN\nVIEWS SDC END\n"}
            statuses = {name: "0" for name in facts}
            if change:
                change(root, views, facts, logs, statuses)
            for name, lines in facts.items():
                (check / f"{name}.tsv").write_text("\n".join(lines + ["end"]) + "\n")
            for name, text in logs.items():
                (check / f"{name}.log").write_text(text)
            for name, code in statuses.items():
                (check / f"{name}.status").write_text(code + "\n")
            command = [sys.executable, SCRIPT, "--views", str(views), "--check-dir", str(check), "--top", TOP,
                       "--corners", *CORNERS, "--modes", *MODES, "--def", str(root / "final.def"),
                       "--signoff-report", str(root / "report.json"), "--signoff-gds", "final.gds",
                       "--margin", "0.050"]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def assert_fails(self, change, words):
        code, out = self.run_check(change)
        self.assertEqual(code, 1, out)
        self.assertIn("VIEWS CHECK FAIL", out)
        self.assertIn(words, out)

    def test_whole_passes(self):
        code, out = self.run_check()
        self.assertEqual(code, 0, out)
        self.assertTrue(out.rstrip().endswith("VIEWS CHECK PASS"), out)
        self.assertIn("ports without a path in the functional mode: scan_en", out)

    def test_deleted_arc_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_slow"].remove("arc clk m_axis_tdata[0] Reg_Clk_to_Q")
        self.assert_fails(change, "m_axis_tdata[0] has a clock-to-output path from clk")

    def test_wrong_corner_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_slow"] = view_facts("fast")
        self.assert_fails(change, "in the model")

    def test_missing_model_figure_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_fast"] = [line for line in facts["view_fast"] if "model_setup m_axis_tready" not in line]
        self.assert_fails(change, "m_axis_tready has no setup in the model")

    def test_pin_on_wrong_edge_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_slow"] = [line.replace("Metal3 0 120.0", "Metal3 7 120.0") for line in facts["view_slow"]]
        self.assert_fails(change, "is not on the west edge")

    def test_missing_tap_fails(self):
        def change(root, views, facts, logs, statuses):
            shapes = [line for line in facts["view_slow"] if line.startswith("lef_pin VSS")]
            facts["view_slow"].remove(shapes[0])
        self.assert_fails(change, "VSS: 1 TopMetal1 shapes")

    def test_pin_under_obstruction_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_slow"].append(f"lef_obstruction Metal3 0 0 5 {HEIGHT}")
        self.assert_fails(change, "lies under the obstruction")

    def test_sdc_warning_fails(self):
        def change(root, views, facts, logs, statuses):
            logs["sdc_func"] = "VIEWS SDC BEGIN\n[WARNING STA-0363] pin 'u_x/Q' not found.\nVIEWS SDC END\n"
        self.assert_fails(change, "not found")

    def test_failed_session_fails(self):
        def change(root, views, facts, logs, statuses):
            statuses["routed_fast"] = "1"
        self.assert_fails(change, "routed_fast: the session exited with 1")

    def test_cut_off_facts_fail(self):
        def change(root, views, facts, logs, statuses):
            del facts["view_fast"]
        self.assert_fails(change, "view_fast.tsv: missing")

    def test_other_gds_fails(self):
        def change(root, views, facts, logs, statuses):
            (views / f"{TOP}.gds").write_bytes(b"another layout")
        self.assert_fails(change, "is not the GDS that sign-off read")

    def test_missing_view_fails(self):
        def change(root, views, facts, logs, statuses):
            (views / f"{TOP}.pg.v").unlink()
        self.assert_fails(change, "block.pg.v: missing or empty")


if __name__ == "__main__":
    unittest.main()
