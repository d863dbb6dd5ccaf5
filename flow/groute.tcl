# Trial global route for congestion

source [file join [file dirname [info script]] load.tcl]
load_checkpoint 4_place

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $groute_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow is reported, not repaired, so the run always ends with its map.
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $reports_dir/5_congestion.rpt

# Timing on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 > $reports_dir/5_groute_setup.txt
report_wns
report_tns
report_worst_slack -min

save_checkpoint 5_groute
