# Global placement, scan chains, repair, detailed placement and placed timing

source [file join [file dirname [info script]] load.tcl]
load_checkpoint 3_grid
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Capture registers first
source [file join [file dirname [info script]] capture_place.tcl]
source [file join [file dirname [info script]] lane_band.tcl]

# Global placement
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density -skip_io
} else {
  global_placement -density $place_density -skip_io
}

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# Spare cells, ahead of the reset trees, which take in their reset buffers, and of the repair
source [file join [file dirname [info script]] spares.tcl]

# Reset trees ahead of the repair
source [file join [file dirname [info script]] reset_tree.tcl]

# Port buffers
# Every port meets a buffer of its own. buffer_ports leaves out the clocks, which get the trees' roots, and
# every port that is constant under the functional case analysis, which gets its buffer by hand. Those are
# the inputs scan_mode and scan_en, and all sixteen scan_out ports, whose gates are closed while scan_mode
# is 0. Later repairs buffered ten of the scan_out nets for their own reasons and left six bare
# (signoff_pass3).
buffer_ports -inputs -outputs
foreach port $case_ports {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}
set block [ord::get_db_block]
set bare_outputs 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports [$bterm getName]]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
  incr bare_outputs
}
puts "output ports buffered by hand: $bare_outputs"

# Port buffers are held, so that no later repair takes one out.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set_dont_touch [sta::find_instance [[$iterm getInst] getName]]
      incr port_buffers
    }
  }
}
puts "port buffers held: $port_buffers"

# Repair and legalize
# The nets of the case-analysis ports are repaired too, since the test modes time them.
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Second round for the nets that legalizing stretched
# Legalizing moved some cells over 100 um from their drivers, after the first repair had timed them.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# Placed timing at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports_dir/4_place_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports_dir/4_place_hold.txt
report_worst_slack -max
report_wns
report_tns
report_worst_slack -min
report_design_area

save_checkpoint 4_place
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
