# Timing ECO on the routed design in one mode, rerouting only the nets that change
# Each mode gets a session of its own, for the reason given in flow/repair_mode.tcl.
# Setup repair takes no buffers out and changes only the cells of failing paths, so that the other modes'
# repairs stay. The last session (ECO_LAST) places fill and writes the final files and reports.

source [file join [file dirname [info script]] route_settings.tcl]
set mode $::env(ECO_MODE)
set last [expr {[info exists ::env(ECO_LAST)] && $::env(ECO_LAST)}]
set sdc_file $constraints_dir/$mode.sdc
set stage [file rootname [file tail $::env(ECO_OUT)]]
load_route_stage $::env(ECO_IN)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing on the routed wires
read_routed_parasitics $route_reports/${stage}_before.spef
report_corners ${stage}_before

# Cells as they stand before the repair
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Clock nets over the fanout limit, mended in every round: the first round finds them, and the later rounds
# repair on the mended tree's extracted wires. Mended in the last round alone, the clone's nets were repaired
# on estimates, and a removal path of axil_aclk came out 0.045 ns short at the fast corner (gated_9 trial).
set mended_nets [mend_clock_fanout $cts_cluster_size]
puts "clock nets mended for fanout: [llength $mended_nets]"

# Repair
global_route -start_incremental
switch -- $mode {
  func {
    repair_design
  }
  default {
    repair_design -case_ports
  }
}
# The mbist round keeps 0.06 ns more: sign-off read the BIST broadcast into the macros' BIST_ADDR pins 0.054 ns
# worse than this round's timing (-0.022 against +0.032 ns in the record run of gated_9).
set setup_margin [expr {$mode eq "mbist" ? $eco_setup_margin + 0.06 : $eco_setup_margin}]
if {$mode ne "shift"} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -few_cells
}
# In func, what a few cells could not mend gets the repair in full on its failing paths. Release 1.5's first
# layout kept three lane product endpoints from the fetch's fractional shift at -0.082 ns after the few-cell
# pass, and -0.029 ns once routed (runs/release15_layout.rst).
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
}
# Every mode keeps the same hold margin here. The wider one of the test modes covers what the global routes
# take after the tree, and on extracted wires it only adds buffers and rerouted nets.
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

# Legalize with the unchanged cells held, so only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Wires of the nets whose cells changed or moved are routed again.
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      odb::dbWire_destroy [$net getWire]
      incr touched
      break
    }
  }
}
foreach net $mended_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "nets routed again: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $route_reports/${stage}_congestion.rpt
set clearances [stack_clearances]
detailed_route \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $droute_end_iteration \
  -droute_time_limit $eco_route_time_limit \
  -output_drc $route_reports/${stage}_route_drc.rpt \
  -verbose 1
puts "antenna violations: [check_antennas -report_file $route_reports/${stage}_antennas.txt]"
# Clearances off again
foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}

if {!$last} {
  write_db $::env(ECO_OUT)
} else {
  mend_trunks $trunk_rounds
  puts "antenna violations after the trunk rounds: [check_antennas -report_file $route_reports/${stage}_trunk_antennas.txt]"

  # Fill and final files
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $::env(ECO_OUT)
  write_def [file rootname $::env(ECO_OUT)].def
  write_verilog -remove_cells $fill_cells [file rootname $::env(ECO_OUT)].v

  # Router rules on the final wires, fill included
  detailed_route -check_only -output_drc $route_reports/${stage}_drc.rpt -verbose 1

  # Timing after the ECO, every mode
  set sdc_file $constraints_dir/func.sdc
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  read_routed_parasitics [file rootname $::env(ECO_OUT)].spef
  report_corners $stage 1
  report_clock_tree $stage
}
