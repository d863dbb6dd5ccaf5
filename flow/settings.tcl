# Layout settings for woolly_srs, by stage

# Inputs
set design woolly_srs
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set netlist $::env(SYNTH_NETLIST_FILES)
set sdc_file $::env(SDC_FILE)

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set tile_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set bank_macro RM_IHPSG13_2P_256x32_c2_bm_bist
set slow_libs [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${tile_macro}_slow_1p08V_125C.lib \
  $sram_dir/lib/${bank_macro}_slow_1p08V_125C.lib]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set thread_count 8

# Floorplan
# Cells and macros fill 66% of the core at the start, so the tree, repair and scan have room.
set core_utilization 0.66
set core_aspect 1.5
# Margins are whole sites and rows, so the rows start on the die grid.
set core_margin_x 10.08
set core_margin_y 11.34
# The core of the RTL freeze, which the outline keeps from then on. The floorplan still computes the core
# from each netlist and stops if that netlist fills the frozen core by more than a point off 66%.
set frozen_core {2976.48 1984.50}
set frozen_tolerance 0.01
set site_width 0.48
set row_height 3.78

# Tile column
set input_strip 60.0
# The lane bands push part of the splat into the input strip, and its wires cross the tile channels.
set tile_channel 80.0
set back_gap 5.0
set tile_order {u_current_a u_reference u_current_b}

# Bank block
# Each channel carries about 350 signals of four banks out of its west mouth, on Metal3 and Metal5.
# At 110 um that is about 370 tracks after the route adjustments, where 65 um overflowed.
set bank_channel 110.0
set bank_column_gap 100.0
# The lane registers of a row class are fenced in a band this wide at the channel's west mouth.
# Left free, they went below the block, and every bank wire had to leave through the column gap or
# around the south-west corner.
set lane_band_width 160.0

# Keep-outs
set macro_halo 5.0
# Halo and three rows at each pin edge, the rest of a channel is closed.
set pin_edge_depth 20.0
# Mouths 20 um clear, so the wires out of a bank channel spread before they reach the lane band.
set mouth_width 20.0

# Pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set centre_pins {axil_aresetn axil_aclk clk rst_n}
set centre_pin_pitch 10.0
set min_routing_layer Metal2
set max_routing_layer Metal5

# Power grid
# Sizing at 1.25 x peak (0.33 A a rail, busiest tap 80 mA), each item at 60% of its LEF DC limit:
#   spine: 80 mA / 9 mA/um = 8.9 um, but the static drop sets the width. A tap feeding its spine from one
#     end drops I x 0.021 ohm/sq x 1960 um / (2 w), which is 19 mV (1.6%) at 55 mA and w = 60 um. The 60 um
#     are two 28 um halves and a 4 um slit, since TopMetal1 over 30 um wide needs slits.
#   Metal5 strap over rows: a 300 um half span of a 75.6 um strip draws 1.3 mA, 1.3 / 1.2 = 1.1 um, but the
#     rails set the size. A net's rails (0.44 um every 7.56 um at 0.135 ohm/sq) conduct 0.43 S/sq across the
#     rows, against 0.31 for 2.4 um straps every 75.6 um, so the rails took over half of the current between
#     the TopMetal1 straps and 550 rail segments failed at signoff_pass3. Straps of 3.6 um every 37.8 um
#     conduct 0.92, which leaves the rails a third.
#   Metal5 strap over a bank: the strap nearest a feed carried 4.3 mA at 1.25 x peak at the first sign-off,
#     against 3.6 mA for 3 um, so 4 um
#   Via4 (0.24 mA a cut): a 3 um strap over a 4.42 um macro pin holds over 20 cuts, 20 pins a net a bank
#   TopVia1 (0.84 mA a cut): a 60 um spine over a 2.4 um strap holds over 80 cuts
# The regular TopMetal1 pairs sit a quarter tap pitch apart, which leaves room for spines up to 64 um.
set rail_width 0.44
set spine_width 60.0
set spine_spacing 4.0
set spine_slit 4.0
set strap_tm1_width 4.0
set strap_tm1_spacing 4.0
set strap_m5_width 3.6
set strap_m5_pitch 37.8
set macro_m5_width 4.0
set macro_m5_pitch 48.0
set tap_pin_depth 10.0
set tap_fractions {0.1 0.3 0.5 0.7 0.9}
set vdd_north_taps {0.1 0.5 0.9}
# Rails near a fed spine end keep no stack to it, up to 230 um seen over the EM limit and some margin
set foot_stack_reach 320.0

# Scan
set scan_chain_count 16
# Macro capture registers, reset synchronizers and the TAP stay out of the chains.
set scan_exclude {*u_capture* *_reset.* u_tap.*}
set scan_clocks {clk axil_aclk}
set scan_sync_first_stage {*stage_1*}
set scan_gate_cell sg13g2_and2_1
set scan_cells {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# Placement
set place_density 0.72
set place_timing_driven 1
set setup_margin 0.0
set capture_pattern {*u_capture}

# Port buffers
set case_ports {scan_mode scan_en}
set port_buffer_cell sg13g2_buf_4

# Reset trees
# Liberty's fanout limit is 8. With buf_2 leaves and buf_4 above them the repair warned that switching
# neighbours could flip the reset nets by 0.78 of the supply, so every level is a size stronger.
set reset_tree_synchronizers {u_core_reset u_axil_reset u_jtag_reset}
set reset_tree_min_loads 64
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16}

# Spare cells
# Clusters on a square grid over the open standard-cell area, kept clear of the macros' channels and of the
# lane bands. Clusters over the register file and the sequencer get the mix twice.
set spare_pitch 200.0
set spare_macro_clearance 60.0
set spare_row_width 40.0
set spare_mix {
  flop   sg13g2_sdfrbpq_1     4
  nand2  sg13g2_nand2_1       4
  nor2   sg13g2_nor2_1        4
  inv    sg13g2_inv_2         4
  mux2   sg13g2_mux2_1        4
  nand3  sg13g2_nand3_1       2
  aoi21  sg13g2_a21oi_1       2
  aoi22  sg13g2_a22oi_1       2
  oai21  sg13g2_o21ai_1       2
  xor2   sg13g2_xor2_1        2
  xnor2  sg13g2_xnor2_1       2
  buf    sg13g2_buf_8         2
  delay  sg13g2_dlygate4sd3_1 2
  clock  sg13g2_buf_8         1
  reset  sg13g2_buf_4         1
}
set spare_control_modules {u_registers u_sequencer}
set spare_control_scale 2
# The register file runs on axil_aclk, so its clusters also get a buffer for that clock and its reset.
set spare_control_extra {
  axclock sg13g2_buf_8 1
  axreset sg13g2_buf_4 1
}
# Spare reset buffers that each reset tree takes in beside its leaf buffers
set spare_reset_kinds {u_core_reset reset u_axil_reset axreset}
set spare_tie_fanout 8
# Largest distance from a standard cell outside the macro channels to the centre of its nearest cluster
set spare_reach 250.0

# Trial global route
set groute_adjustments {Metal2 0.3 Metal3 0.25 Metal4 0.15 Metal5 0.15}
