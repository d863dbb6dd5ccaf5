# Clock trees, trunk rule, repair after the tree and legal placement

source [file join [file dirname [info script]] route_settings.tcl]
load_route_stage $place_odb 0
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
report_corners 4_place

# Lane fences off before the tree
# The lane registers are placed by now. Left in, the exclusive fences keep the tree's buffers out of the bands.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {[string match lane_band_* [$group getName]]} {
    odb::dbGroup_destroy $group
  }
}
foreach region [$block getRegions] {
  if {[string match lane_band_* [$region getName]]} {
    odb::dbRegion_destroy $region
  }
}

# Trees
# The builder adds no rule of its own, because repair after the tree can stop on its rules. The trunk
# rule is assigned below instead.
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_sink_slew $cts_max_sink_slew \
  -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer \
  -apply_ndr none

# Macro clock pins
# The tree leaves the SRAM clock pins on leaf buffers that stand outside the closed channels, up to
# 900 um away, with over 1 ns of slew. Each macro gets a buffer of its own beside its pins instead,
# fed from the net one level above its capture registers, so that it reaches the macro about when
# their leaf buffer reaches them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
set capture_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[regexp {^(.*)g_capture\\?\[\d+\\?\]\.u_capture$} [$inst getName] -> wrapper]} {
    dict lappend capture_nets $wrapper [[$inst findITerm CLK] getNet]
  }
}
foreach macro $macros {
  set wrapper [string range [$macro getName] 0 end-[string length u_macro]]
  set leaves [dict create]
  foreach net [dict get $capture_nets $wrapper] {
    dict incr leaves $net
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf_buffer {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} {
    error "leaf driver [$leaf_buffer getName] of [$macro getName] is no buffer"
  }
  set feed_net [[$leaf_buffer findITerm A] getNet]
  set pins {}
  set x 0
  set y 0
  foreach iterm [$macro getITerms] {
    if {![string match *CLK [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    $iterm disconnect
    $iterm connect $feed_net
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend pins [get_pins "[get_full_name [sta::find_instance [$macro getName]]]/[[$iterm getMTerm] getName]"]
  }
  set x [expr {$x / [llength $pins] / double($dbu)}]
  set y [expr {$y / [llength $pins] / double($dbu)}]
  set offset [expr {$macro_halo + $row_height}]
  set y [expr {[$macro getOrient] eq "R0" ? $y - $offset : $y + $offset}]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pins -location [list $x $y] \
    -buffer_name macro_clock_buffer -net_name macro_clock_net
}

# Trunk nets at double width and spacing
create_ndr -name $trunk_rule -width $trunk_width -spacing $trunk_spacing
set trunk_count 0
foreach net [clock_trunk_nets $clock_ports] {
  assign_ndr -ndr $trunk_rule -net [$net getName]
  incr trunk_count
}
puts "clock trunk nets on $trunk_rule: $trunk_count"

# Constraints again with the tree in place
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 4_cts_unrepaired

# Repair
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_corners 4_cts
report_clock_tree 4_cts
report_design_area

write_db $route_results/4_cts.odb
write_def $route_results/4_cts.def
