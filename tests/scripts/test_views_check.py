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
MODES = ["func", "shift"]
SESSIONS = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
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


def model_file(mode, corner):
    """The func models keep release 1.2's names."""
    return f"{TOP}_{corner}.lib" if mode == "func" else f"{TOP}_{mode}_{corner}.lib"


def figures(mode, corner):
    """(kind, port, clock, routed ns) of the made-up block, with its derates; shift also times scan_en."""
    shift = 1.0 if corner == "slow" else 0.0
    found = [("setup", "s_axis_tdata[0]", "clk", -0.5 + shift), ("hold", "s_axis_tdata[0]", "clk", 0.8),
             ("setup", "m_axis_tready", "clk", 0.2 + shift), ("hold", "m_axis_tready", "clk", 0.7),
             ("output", "s_axis_tready", "clk", 3.2 + shift), ("output_min", "s_axis_tready", "clk", 2.0),
             ("output", "m_axis_tdata[0]", "clk", 2.9 + shift), ("output_min", "m_axis_tdata[0]", "clk", 1.9)]
    if mode == "shift":
        found += [("setup", "scan_en", "clk", 1.5 + shift), ("hold", "scan_en", "clk", 0.3)]
    return found


ROLES = {"setup": "setup", "hold": "hold"}


def routed_facts(mode, corner):
    period = "50.0000" if mode == "shift" else "6.2500"
    lines = [f"clock clk {period} clk"] + [f"port {name} {direction}" for name, direction, _ in PORTS]
    lines += ["port VDD power", "port VSS ground"]
    for kind, port, clock, value in figures(mode, corner):
        if kind in ROLES:
            lines.append(f"{kind} {port} {clock} {ROLES[kind]} {value:.4f}")
        else:
            lines.append(f"{kind} {port} {clock} {value:.4f} u_reg/Q")
    # The reset pin's max delay, and its figure as a setup check
    lines += ["max_delay rst_n clk setup 0.1900", "setup rst_n clk setup -1.1000"]
    # Without derates: delay 5% shorter (longer at min), checks 0.1 ns looser
    for kind, port, clock, value in figures(mode, corner) + [("setup", "rst_n", "clk", -1.1)]:
        if kind in ROLES:
            lines.append(f"plain_{kind} {port} {clock} {ROLES[kind]} {value - 0.1:.4f}")
        elif kind == "output":
            lines.append(f"plain_{kind} {port} {clock} {value / 1.05:.4f} u_reg/Q")
        else:
            lines.append(f"plain_{kind} {port} {clock} {value / 0.95:.4f} u_reg/Q")
    return lines


def view_facts(mode, corner):
    lines = abstract_facts() + [f"lib_port {name} {direction}" for name, direction, _ in PORTS]
    lines += ["arc clk s_axis_tdata[0] setup", "arc clk s_axis_tdata[0] hold", "arc clk m_axis_tready setup",
              "arc clk m_axis_tready hold", "arc clk s_axis_tready Reg_Clk_to_Q",
              "arc clk m_axis_tdata[0] Reg_Clk_to_Q", "arc clk clk width", "arc clk rst_n setup"]
    if mode == "shift":
        lines += ["arc clk scan_en setup", "arc clk scan_en hold"]
    # The model times 1 to 3 ps off the routed block; its delay arcs carry no derate and its checks do.
    for kind, port, clock, value in figures(mode, corner) + [("setup", "rst_n", "clk", -1.1)]:
        modelled = value + 0.002
        lines.append(f"model_{kind} {port} {clock} {modelled:.4f}")
        if kind == "output":
            modelled /= 1.05
        elif kind == "output_min":
            modelled /= 0.95
        lines.append(f"plain_model_{kind} {port} {clock} {modelled:.4f}")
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
                (views / f"{TOP}_{corner}.spef").write_text(f"*SPEF\n*C_UNIT {scale} PF\n")
                for mode in MODES:
                    name = model_file(mode, corner)
                    (views / name).write_text(f"/* made up */\nlibrary ({name[:-4]}) {{\n}}\n")
            for mode in MODES:
                (views / f"{TOP}.{mode}.sdc").write_text("create_clock\n")
            die = f"DIEAREA ( 0 0 ) ( {int(WIDTH * 1000)} {int(HEIGHT * 1000)} ) ;\n"
            (root / "final.def").write_text("UNITS DISTANCE MICRONS 1000 ;\n" + die)
            digest = hashlib.sha256(b"layout").hexdigest()
            report = {"verdict": "PASS", "inputs": {"build/route/final.gds": digest}}
            (root / "report.json").write_text(json.dumps(report))
            facts = {}
            for mode in MODES:
                for corner in CORNERS:
                    facts[f"routed_{mode}_{corner}"] = routed_facts(mode, corner)
                    facts[f"view_{mode}_{corner}"] = view_facts(mode, corner)
                facts[f"sdc_{mode}"] = ["sdc_clock clk 6.2500"]
            logs = {f"sdc_{mode}": "VIEWS SDC BEGIN\nVIEWS SDC END\n" for mode in MODES}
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
        self.assertIn("ports without a path in the func mode: scan_en", out)
        self.assertIn("ports without a path in the shift mode: none", out)
        self.assertIn("block_shift_slow.lib (shift mode)", out)
        self.assertIn("11 figures compared, largest difference +2.0 ps", out)
        self.assertIn("overall largest difference +2.0 ps", out)
        self.assertIn("max delay at rst_n (setup at clk): 0.1900 ns", out)
        self.assertIn("delay arcs without derate within", out)
        self.assertIn("4 timing models hold the library of their file's name", out)

    # Timing models
    def test_deleted_arc_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_slow"].remove("arc clk m_axis_tdata[0] Reg_Clk_to_Q")
        self.assert_fails(change, "m_axis_tdata[0] has a clock-to-output path from clk")

    def test_deleted_hold_arc_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_shift_fast"].remove("arc clk scan_en hold")
        self.assert_fails(change, "block_shift_fast.lib: scan_en has a hold path from clk in the routed design, "
                                  "and no such arc in the model")

    def test_wrong_corner_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_slow"] = view_facts("func", "fast")
        self.assert_fails(change, "in the model")

    def test_func_model_for_shift_fails(self):
        # The func model's facts in place of the shift model's: no scan_en arcs and no scan_en figures
        def change(root, views, facts, logs, statuses):
            facts["view_shift_slow"] = view_facts("func", "slow")
        code, out = self.run_check(change)
        self.assertEqual(code, 1, out)
        self.assertIn("block_shift_slow.lib: scan_en has a setup path from clk in the routed design", out)
        self.assertIn("block_shift_slow.lib: scan_en has no hold from clk in the model", out)

    def test_model_copied_over_another_fails(self):
        def change(root, views, facts, logs, statuses):
            (views / "block_shift_fast.lib").write_text((views / "block_fast.lib").read_text())
        self.assert_fails(change, "block_shift_fast.lib: holds the library block_fast, not block_shift_fast")

    def test_hold_over_margin_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_shift_fast"] = [line.replace("model_hold m_axis_tready clk 0.7020",
                                                     "model_hold m_axis_tready clk 0.6400")
                                        for line in facts["view_shift_fast"]]
        self.assert_fails(change, "block_shift_fast.lib: m_axis_tready hold 0.6400 ns in the model, "
                                  "0.7000 ns in the routed design")

    def test_min_output_over_margin_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_fast"] = [line.replace("model_output_min m_axis_tdata[0] clk 1.9020",
                                                    "model_output_min m_axis_tdata[0] clk 1.8000")
                                       for line in facts["view_func_fast"]]
        self.assert_fails(change, "m_axis_tdata[0] min clock-to-output 1.8000 ns in the model")

    def test_derated_delay_arcs_fail(self):
        # A model whose delay arcs carried the derates already: the chip's derate then counts them twice.
        def change(root, views, facts, logs, statuses):
            lines = []
            for line in facts["view_func_slow"]:
                words = line.split()
                if words[0] in ("model_output", "plain_model_output"):
                    words[3] = f"{float(words[3]) * 1.05:.4f}"
                lines.append(" ".join(words))
            facts["view_func_slow"] = lines
        code, out = self.run_check(change)
        self.assertEqual(code, 1, out)
        self.assertIn("block_slow.lib: m_axis_tdata[0] clock-to-output", out)
        self.assertIn("without derates", out)

    def test_missing_model_figure_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_fast"] = [line for line in facts["view_func_fast"]
                                       if not line.startswith("model_setup m_axis_tready")]
        self.assert_fails(change, "m_axis_tready has no setup from clk in the model")

    def test_missing_model_fails(self):
        # The model is gone, so its session failed and left no facts.
        def change(root, views, facts, logs, statuses):
            (views / "block_shift_fast.lib").unlink()
            del facts["view_shift_fast"]
            statuses["view_shift_fast"] = "1"
        code, out = self.run_check(change)
        self.assertEqual(code, 1, out)
        self.assertIn("block_shift_fast.lib: missing or empty", out)
        self.assertIn("view_shift_fast: the session exited with 1", out)
        self.assertRegex(out, r"block_shift_fast\.lib +- +- +not compared")

    def test_routed_figure_missing_value_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["routed_func_slow"] = [line.replace("hold m_axis_tready clk hold 0.7000",
                                                      "hold m_axis_tready clk hold")
                                         for line in facts["routed_func_slow"]]
        self.assert_fails(change, "the routed design's hold at m_axis_tready has no figure")

    # Abstract
    def test_pin_on_wrong_edge_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_slow"] = [line.replace("Metal3 0 120.0", "Metal3 7 120.0")
                                       for line in facts["view_func_slow"]]
        self.assert_fails(change, "is not on the west edge")

    def test_missing_tap_fails(self):
        def change(root, views, facts, logs, statuses):
            shapes = [line for line in facts["view_func_slow"] if line.startswith("lef_pin VSS")]
            facts["view_func_slow"].remove(shapes[0])
        self.assert_fails(change, "VSS: 1 TopMetal1 shapes")

    def test_pin_under_obstruction_fails(self):
        def change(root, views, facts, logs, statuses):
            facts["view_func_slow"].append(f"lef_obstruction Metal3 0 0 5 {HEIGHT}")
        self.assert_fails(change, "lies under the obstruction")

    # Constraints, sessions and files
    def test_sdc_warning_fails(self):
        def change(root, views, facts, logs, statuses):
            logs["sdc_shift"] = "VIEWS SDC BEGIN\n[WARNING STA-0363] pin 'u_x/Q' not found.\nVIEWS SDC END\n"
        self.assert_fails(change, "not found")

    def test_failed_session_fails(self):
        def change(root, views, facts, logs, statuses):
            statuses["routed_shift_fast"] = "1"
        self.assert_fails(change, "routed_shift_fast: the session exited with 1")

    def test_cut_off_facts_fail(self):
        def change(root, views, facts, logs, statuses):
            del facts["view_func_fast"]
        self.assert_fails(change, "view_func_fast.tsv: missing")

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
