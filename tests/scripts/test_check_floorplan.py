"""The floorplan and scan check on a small layout drawn to the floorplan's rules, with spares free and in use."""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "check_floorplan.py")
TILE_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
BANK_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHAINS = 16

SETTINGS = """\
set core_utilization 0.02
set core_aspect 1.5
set row_height 10.0
set input_strip 60.0
set tile_channel 80.0
set tile_order {u_current_a u_reference u_current_b}
set bank_channel 110.0
set bank_column_gap 100.0
set lane_band_width 160.0
set macro_halo 5.0
set mouth_width 20.0
set min_routing_layer Metal2
set max_routing_layer Metal5
set spine_width 60.0
set tap_fractions {0.1 0.3 0.5 0.7 0.9}
set vdd_north_taps {0.1 0.5 0.9}
set scan_chain_count 16
set scan_exclude {*u_capture* *_reset.* u_tap.*}
set scan_clocks {clk axil_aclk}
set scan_sync_first_stage {*stage_1*}
set scan_gate_cell sg13g2_and2_1
set spare_pitch 200.0
set spare_mix {
  flop   sg13g2_sdfrbpq_1 1
  nand2  sg13g2_nand2_1   2
  clock  sg13g2_buf_8     1
  reset  sg13g2_buf_4     1
}
set spare_control_modules {u_registers u_sequencer}
set spare_control_scale 2
set spare_tie_fanout 4
set spare_reach 250.0
"""

SIZES = {TILE_MACRO: (100.0, 60.0), BANK_MACRO: (80.0, 50.0), "sg13g2_sdfrbpq_1": (12.0, 3.78),
         "sg13g2_dfrbpq_1": (10.0, 3.78), "sg13g2_and2_1": (2.4, 3.78), "sg13g2_buf_2": (2.4, 3.78),
         "sg13g2_nand2_1": (1.9, 3.78), "sg13g2_buf_8": (4.8, 3.78), "sg13g2_buf_4": (2.9, 3.78),
         "sg13g2_tielo": (1.9, 3.78), "sg13g2_tiehi": (1.9, 3.78)}
PINS = {"sg13g2_sdfrbpq_1": {"CLK": "INPUT", "D": "INPUT", "SCD": "INPUT", "SCE": "INPUT", "RESET_B": "INPUT",
                             "Q": "OUTPUT"},
        "sg13g2_nand2_1": {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"},
        "sg13g2_buf_8": {"A": "INPUT", "X": "OUTPUT"}, "sg13g2_buf_4": {"A": "INPUT", "X": "OUTPUT"},
        "sg13g2_tielo": {"L_LO": "OUTPUT"}, "sg13g2_tiehi": {"L_HI": "OUTPUT"}}
LEF = "".join(f"MACRO {name}\n  CLASS {'BLOCK' if name.startswith('RM_') else 'CORE'} ;\n  SIZE {w} BY {h} ;\n"
              + "".join(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE SIGNAL ;\n  END {pin}\n"
                        for pin, direction in PINS.get(name, {}).items())
              + ("  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n" if name in PINS else "")
              + f"END {name}\n\n" for name, (w, h) in SIZES.items())
MIX = [("flop", "sg13g2_sdfrbpq_1", 1), ("nand2", "sg13g2_nand2_1", 2), ("clock", "sg13g2_buf_8", 1),
       ("reset", "sg13g2_buf_4", 1)]


class Layout:
    """Die of 3000 x 2000 um, core (10, 10) to (2990, 1996), everything in um until written."""

    def __init__(self):
        self.components = {}
        self.pins = []
        self.nets = {}
        self.uses = {}
        self.chains = []

        # Tile macros in facing pairs, one column 60 um in from the west core edge
        names = [f"{buffer}.u_sram_{index}.u_macro" for buffer in ("u_current_a", "u_reference", "u_current_b")
                 for index in range(4)]
        for pair in range(6):
            upper = 1900.0 - 250.0 * pair
            self.components[names[2 * pair]] = (TILE_MACRO, 70.0, upper, "N")
            self.components[names[2 * pair + 1]] = (TILE_MACRO, 70.0, upper - 80.0 - 60.0, "FS")

        # Banks in two columns 100 um apart, each row class two N above two FS
        for row_class in range(3):
            lower = 1000.0 + 250.0 * row_class
            for index, (column, y, orient) in enumerate(((0, lower + 160.0, "N"), (1, lower + 160.0, "N"),
                                                         (0, lower, "FS"), (1, lower, "FS"))):
                name = f"g_bank\\[{4 * row_class + index}\\].u_bank.u_sram.u_macro"
                self.components[name] = (BANK_MACRO, 2600.0 + 180.0 * column, y, orient)

        # A lane register in its band, 2415 to 2575 um
        self.components["g_bank\\[0\\].u_bank.capture_addr\\[0\\]$_DFF_PN0_"] = ("sg13g2_dfrbpq_1", 2500.0, 1100.0, "N")

        # Pins, taps and scan ports
        for name, x, y in (("s_axis_tdata[0]", 0.0, 1000.0), ("m_axis_tdata[0]", 3000.0, 1000.0),
                           ("s_axil_awaddr[0]", 800.0, 0.0), ("irq", 900.0, 0.0), ("jtag_tck", 1000.0, 0.0),
                           ("clk", 1480.0, 0.0), ("rst_n", 1490.0, 0.0), ("axil_aclk", 1510.0, 0.0),
                           ("axil_aresetn", 1520.0, 0.0), ("scan_mode", 1700.0, 0.0), ("scan_en", 1710.0, 0.0)):
            self.pins.append((name, "Metal2" if y == 0.0 else "Metal3", [(x, y)], False))
        for index in range(CHAINS):
            self.pins.append((f"scan_in[{index}]", "Metal2", [(1800.0 + 10 * index, 0.0)], False))
            self.pins.append((f"scan_out[{index}]", "Metal2", [(2000.0 + 10 * index, 0.0)], False))
        for net, north in (("VDD", (0.1, 0.5, 0.9)), ("VSS", (0.3, 0.7))):
            # Two pin shapes a tap, one on each half of its slit spine
            self.pins.append((net, "TopMetal1", [(3000.0 * fraction + offset, 1995.0 if fraction in north else 5.0)
                                                 for fraction in (0.1, 0.3, 0.5, 0.7, 0.9)
                                                 for offset in (-16.0, 16.0)], True))

        # Chains of two flops, clk on all but the last, scan_in and scan_out through AND gates with scan_mode
        self.components["u_scan_en_buffer"] = ("sg13g2_buf_2", 1500.0, 100.0, "N")
        self.nets["scan_en"] = [("PIN", "scan_en"), ("u_scan_en_buffer", "A")]
        self.nets["scan_en_buffered"] = [("u_scan_en_buffer", "X")]
        self.nets["scan_mode"] = [("PIN", "scan_mode")]
        for index in range(CHAINS):
            flops = [f"u_block_{index}.data\\[{bit}\\]$_DFF_PN0_" for bit in range(2)]
            gate_in, gate_out = f"u_scan_in_gate_{index}", f"u_scan_out_gate_{index}"
            for bit, flop in enumerate(flops):
                self.components[flop] = ("sg13g2_sdfrbpq_1", 300.0 + 40.0 * index, 200.0 + 10.0 * bit, "N")
                self.nets["scan_en_buffered"].append((flop, "SCE"))
            self.components[gate_in] = ("sg13g2_and2_1", 300.0 + 40.0 * index, 300.0, "N")
            self.components[gate_out] = ("sg13g2_and2_1", 300.0 + 40.0 * index, 310.0, "N")
            self.nets[f"scan_in[{index}]"] = [("PIN", f"scan_in[{index}]"), (gate_in, "A")]
            self.nets["scan_mode"] += [(gate_in, "B"), (gate_out, "B")]
            self.nets[f"scan_in_gated_{index}"] = [(gate_in, "X"), (flops[0], "SCD")]
            self.nets[f"chain_{index}_link"] = [(flops[0], "Q"), (flops[1], "SCD")]
            self.nets[f"chain_{index}_end"] = [(flops[1], "Q"), (gate_out, "A")]
            self.nets[f"scan_out[{index}]"] = [(gate_out, "X"), ("PIN", f"scan_out[{index}]")]
            self.chains.append(("axil_aclk" if index == CHAINS - 1 else "clk", flops))

        # Blockages at pin edges, channel mouths and between bank columns
        self.blockages = 46

        # Register file and sequencer, with a doubled cluster over them and three more clusters
        self.components["u_registers.control\\[0\\]$_DFF_PN0_"] = ("sg13g2_dfrbpq_1", 1500.0, 300.0, "N")
        self.components["u_sequencer.state\\[0\\]$_DFF_PN0_"] = ("sg13g2_dfrbpq_1", 1600.0, 300.0, "N")
        for index, (x, y, factor) in enumerate(((450.0, 250.0, 1), (800.0, 250.0, 1), (1550.0, 250.0, 2),
                                                (2400.0, 1100.0, 1))):
            self.add_cluster(f"c{index:02d}", x, y, factor)

    def add_cluster(self, cluster, x, y, factor, fanout=4):
        """Spare cells in a row at (x, y), inputs tied as the spare stage ties them."""
        low, high = [], []
        column = 0
        for kind, cell, count in MIX:
            for index in range(count * factor):
                name = f"spare_{cluster}_{kind}_{index}"
                self.components[name] = (cell, x - 20.0 + 4.0 * column, y, "N")
                column += 1
                for pin, direction in PINS[cell].items():
                    if direction == "INPUT":
                        (high if pin == "RESET_B" else low).append((name, pin))
        for level, loads in (("lo", low), ("hi", high)):
            for part in range(0, len(loads), fanout):
                tie = f"spare_{cluster}_tie{level}_{part // fanout}"
                self.components[tie] = (f"sg13g2_tie{level}", x - 20.0 + 4.0 * column, y + 3.78, "N")
                column += 1
                output = "L_LO" if level == "lo" else "L_HI"
                self.nets[f"spare_{cluster}_tie_{level}_{part // fanout}"] = [(tie, output)] + loads[part:part + fanout]

    def def_text(self):
        def dbu(value):
            return round(value * 1000)

        lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN woolly_srs ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 3000000 2000000 ) ;",
                 "ROW ROW_0 CoreSite 10000 10000 N DO 5960 BY 1 STEP 500 0 ;",
                 "ROW ROW_1 CoreSite 10000 1986000 FS DO 5960 BY 1 STEP 500 0 ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (master, x, y, orient) in self.components.items():
            lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.pins)} ;"]
        for name, layer, places, special in self.pins:
            text = f"    - {name} + NET {name}"
            text += " + SPECIAL + DIRECTION INOUT + USE POWER" if special else " + DIRECTION INPUT + USE SIGNAL"
            for x, y in places:
                text += f"\n      + PORT + LAYER {layer} ( -100 -100 ) ( 100 100 ) + FIXED ( {dbu(x)} {dbu(y)} ) N"
            lines.append(text + " ;")
        lines += ["END PINS", f"BLOCKAGES {self.blockages} ;"]
        for index in range(self.blockages):
            lines.append(f"    - PLACEMENT RECT ( {index * 1000} 0 ) ( {index * 1000 + 500} 500 ) ;")
        lines += ["END BLOCKAGES", f"NETS {len(self.nets)} ;"]
        for name, terminals in self.nets.items():
            pins = " ".join(f"( {inst} {pin} )" for inst, pin in terminals)
            lines.append(f"    - {name} {pins} + USE {self.uses.get(name, 'SIGNAL')} ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)

    def chains_text(self):
        text = ""
        for index, (domain, flops) in enumerate(self.chains):
            text += f"chain {index} domain {domain} length {len(flops)} in scan_in[{index}] out scan_out[{index}]\n"
            text += "".join(f"  {flop}\n" for flop in flops)
        return text


USED = """\
instance,cluster,kind,domain,stands_for
spare_c00_flop_0,c00,flop,clk,u_core.flag
spare_c00_clock_0,c00,clock,clk,
spare_c00_reset_0,c00,reset,clk,
spare_c00_nand2_0,c00,nand2,,load enable of u_core.flag
"""


def use_spares(layout, clock_buffer="spare_c00_clock_0"):
    """A metal-only change in cluster c00: a flop on the clock and reset buffers, loaded through a NAND2."""
    for inst, pin in (("spare_c00_flop_0", "CLK"), ("spare_c00_flop_0", "RESET_B"), ("spare_c00_flop_0", "D"),
                      ("spare_c00_clock_0", "A"), ("spare_c00_nand2_0", "A"), ("spare_c00_nand2_0", "B")):
        for terminals in layout.nets.values():
            if (inst, pin) in terminals:
                terminals.remove((inst, pin))
    layout.nets["clk"] = [("PIN", "clk"), ("spare_c00_clock_0", "A")]
    layout.uses["clk"] = "CLOCK"
    layout.nets["spare_flop_clock"] = [(clock_buffer, "X"), ("spare_c00_flop_0", "CLK")]
    layout.nets["spare_flop_reset"] = [("spare_c00_reset_0", "X"), ("spare_c00_flop_0", "RESET_B")]
    layout.nets["spare_flop_next"] = [("spare_c00_nand2_0", "Y"), ("spare_c00_flop_0", "D")]
    layout.nets["spare_flop_state"] = [("spare_c00_flop_0", "Q"), ("spare_c00_nand2_0", "A")]
    layout.nets["scan_mode"].append(("spare_c00_nand2_0", "B"))
    return layout


class CheckFloorplan(unittest.TestCase):
    def run_check(self, layout, def_text=None, chains_text=None, settings=SETTINGS, used=None):
        with tempfile.TemporaryDirectory() as folder:
            names = ("layout.def", "chains.txt", "settings.tcl", "cells.lef", "used.csv")
            paths = {name: os.path.join(folder, name) for name in names}
            texts = {"layout.def": def_text if def_text is not None else layout.def_text(),
                     "chains.txt": chains_text if chains_text is not None else layout.chains_text(),
                     "settings.tcl": settings, "cells.lef": LEF, "used.csv": used if used is not None else False}
            for name, text in texts.items():
                if text is not False:
                    with open(paths[name], "w") as handle:
                        handle.write(text)
            command = [sys.executable, SCRIPT, "--def", paths["layout.def"], "--settings", paths["settings.tcl"],
                       "--chains", paths["chains.txt"], "--lef", paths["cells.lef"]]
            if used is not None:
                command += ["--used", paths["used.csv"]]
            result = subprocess.run(command, capture_output=True, text=True)
            return result.returncode, result.stdout + result.stderr

    def assert_fails(self, layout, line, **inputs):
        code, out = self.run_check(layout, **inputs)
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL  " + line, out)

    def test_layout_to_the_rules_passes(self):
        code, out = self.run_check(Layout())
        self.assertEqual(code, 0, out)
        self.assertIn("0 failed", out)
        self.assertNotIn("FAIL", out)

    def test_turned_macro_fails(self):
        layout = Layout()
        name = "u_reference.u_sram_0.u_macro"
        layout.components[name] = layout.components[name][:3] + ("S",)
        self.assert_fails(layout, "macros only N or FS")

    def test_tile_order_fails(self):
        layout = Layout()
        components = layout.components
        first, last = "u_current_a.u_sram_0.u_macro", "u_current_b.u_sram_0.u_macro"
        components[first], components[last] = components[last], components[first]
        self.assert_fails(layout, "tile column north to south")

    def test_bank_out_of_corner_fails(self):
        layout = Layout()
        name = "g_bank\\[5\\].u_bank.u_sram.u_macro"
        master, _, y, orient = layout.components[name]
        layout.components[name] = (master, 400.0, y, orient)
        self.assert_fails(layout, "banks in the north-east corner")

    def test_cell_in_halo_fails(self):
        layout = Layout()
        layout.components["u_stray"] = ("sg13g2_buf_2", 2597.0, 1010.0, "N")
        self.assert_fails(layout, "no cell within the 5.0 um macro halo (1)")

    def test_pin_on_wrong_edge_fails(self):
        layout = Layout()
        layout.pins[0] = ("s_axis_tdata[0]", "Metal3", [(3000.0, 1200.0)], False)
        self.assert_fails(layout, "signal pins on their edges")

    def test_missing_tap_fails(self):
        layout = Layout()
        name, layer, places, special = layout.pins[-1]
        layout.pins[-1] = (name, layer, places[:-1], special)
        self.assert_fails(layout, "five TopMetal1 taps")

    def test_missing_blockages_fail(self):
        layout = Layout()
        layout.blockages = 45
        self.assert_fails(layout, "placement blockages")

    def test_broken_chain_fails(self):
        layout = Layout()
        layout.nets["chain_3_link"] = [("u_block_3.data\\[0\\]$_DFF_PN0_", "Q")]
        layout.nets["chain_3_open"] = [("u_block_3.data\\[1\\]$_DFF_PN0_", "SCD")]
        self.assert_fails(layout, "chains wired in order")

    def test_ungated_scan_out_fails(self):
        layout = Layout()
        layout.nets["scan_mode"].remove(("u_scan_out_gate_7", "B"))
        layout.nets["tie_high"] = [("u_scan_out_gate_7", "B")]
        self.assert_fails(layout, "chains wired in order")

    def test_flop_missing_from_report_fails(self):
        layout = Layout()
        flops = layout.chains[5][1]
        text = layout.chains_text().replace("length 2 in scan_in[5]", "length 1 in scan_in[5]")
        text = text.replace(f"  {flops[1]}\n", "")
        self.assert_fails(layout, "every scan flop in a chain", chains_text=text)

    def test_missing_chain_fails(self):
        layout = Layout()
        layout.chains = layout.chains[:-1]
        self.assert_fails(layout, "16 chains")

    def test_chain_length_mismatch_fails(self):
        layout = Layout()
        text = layout.chains_text().replace("length 2 in scan_in[9]", "length 3 in scan_in[9]")
        code, out = self.run_check(layout, chains_text=text)
        self.assertNotEqual(code, 0, out)
        self.assertIn("FAIL", out)

    def test_unparsed_chain_line_fails(self):
        layout = Layout()
        text = layout.chains_text().replace("chain 9 domain clk", "chain 9 domain: clk")
        code, out = self.run_check(layout, chains_text=text)
        self.assertNotEqual(code, 0, out)
        self.assertIn("FAIL", out)

    def test_missing_chain_report_fails(self):
        code, out = self.run_check(Layout(), chains_text=False)
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)

    def test_missing_layout_fails(self):
        code, out = self.run_check(Layout(), def_text=False)
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)

    def test_spares_listed_by_kind(self):
        code, out = self.run_check(Layout())
        self.assertEqual(code, 0, out)
        self.assertIn("pass  4 spare clusters, numbered from c00 without a gap", out)
        self.assertIn("times 2 in the 1 over u_registers and u_sequencer", out)
        self.assertIn("besides 5 spare flops", out)
        self.assertRegex(out, r"info  spare tielo +14 cells")

    def test_layout_without_spares_fails(self):
        layout = Layout()
        for name in [n for n in layout.components if n.startswith("spare_")]:
            del layout.components[name]
        for name in [n for n in layout.nets if n.startswith("spare_")]:
            del layout.nets[name]
        self.assert_fails(layout, "0 spare clusters")

    def test_cluster_missing_a_kind_fails(self):
        layout = Layout()
        del layout.components["spare_c01_nand2_1"]
        for terminals in layout.nets.values():
            terminals[:] = [t for t in terminals if t[0] != "spare_c01_nand2_1"]
        self.assert_fails(layout, "each cluster holds the mix")

    def test_single_mix_over_the_register_file_fails(self):
        layout = Layout()
        for name in [n for n in layout.components if n.startswith("spare_c02_")]:
            del layout.components[name]
        for name in [n for n in layout.nets if n.startswith("spare_c02_")]:
            del layout.nets[name]
        layout.add_cluster("c02", 1550.0, 250.0, 1)
        self.assert_fails(layout, "each cluster holds the mix")

    def test_misnamed_spare_fails(self):
        layout = Layout()
        layout.components["spare_c00_nand4_0"] = ("sg13g2_nand2_1", 440.0, 260.0, "N")
        self.assert_fails(layout, "every spare named spare_<cluster>_<kind>_<index>")

    def test_spare_flop_in_a_chain_fails(self):
        layout = Layout()
        layout.chains[4][1].append("spare_c01_flop_0")
        self.assert_fails(layout, "no spare flop in a chain (1)")

    def test_spare_output_in_use_fails(self):
        layout = Layout()
        layout.nets["chain_2_end"].append(("spare_c00_nand2_0", "Y"))
        self.assert_fails(layout, "every spare output open")

    def test_untied_spare_input_fails(self):
        layout = Layout()
        for terminals in layout.nets.values():
            if ("spare_c03_clock_0", "A") in terminals:
                terminals.remove(("spare_c03_clock_0", "A"))
        self.assert_fails(layout, "every spare input tied")

    def test_reset_pin_tied_low_fails(self):
        layout = Layout()
        layout.nets["spare_c00_tie_hi_0"].remove(("spare_c00_flop_0", "RESET_B"))
        layout.nets["spare_c00_tie_lo_0"].append(("spare_c00_flop_0", "RESET_B"))
        self.assert_fails(layout, "every spare input tied")

    def test_overloaded_tie_net_fails(self):
        layout = Layout()
        layout.nets["spare_c00_tie_lo_2"].remove(("spare_c00_reset_0", "A"))
        layout.nets["spare_c00_tie_lo_0"].append(("spare_c00_reset_0", "A"))
        self.assert_fails(layout, "each spare tie net driven by its own tie cell, with at most 4 spare loads")

    def test_functional_pin_on_tie_net_fails(self):
        layout = Layout()
        layout.nets["scan_mode"].remove(("u_scan_in_gate_3", "B"))
        layout.nets["spare_c01_tie_lo_0"].append(("u_scan_in_gate_3", "B"))
        self.assert_fails(layout, "each spare tie net driven by its own tie cell")

    def test_spare_clock_pin_on_clock_net_fails(self):
        layout = Layout()
        layout.nets["spare_c00_tie_lo_0"].remove(("spare_c00_flop_0", "CLK"))
        layout.nets["clk_leaf"] = [("PIN", "clk"), ("spare_c00_flop_0", "CLK")]
        layout.uses["clk_leaf"] = "CLOCK"
        self.assert_fails(layout, "no spare clock pin on a clock net (1 of 5)")

    def test_spares_in_use_apart_from_free_ones(self):
        code, out = self.run_check(use_spares(Layout()), used=USED)
        self.assertEqual(code, 0, out)
        self.assertIn("pass  every one of the 4 listed spares in use in the layout", out)
        self.assertIn("info  spares in use 4 (clock 1, flop 1, nand2 1, reset 1), free ", out)
        self.assertIn("pass  each cluster holds the mix", out)
        self.assertIn("besides 5 spare flops", out)

    def test_spares_in_use_without_a_list_fail(self):
        code, out = self.run_check(use_spares(Layout()))
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL  every spare input tied", out)
        self.assertIn("FAIL  every spare output open", out)

    def test_unlisted_spare_in_use_fails(self):
        used = USED.replace("spare_c00_nand2_0,c00,nand2,,load enable of u_core.flag\n", "")
        self.assert_fails(use_spares(Layout()), "every free spare output open", used=used)

    def test_listed_spare_left_free_fails(self):
        self.assert_fails(use_spares(Layout()), "every one of the 5 listed spares in use",
                          used=USED + "spare_c01_nand2_0,c01,nand2,,\n")

    def test_spare_flop_on_another_clusters_buffer_fails(self):
        layout = use_spares(Layout(), clock_buffer="spare_c01_clock_0")
        self.assert_fails(layout, "every spare flop in use clocked from a listed clock buffer of its cluster",
                          used=USED + "spare_c01_clock_0,c01,clock,clk,\n")

    def test_spare_flop_in_use_on_a_leaf_fails(self):
        layout = use_spares(Layout())
        layout.nets["spare_flop_clock"].remove(("spare_c00_flop_0", "CLK"))
        layout.nets["clk"].append(("spare_c00_flop_0", "CLK"))
        self.assert_fails(layout, "every spare flop in use clocked from a listed clock buffer", used=USED)

    def test_list_without_its_header_cannot_run(self):
        code, out = self.run_check(use_spares(Layout()), used="spare_c00_flop_0,c00,flop,clk,u_core.flag\n")
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)

    def test_cell_far_from_clusters_fails(self):
        layout = Layout()
        layout.components["u_stray"] = ("sg13g2_buf_2", 1200.0, 1800.0, "N")
        self.assert_fails(layout, "every one of")

    def test_channel_cell_measured_apart(self):
        layout = Layout()
        layout.components["u_bank_channel_buffer"] = ("sg13g2_buf_2", 2700.0, 1950.0, "N")
        layout.components["u_input_strip_buffer"] = ("sg13g2_buf_2", 30.0, 1000.0, "N")
        code, out = self.run_check(layout)
        self.assertEqual(code, 0, out)
        self.assertRegex(out, r"info  2 cells in the macro channels .* largest distance to a cluster centre 9\d\d\.\d um")

    def test_missing_spare_setting_fails(self):
        settings = SETTINGS.replace("set spare_reach 250.0\n", "")
        code, out = self.run_check(Layout(), settings=settings)
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)

    def test_missing_setting_fails(self):
        settings = SETTINGS.replace("set bank_channel 110.0\n", "")
        code, out = self.run_check(Layout(), settings=settings)
        self.assertEqual(code, 2, out)
        self.assertIn("FAIL cannot run", out)


if __name__ == "__main__":
    unittest.main()
