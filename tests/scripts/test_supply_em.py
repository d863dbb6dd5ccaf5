"""The supply EM check on a small grid of two straps and one via."""

import csv
import importlib.util
import json
import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "supply_em.py")
SPEC = importlib.util.spec_from_file_location("supply_em", SCRIPT)
supply_em = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(supply_em)

# Limits at 60 %: Metal1 0.6 mA/um, Metal2 1.2 mA/um, Via1 0.24 mA a cut
TECH_LEF = """\
LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  DCCURRENTDENSITY AVERAGE 2 ;
END Metal2
"""

# A 2 um Metal1 strap at y = 10, a 2 um Metal2 strap at x = 50, and a via of two cuts where they cross. Vias at
# x = 2 and 90 stand for the rail's other stacks, so the rail has feeds at 2, 50 and 90 um.
LAYOUT = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via1_grid + VIARULE Via1Array + CUTSIZE 190 190 + LAYERS Metal1 Via1 Metal2 + CUTSPACING 220 220
      + ENCLOSURE 50 50 50 50 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 10000 ) via1_grid
      NEW Metal1 0 + SHAPE STRIPE ( 2000 10000 ) via1_grid
      NEW Metal1 0 + SHAPE STRIPE ( 90000 10000 ) via1_grid ;
END SPECIALNETS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER Metal2 ( -1000 -2500 ) ( 1000 2500 )
        + FIXED ( 50000 97500 ) N ;
END PINS
END DESIGN
"""

# The Metal1 strap is drawn at the rail width here, so it is judged as a rail.
SETTINGS = """\
set rail_width 2.0
set strap_m5_width 3.6
set macro_m5_width 4.0
set strap_tm1_width 4.0
set spine_width 60.0
set spine_slit 4.0
"""

# The tap pin is the solver's source. cell_a draws 1 mA at 1.2 V.
SOLVER_SCRIPT = """\
set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::watts [list "cell_a" "1.2e-3" "u_cell\\[0\\]" "1.2e-6"]
set ::so::ohms [list "Metal1" "0.135" "Via1" "20.0" "Metal2" "0.103"]
set ::so::sources [list [list "Metal2" [list "49000" "95000" "51000" "100000"]]]
"""

SOLVER_LOG = """\
Net              : VDD
Corner           : default
Total power      : 1.20e-03 W
Supply voltage   : 1.20e+00 V
"""

REPORT = {"checks": {"power": {"status": "pass", "items": [
    {"name": "total", "status": "pass", "text": "1.2 mW on the run test=tiny, mode func, corner typ_1p20V_25C"}]}}}


# Unpowered cells beside each feed's via pad, which spans 0.35 um either side of the feed
FEED_TERMINALS = (("u_tie_w", 2.5, 1.199), ("u_tie_m", 50.5, 1.199), ("u_tie_e", 89.5, 1.199))


def voltages(west=1.199, east=1.19899, west_x=5.0, east_x=25.0, feeds=FEED_TERMINALS):
    return ("Instance,Terminal,Layer,X location,Y location,Voltage\n"
            f"cell_a,VDD,Metal1,{west_x:.4f},10.0000,{west:.6f}\n"
            f"u_cell\\[0\\],VDD,Metal1,{east_x:.4f},10.0000,{east:.6f}\n"
            + "".join(f"{name},VDD,Metal1,{x:.4f},10.0000,{volts:.6f}\n" for name, x, volts in feeds))

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"


def segments(wire_amps=2e-4, strap_amps=5e-4, via_amps=1e-4):
    return (HEADER
            + f"Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,{wire_amps:.4e}\n"
            + f"Metal2,50.0000,40.0000,Metal2,50.0000,60.0000,{strap_amps:.4e}\n"
            + f"Metal1,50.0000,10.0000,Metal2,50.0000,10.0000,{via_amps:.4e}\n")


class SupplyEm(unittest.TestCase):
    def run_check(self, currents=None, layout=LAYOUT, tech=TECH_LEF, script=SOLVER_SCRIPT, volts=None,
                  log=SOLVER_LOG, report=REPORT, settings=SETTINGS, rows=None, extra=()):
        files = {"ir/VDD.current.csv": currents, "layout/final.def": layout, "ir/VDD.tcl": script,
                 "ir/VDD.voltage.csv": voltages() if volts is None else volts, "ir/VDD.log": log,
                 "report.json": json.dumps(report) if report is not None else None}
        with tempfile.TemporaryDirectory() as folder:
            run = os.path.join(folder, "run")
            os.makedirs(os.path.join(run, "ir"))
            os.makedirs(os.path.join(run, "layout"))
            for name, text in files.items():
                if text is not None:
                    with open(os.path.join(run, name), "w") as handle:
                        handle.write(text)
            tech_path = os.path.join(folder, "tech.lef")
            with open(tech_path, "w") as handle:
                handle.write(tech)
            settings_path = os.path.join(folder, "settings.tcl")
            if settings is not None:
                with open(settings_path, "w") as handle:
                    handle.write(settings)
            out = os.path.join(folder, "out")
            command = [sys.executable, SCRIPT, run, "--tech-lef", tech_path, "--grid-settings", settings_path,
                       "--out", out, *extra]
            result = subprocess.run(command, capture_output=True, text=True)
            if rows is not None and os.path.exists(os.path.join(out, "VDD.em.csv")):
                with open(os.path.join(out, "VDD.em.csv")) as handle:
                    rows.extend(csv.DictReader(handle))
            return result.returncode, result.stdout

    def test_grid_within_limit_passes(self):
        code, out = self.run_check(segments())
        self.assertEqual(code, 0, out)
        self.assertIn("SUPPLY EM PASS", out)
        self.assertRegex(out, r"VDD\s+Metal1\s+1\s")
        self.assertRegex(out, r"VDD\s+Via1\s+1\s")

    def test_wire_over_limit_fails(self):
        # 1 mA x 1.25 on 2 um is 0.63 mA/um, over 0.6
        code, out = self.run_check(segments(wire_amps=1e-3))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL: 1 items over the limit", out)

    def test_margin_under_the_least_fails(self):
        # 0.9 mA x 1.25 on 2 um is 0.5625 mA/um, a margin of 6.25% under 0.6: within the limit, short of 10%
        code, out = self.run_check(segments(wire_amps=9e-4), extra=("--min-margin", "10"))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM PASS", out)
        self.assertIn("SUPPLY EM MARGIN FAIL", out)

    def test_margin_over_the_least_passes(self):
        code, out = self.run_check(segments(wire_amps=9e-4), extra=("--min-margin", "5"))
        self.assertEqual(code, 0, out)
        self.assertIn("SUPPLY EM MARGIN PASS", out)

    def test_scale_is_applied(self):
        # 0.9 mA on 2 um is 0.45 mA/um as solved, 0.5625 at 1.25 x, still under 0.6
        code, out = self.run_check(segments(wire_amps=9e-4))
        self.assertEqual(code, 0, out)
        # 1.0 mA gives 0.5 as solved and 0.625 at 1.25 x
        code, out = self.run_check(segments(wire_amps=1.0e-3))
        self.assertEqual(code, 1, out)

    def test_via_over_limit_fails(self):
        # 0.5 mA x 1.25 over two cuts is 0.31 mA a cut, over 0.24
        code, out = self.run_check(segments(via_amps=5e-4))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL", out)

    def test_missing_current_file_fails(self):
        code, out = self.run_check(None)
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_missing_layout_fails(self):
        code, out = self.run_check(segments(), layout=None)
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_missing_column_fails(self):
        text = segments().replace(",Current", "")
        code, out = self.run_check(text)
        self.assertEqual(code, 2, out)
        self.assertIn("unexpected header", out)

    def test_short_row_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000\n")
        self.assertEqual(code, 2, out)
        self.assertIn("row not understood", out)

    def test_unparsed_value_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,high\n")
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_not_a_number_fails(self):
        code, out = self.run_check(segments() + "Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,nan\n")
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_empty_file_fails(self):
        code, out = self.run_check("")
        self.assertEqual(code, 2, out)
        code, out = self.run_check(HEADER)
        self.assertEqual(code, 2, out)
        self.assertIn("no segment matched", out)

    def test_segments_off_the_grid_fail(self):
        text = HEADER + "Metal1,10.0000,70.0000,Metal1,20.0000,70.0000,1.0e-4\n"
        code, out = self.run_check(text)
        self.assertEqual(code, 2, out)
        self.assertIn("no segment matched", out)

    def test_layer_without_limit_fails(self):
        tech = TECH_LEF.replace("  DCCURRENTDENSITY AVERAGE 1 ;\n", "")
        code, out = self.run_check(segments(), tech=tech)
        self.assertEqual(code, 2, out)
        self.assertIn("no DCCURRENTDENSITY for Metal1", out)

    def test_unknown_wiring_fails(self):
        layout = LAYOUT.replace("+ USE POWER", "+ USE POWER + BOGUS 1")
        code, out = self.run_check(segments(), layout=layout)
        self.assertEqual(code, 2, out)
        self.assertIn("not understood", out)


# A 1 mA path from cell_a at (10, 10) along the rail, up the via and the Metal2 strap into the tap pin. At
# 1.25 x both rail pieces and the via are over their limits, and every node balances.
def fed_path(rail_amps=1e-3, west_amps=1e-3):
    return (HEADER
            + f"Metal1,10.0000,10.0000,Metal1,20.0000,10.0000,{rail_amps:.4e}\n"
            + f"Metal1,20.0000,10.0000,Metal1,50.0000,10.0000,{west_amps:.4e}\n"
            + f"Metal1,50.0000,10.0000,Metal2,50.0000,10.0000,{west_amps:.4e}\n"
            + f"Metal2,50.0000,10.0000,Metal2,50.0000,96.0000,{west_amps:.4e}\n")


# A rail piece at 1 mA whose neighbours carry 10 uA, with no cell within 1 um of its ends
def stranded_rail(amps=1e-3, west=0.0):
    return (HEADER
            + f"Metal1,{west:.4f},10.0000,Metal1,{west + 10:.4f},10.0000,1.0000e-05\n"
            + f"Metal1,{west + 10:.4f},10.0000,Metal1,{west + 20:.4f},10.0000,{amps:.4e}\n"
            + f"Metal1,{west + 20:.4f},10.0000,Metal1,{west + 30:.4f},10.0000,1.0000e-05\n")


class CurrentBalance(SupplyEm):
    def test_balanced_items_over_limit_fail(self):
        code, out = self.run_check(fed_path(), volts=voltages(west_x=10.0))
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL: 3 items over the limit (3 balanced, 0 unbalanced)", out)
        self.assertNotIn("break current balance", out)
        self.assertNotIn("bound from the rail feeds", out)

    def test_cell_far_from_node_does_not_balance(self):
        # cell_a 1.5 um west of the path's start, beyond the 1 um radius
        code, out = self.run_check(fed_path(), volts=voltages(west_x=8.5))
        self.assertEqual(code, 1, out)
        self.assertIn("(0 balanced, 3 unbalanced)", out)

    def test_unbalanced_rail_fails_with_tool_line(self):
        code, out = self.run_check(stranded_rail())
        self.assertEqual(code, 1, out)
        self.assertIn("SUPPLY EM FAIL: 1 items over the limit (0 balanced, 1 unbalanced)", out)
        self.assertIn("the solver's currents break current balance there", out)

    def test_bound_within_limit_passes(self):
        # Only u_cell[0] (1 uA) lies in the stretch from 2 to 50 um, and both feeds sit at 1.199 V:
        # 1.25 uA on 2 um is 0.000625 mA/um
        rows = []
        code, out = self.run_check(stranded_rail(), volts=voltages(west_x=60.0), rows=rows)
        self.assertEqual(code, 1, out)
        self.assertRegex(out, r"bound from the rail feeds: worst 0\.000625 mA/um against 0\.6 .*, PASS")
        self.assertRegex(out, r"VDD\s+Metal1\s+10\.000\s+2\.00\s+50\.00\s+3\.24\s+2\s+0\.0013\s")
        self.assertEqual((rows[0]["feed_west_x_um"], rows[0]["feed_east_x_um"]), ("2.0000", "50.0000"))
        self.assertAlmostEqual(float(rows[0]["bound_margin_pct"]), 99.9, places=1)
        # The solver's figure stays a column: 10 uV from 2.5 to 25 um (1.52 ohm) is 6.6 uA, 0.0041 mA/um at 1.25 x
        self.assertAlmostEqual(float(rows[0]["solver_rail_density"]), 0.0041152, places=6)
        self.assertEqual(rows[0]["solver_rail_over_gap"], "no")
        self.assertIn("solver's figure from instance voltages, not judged", out)

    def test_bound_over_limit_from_cells_fails(self):
        # cell_a (1 mA) at 5 um joins the stretch: 1.001 mA x 1.25 on 2 um is 0.626 mA/um
        rows = []
        code, out = self.run_check(stranded_rail(), rows=rows)
        self.assertEqual(code, 1, out)
        self.assertRegex(out, r"bound from the rail feeds: worst 0\.626 mA/um against 0\.6 \(1\.25 mA, margin -4\.3%\), FAIL")
        self.assertAlmostEqual(float(rows[0]["stretch_cell_ma"]), 1.25125, places=4)
        self.assertAlmostEqual(float(rows[0]["stretch_through_ma"]), 0.0, places=9)

    def test_bound_over_limit_from_feed_voltages_fails(self):
        # The largest difference of the feeds' terminals is 1.1995 - 1.195 V, over 48 um of rail (3.24 ohm):
        # 1.389 mA, with u_cell[0] 1.737 mA at 1.25 x, 0.869 mA/um
        feeds = (("u_tie_w", 2.5, 1.199), ("u_tie_w2", 1.0, 1.1995), ("u_tie_m", 50.5, 1.197),
                 ("u_tie_m2", 50.9, 1.195), ("u_tie_e", 89.5, 1.199))
        rows = []
        code, out = self.run_check(stranded_rail(), volts=voltages(west_x=60.0, feeds=feeds), rows=rows)
        self.assertEqual(code, 1, out)
        self.assertRegex(out, r"bound from the rail feeds: worst 0\.869 mA/um against 0\.6 .*margin -44\.8%\), FAIL")
        self.assertAlmostEqual(float(rows[0]["stretch_through_ma"]), 1.25 * 4.5 / 3.24, places=4)

    def test_bound_needs_a_feed_on_both_sides(self):
        layout = LAYOUT.replace("      NEW Metal1 0 + SHAPE STRIPE ( 2000 10000 ) via1_grid\n", "")
        code, out = self.run_check(stranded_rail(), layout=layout, volts=voltages(west_x=60.0))
        self.assertEqual(code, 2, out)
        self.assertIn("SUPPLY EM FAIL: cannot run: VDD Metal1 rail segment (10.0000 to 20.0000, 10.0000) has no feed"
                      " to its west", out)

    def test_bound_needs_a_terminal_at_each_feed(self):
        # u_tie_w 1.1 um beyond the west feed's pad
        feeds = (("u_tie_w", 3.45, 1.199), ("u_tie_m", 50.5, 1.199))
        code, out = self.run_check(stranded_rail(), volts=voltages(west_x=60.0, feeds=feeds))
        self.assertEqual(code, 2, out)
        self.assertIn("no cell terminal within 1 um of the feed at x = 2.0000", out)

    def test_balanced_and_unbalanced_items_both_counted(self):
        # The stranded piece from 70 to 80 um, beside the fed path
        stranded = stranded_rail(west=60.0).split("\n", 1)[1]
        volts = voltages(west_x=10.0) + "u_far,VDD,Metal1,85.0000,10.0000,1.198990\n"
        code, out = self.run_check(fed_path() + stranded, volts=volts)
        self.assertEqual(code, 1, out)
        self.assertIn("(3 balanced, 1 unbalanced)", out)
        self.assertNotIn("break current balance", out)
        self.assertRegex(out, r"bound from the rail feeds: worst 0 mA/um .*, PASS")

    def test_report_sorted_worst_first_with_kinds(self):
        rows = []
        code, out = self.run_check(fed_path(rail_amps=1.1e-3) + segments().split("\n", 1)[1], rows=rows)
        margins = [float(row["margin_pct"]) for row in rows]
        self.assertEqual(margins, sorted(margins))
        self.assertEqual([row["kind"] for row in rows[:3]], ["via array Via1", "rail", "rail"])
        self.assertEqual((rows[1]["x0_um"], rows[1]["x1_um"]), ("10.0000", "20.0000"))
        self.assertEqual({row["kind"] for row in rows}, {"rail", "via array Via1", "tap pin", "other Metal2"})
        self.assertEqual({row["balance"] for row in rows if float(row["margin_pct"]) >= 0}, {"within"})

    def test_tap_current_and_drop(self):
        code, out = self.run_check(fed_path())
        # 1 mA leaves the pin box, 1.25 mA at 1.25 x
        self.assertRegex(out, r"VDD\s+Metal2\s+\(49\.0000, 95\.0000\)-\(51\.0000, 100\.0000\)\s+1\.250\n")
        # 1.01 mV below 1.2 V at the worst terminal, 1.26 mV at 1.25 x, and 1.002 mV on average over the five
        # terminals, 1.25 mV at 1.25 x
        self.assertRegex(out, r"VDD\s+5\s+1\.26\s+0\.105\s+1\.25\s+0\.104\s+u_cell\[0\] \(25\.0000, 10\.0000\)")
        self.assertIn("corner typ_1p20V_25C", out)
        self.assertRegex(out, r"VDD\s+default\s+0\.0012\s+1\.2\s+1\.251")

    def test_source_off_the_pins_fails(self):
        script = SOLVER_SCRIPT.replace('"95000"', '"90000"')
        code, out = self.run_check(fed_path(), script=script)
        self.assertEqual(code, 2, out)
        self.assertIn("is no pin of VDD", out)

    def test_missing_solver_inputs_fail(self):
        for missing in ("script", "volts", "log", "report", "settings"):
            with self.subTest(missing=missing):
                arguments = {missing: None} if missing != "volts" else {"volts": ""}
                code, out = self.run_check(fed_path(), **arguments)
                self.assertEqual(code, 2, out)
                self.assertIn("SUPPLY EM FAIL: cannot run", out)

    def test_cell_power_list_not_understood_fails(self):
        script = SOLVER_SCRIPT.replace('"1.2e-3"', '"high"')
        code, out = self.run_check(fed_path(), script=script)
        self.assertEqual(code, 2, out)


class Functions(unittest.TestCase):
    def test_chain_walk_finds_stranded_end(self):
        # Three pieces in series at 1 mA, then 0.01 mA beyond the last node
        nodes = [("Metal1", x, 0) for x in (0, 10, 20, 30, 40)]
        segments = [(nodes[0], nodes[1], 1.0), (nodes[1], nodes[2], 1.0), (nodes[2], nodes[3], 1.0),
                    (nodes[3], nodes[4], 0.01)]
        adjacent = {node: [index for index, segment in enumerate(segments) if node in segment[:2]] for node in nodes}
        fed = {nodes[0]}
        short = supply_em.balance_of([1], segments, adjacent, lambda node: 0.0, lambda node: node in fed, 0.1)
        self.assertEqual(short[1], nodes[3])
        self.assertAlmostEqual(short[3], 0.01)
        cells = {nodes[3]: 0.995}
        short = supply_em.balance_of([1], segments, adjacent, lambda node: cells.get(node, 0.0),
                                     lambda node: node in fed, 0.1)
        self.assertIsNone(short)

    def test_tap_current_counts_leaving_segments_only(self):
        box = ("TopMetal1", (0, 0, 100, 100))
        segments = [(("TopMetal1", 50, 50), ("TopMetal1", 50, 150), 3.0),
                    (("TopMetal1", 10, 50), ("TopMetal1", 50, 50), 7.0),
                    (("Metal5", 60, 60), ("TopMetal1", 60, 60), 2.0),
                    (("TopMetal1", 150, 50), ("TopMetal1", 250, 50), 5.0)]
        self.assertEqual(supply_em.tap_currents(segments, [box]), [5.0])

    def test_rail_gap_found(self):
        # The centre line at y = 0 runs from 0 to 10 and from 12 to 30; the solver went round 10 to 12
        segments = [(("Metal1", 0, 0), ("Metal1", 10, 0), 1.0), (("Metal1", 10, 0), ("Metal1", 11, 200), 1.0),
                    (("Metal1", 11, 200), ("Metal1", 12, 0), 1.0), (("Metal1", 12, 0), ("Metal1", 30, 0), 1.0)]
        spans = [("Metal1", 0, 2, 9), ("Metal1", 0, 5, 20), ("Metal1", 0, 13, 30), ("Metal1", 0, 20, 40)]
        self.assertEqual(supply_em.rail_gaps(segments, spans), [False, True, False, True])

    def test_stretches_of_a_segment(self):
        feeds = [(0, -5, 5), (100, 95, 105), (200, 195, 205)]
        item = {"layer": "Metal1", "ends": ((20, 0), (40, 0))}
        self.assertEqual(supply_em.stretches_of(item, feeds, "VDD", 1), [(feeds[0], feeds[1])])
        # Across the middle feed, both stretches hold part of it; starting at a feed, only the one it runs into
        item["ends"] = ((90, 0), (110, 0))
        self.assertEqual(supply_em.stretches_of(item, feeds, "VDD", 1), [(feeds[0], feeds[1]), (feeds[1], feeds[2])])
        item["ends"] = ((100, 0), (104, 0))
        self.assertEqual(supply_em.stretches_of(item, feeds, "VDD", 1), [(feeds[1], feeds[2])])
        item["ends"] = ((190, 0), (210, 0))
        with self.assertRaisesRegex(supply_em.CannotRun, "no feed to its east"):
            supply_em.stretches_of(item, feeds, "VDD", 1)

    def test_kind_from_width(self):
        with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
            handle.write(SETTINGS.replace("2.0", "0.44"))
            handle.flush()
            kinds = supply_em.read_grid_kinds(handle.name, 1000)
        self.assertEqual(supply_em.kind_of("Metal1", 440, False, kinds), "rail")
        self.assertEqual(supply_em.kind_of("Metal5", 3600, False, kinds), "core strap")
        self.assertEqual(supply_em.kind_of("Metal5", 4000, False, kinds), "macro strap")
        self.assertEqual(supply_em.kind_of("TopMetal1", 4000, False, kinds), "TopMetal1 strap")
        self.assertEqual(supply_em.kind_of("TopMetal1", 28000, False, kinds), "spine")
        self.assertEqual(supply_em.kind_of("TopMetal1", 28000, True, kinds), "tap pin")
        self.assertEqual(supply_em.kind_of("Metal5", 5000, False, kinds), "other Metal5")


if __name__ == "__main__":
    unittest.main()
