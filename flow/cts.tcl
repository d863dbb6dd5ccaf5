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

source [file join [file dirname [info script]] split.tcl]

# Trees
# The builder adds no rule of its own, because repair after the tree can stop on its rules. The trunk
# rule is assigned below instead.
clock_tree_synthesis \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_sink_slew $cts_max_sink_slew \
  -max_skew $cts_max_skew \
  -root_buf $cts_root_buffer \
  -buf_list $cts_buffers \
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
set capture_iterms [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } elseif {[regexp {^(.*)g_capture\\?\[\d+\\?\]\.u_capture$} [$inst getName] -> wrapper]} {
    dict lappend capture_nets $wrapper [[$inst findITerm CLK] getNet]
    dict lappend capture_iterms [string range $wrapper 0 end-1] [$inst findITerm CLK]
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

# Capture clocks
# The tree spreads each macro's 32 or 48 capture registers over 12 to 16 leaf buffers on as many branches,
# which reach them 0.2 ns apart, so no single macro clock can lead all of them by the 0.1 ns allowed
# (route_06 and route_07 missed the read path by 0.09 and 0.18 ns). Each macro now gets a small tree of its
# own: a root buffer on the least loaded branch some levels above its capture registers, leaf buffers of up
# to eight registers each, and the macro's buffer beside them. Emptied leaf buffers are removed. The root's
# wires run half a macro's width, so it hangs two levels above the old leaves (one level less left the
# registers 0.2 ns late, clk skew 0.55 ns). Choosing its level and size by placement timing did not hold
# after routing (clk skew 0.64 and 0.67 ns on route_13 and route_14).
set db [ord::get_db]
set capture_count 0
foreach macro $macros {
  set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
  set macro_buffer [[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst]
  set nodes {}
  set old_leaves [dict create]
  foreach iterm [dict get $capture_iterms $wrapper] {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    dict set old_leaves [$leaf getName] $leaf
    set box [[$iterm getInst] getBBox]
    lappend nodes [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # The least loaded net at each level above the old leaves' parents, one to three levels up
  set levels [dict create]
  dict for {name leaf} $old_leaves {
    set net [[$leaf findITerm A] getNet]
    for {set level 1} {$level <= 3} {incr level} {
      set upper [$net getFirstOutput]
      if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} {
        break
      }
      set net [[[$upper getInst] findITerm A] getNet]
      if {![dict exists $levels $level] ||
          [llength [$net getITerms]] < [llength [[$block findNet [dict get $levels $level]] getITerms]]} {
        dict set levels $level [$net getName]
      }
    }
  }
  if {![dict exists $levels $capture_root_levels]} {
    error "no tree buffer $capture_root_levels levels above the capture registers of $wrapper"
  }
  set feed [$block findNet [dict get $levels $capture_root_levels]]
  set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / [llength $nodes]}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 2}]] / [llength $nodes]}]
  set root [clock_buffer $capture_root_cell ${wrapper}.capture_clock_root $x $y $feed]
  set root_net [[$root findITerm X] getNet]
  set index 0
  foreach group [split_by_place $nodes $cts_cluster_size] {
    set x [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap node $group {lindex $node 2}]] / [llength $group]}]
    set leaf [clock_buffer $capture_leaf_cell ${wrapper}.capture_clock_leaf_$index $x $y $root_net]
    foreach node $group {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect [[$leaf findITerm X] getNet]
    }
    incr index
  }
  [$macro_buffer findITerm A] disconnect
  [$macro_buffer findITerm A] connect $root_net
  dict for {name leaf} $old_leaves {
    set net [[$leaf findITerm X] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $leaf
      odb::dbNet_destroy $net
    }
  }
  incr capture_count $index
}
puts "capture clock leaves: $capture_count, idle clock buffers removed: [remove_idle_clock_buffers]"
global_connect

# Macro clock lead
# The macro's buffer is sized so that the macro leads its capture registers by 0 to the limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach macro $macros {
  set wrapper [string range [$macro getName] 0 end-[string length .u_macro]]
  set buffer [sta::find_instance [[[[[$macro findITerm A_CLK] getNet] getFirstOutput] getInst] getName]]
  set index [lsearch $macro_buffer_sizes $capture_leaf_cell]
  replace_cell $buffer [lindex $macro_buffer_sizes $index]
  estimate_parasitics -placement
  set lead [macro_lead $wrapper slow]
  set start $lead
  set step 0
  while {$lead < 0.0 || $lead > $macro_lead_limit} {
    set want [expr {$lead < 0.0 ? 1 : -1}]
    set next [expr {$index + $want}]
    if {($step != 0 && $want != $step) || $next < 0 || $next >= [llength $macro_buffer_sizes]} {
      break
    }
    set step $want
    set index $next
    replace_cell $buffer [lindex $macro_buffer_sizes $index]
    estimate_parasitics -placement
    set lead [macro_lead $wrapper slow]
  }
  # One step past the limit goes back, since the limit binds and the read path has some margin.
  if {$lead > $macro_lead_limit && $step == 1} {
    incr index -1
    replace_cell $buffer [lindex $macro_buffer_sizes $index]
    estimate_parasitics -placement
    set lead [macro_lead $wrapper slow]
  }
  puts [format "macro clock %s: %s, lead %.3f ns at the slow corner, %.3f with the leaf size" $wrapper \
    [get_property [get_cells [get_full_name $buffer]] ref_name] $lead $start]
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

# Repair in the functional mode
# The test modes are repaired after this, each in a session of its own (flow/repair_mode.tcl).
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

puts "idle clock buffers removed after repair: [remove_idle_clock_buffers]"

# Reports
estimate_parasitics -placement
report_corners 4_1_tree
report_clock_tree 4_1_tree
report_design_area

write_db $route_results/4_1_tree.odb
