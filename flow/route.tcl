# Detailed route of the signal nets and antenna repair

source [file join [file dirname [info script]] route_settings.tcl]
load_route_stage $route_results/5_1_grt.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads

# Route
set clearances [stack_clearances]
detailed_route \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $droute_end_iteration \
  -droute_time_limit $droute_time_limit \
  -output_drc $route_reports/5_2_route_drc.rpt \
  -verbose 1

# Antennas
# Diodes that the repair adds are joined by a second detailed route over the nets it touched.
set antenna_nets [check_antennas -report_file $route_reports/5_2_antennas.txt]
puts "antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_route \
    -bottom_routing_layer $signal_bottom_layer \
    -top_routing_layer $signal_top_layer \
    -droute_end_iter $droute_end_iteration \
    -droute_time_limit $antenna_route_time_limit \
    -output_drc $route_reports/5_2_route_drc.rpt \
    -verbose 1
  puts "antenna violations after repair: [check_antennas -report_file $route_reports/5_2_antennas.txt]"
}

# Clearances off again
foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}

write_db $route_results/5_2_route.odb
