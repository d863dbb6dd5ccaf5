# Timing ECO on the routed design, rerouting only the nets that change

source [file join [file dirname [info script]] route_settings.tcl]
load_route_stage $route_results/6_final.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed wires, or of the global routes where extraction was refused
if {[file exists $route_results/6_final.spef]} {
  foreach corner $corners {
    read_spef -corner $corner $route_results/6_final.spef
  }
} else {
  estimate_parasitics -global_routing
}
report_corners 7_eco_before

# Cells as they stand before the repair
remove_fillers
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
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
puts "nets routed again: $touched"
global_route -end_incremental -allow_congestion -congestion_report_file $route_reports/7_eco_congestion.rpt
detailed_route \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $droute_end_iteration \
  -droute_time_limit $eco_route_time_limit \
  -output_drc $route_reports/7_eco_route_drc.rpt \
  -verbose 1
puts "antenna violations: [check_antennas -report_file $route_reports/7_eco_antennas.txt]"

# Fill and final files
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $route_results/7_eco.odb
write_def $route_results/7_eco.def
write_verilog -remove_cells $fill_cells $route_results/7_eco.v

# Router rules on the final wires, fill included
detailed_route -check_only -output_drc $route_reports/7_eco_drc.rpt -verbose 1

# Timing after the ECO
if {[catch {extract_parasitics -ext_model_file $rc_rules} message]} {
  puts "extraction refused, timing from the global routes: $message"
  estimate_parasitics -global_routing
} else {
  write_spef $route_results/7_eco.spef
  foreach corner $corners {
    read_spef -corner $corner $route_results/7_eco.spef
  }
}
report_corners 7_eco
report_clock_tree 7_eco
