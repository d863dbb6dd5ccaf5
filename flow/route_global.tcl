# Global route, antenna diodes and timing on the global routes

source [file join [file dirname [info script]] route_settings.tcl]
load_route_stage $route_results/4_cts.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
# Overflow is left in the database and reported, so a crowded run still ends with its map.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $route_reports/5_1_congestion.rpt

# Timing on the routes
estimate_parasitics -global_routing
report_corners 5_1_grt
report_clock_tree 5_1_grt

# Repair on the routes
# Only the nets that the repair touches are routed again.
global_route -start_incremental
# Functional mode only, and only the cells of failing paths, so that the test modes' repairs stay
# (flow/repair_mode.tcl).
repair_design
repair_timing -setup -setup_margin $groute_setup_margin -skip_buffer_removal -few_cells
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $route_reports/5_1_congestion_repaired.rpt
estimate_parasitics -global_routing
report_corners 5_1_grt_repaired 1

# Antennas before the detailed route
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $route_reports/5_1_antennas.txt
report_design_area

write_db $route_results/5_1_grt.odb
