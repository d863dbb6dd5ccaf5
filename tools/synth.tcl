# Synthesis of the block at the slow corner; run as: gatesyn tools/synth.tcl TOP OUT_DIR SDC RTL_FILES..
lassign $argv top out_dir sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# Libraries
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_$corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$corner.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Cells left to the flow or never wanted
# Scan flops are swapped in after the floorplan and delay cells belong to hold repair, so synthesis must not
# pick either. The one clock gate left free is the one with a test enable, which the scan stage connects to
# scan_en.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count 4

# Registers keep their names, values and polarity so the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top $top -ignore_assertions {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# Capture registers and reset synchronizers
# Both are kit flops placed by hand in the wrappers. Neither may be merged, resized away or moved, because
# the layout and the test plan find them by name.
set hand_placed [concat [get_cells -hierarchical *u_capture] [get_cells -hierarchical *u_stage_*]]
if {[llength $hand_placed]} {
    set_dont_touch $hand_placed
}

# Clock gating of register enables
# The RTL gates the clk registers whose load enable belongs to the architecture (pipeline stages, records,
# bank groups) through srs_clock_gate. Gatesyn gates the enables that remain; on this design it takes only
# those of the axil_aclk register file (note SEQ-011 in the synthesis log). Its gates' test enable is tied
# off here and connected to scan_en in the scan stage.
set_clock_gating -cells sg13g2_slgcp_1

# Build
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_hints $out_dir/hints

# Reports
report_results > $out_dir/results.txt
report_checks -path_count 20 -format end > $out_dir/worst_ends.txt
report_checks -path_count 3 > $out_dir/worst_paths.txt
report_cell_usage > $out_dir/cell_usage.txt

set counts [dict create total 0 logic 0 buffers 0 ties 0 flops 0 macros 0]
foreach cell [get_cells *] {
    set kind [get_property $cell ref_name]
    dict incr counts total
    if {[string match RM_IHPSG13_* $kind]} {
        dict incr counts macros
    } elseif {[string match sg13g2_buf_* $kind]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $kind]} {
        dict incr counts ties
    } else {
        dict incr counts logic
        if {[regexp {^sg13g2_s?df} $kind]} {
            dict incr counts flops
        }
    }
}
set summary [open $out_dir/cell_counts.txt w]
dict for {name value} $counts {
    puts $summary "$name $value"
}
close $summary
puts "cell counts: $counts"
