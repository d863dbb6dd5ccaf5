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

# Capture gates' loads held off the builder
# Each macro's clock pins and capture registers are rebuilt below their gate after the tree (Capture
# clocks), so the builder sees only the gate's clock pin, as one sink among the registers. Given the loads,
# it balanced the gated branches' subtrees and raised clk insertion to 3.022 ns with 0.602 ns of skew (the
# fourth gated run), since the rebuilt branches then came early. Held off, the routed capture branches still
# came 0.05 to 0.38 ns after the median register with the gate three levels up (fifth gated run).
set held_capture_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set gate [$block findInst [string range [$inst getName] 0 end-[string length u_macro]]u_capture_gate.u_gate]
  if {$gate eq "NULL"} {
    error "no capture clock gate beside [$inst getName]"
  }
  set gated [[$gate findITerm GCLK] getNet]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend held_capture_loads [list $gated [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
}
foreach load $held_capture_loads {
  lassign $load net inst pin
  [$inst findITerm $pin] disconnect
}
puts "capture gates' loads held off the tree: [llength $held_capture_loads]"

# Spare flops as sinks
# The first four spare flops of every cluster join clk, and the next four of a register file cluster
# axil_aclk, while the trees are built, so that each cluster gets a leaf of its own clock. They go back to
# their tie nets after the build (flow/spare_clock.tcl).
set spare_flop_ties {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c\d+)_flop_(\d+)$} [$inst getName] -> cluster index]} {
    continue
  }
  if {$index >= 8 || ($index >= 4 && [$block findInst spare_${cluster}_axclock_0] eq "NULL")} {
    continue
  }
  set port [expr {$index < 4 ? "clk" : "axil_aclk"}]
  set iterm [$inst findITerm CLK]
  set tie [[$iterm getNet] getName]
  unset_dont_touch [get_nets $tie]
  $iterm disconnect
  $iterm connect [[$block findBTerm $port] getNet]
  set_dont_touch [get_nets $tie]
  lappend spare_flop_ties [$inst getName] $tie
}
puts "spare flops on the trees while they are built: [expr {[llength $spare_flop_ties] / 2}]"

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

foreach load $held_capture_loads {
  lassign $load net inst pin
  [$inst findITerm $pin] connect $net
}

source [file join [file dirname [info script]] spare_clock.tcl]

# Capture clock gates
# From release 1.2 each macro and its capture registers stand behind one clock gate of their wrapper, which
# opens for an access and in the cycle after it. The gate goes ahead of the capture tree's root buffer, so
# the macro's buffer and the capture leaves keep their places below the root and the macro keeps its lead.
# A gate under the root, driving the capture leaves alone, put the capture registers 0.87 to 0.90 ns after
# their macros (clk skew 1.412 ns, insertion 3.107 ns, in the third gated run).
proc capture_gate {macro} {
  set name [string range [$macro getName] 0 end-[string length u_macro]]u_capture_gate.u_gate
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} {
    error "no capture clock gate $name"
  }
  return $gate
}

# Macro clock pins
# The tree leaves the SRAM clock pins on leaf buffers that stand outside the closed channels, up to
# 900 um away, with over 1 ns of slew. Each macro gets a buffer of its own beside its pins instead,
# fed from the net one level above its capture registers, so that it reaches the macro about when
# their leaf buffer reaches them. Here it starts on the gate's output and moves onto the capture root below.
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
  set feed_net [[[capture_gate $macro] findITerm GCLK] getNet]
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
  insert_buffer -buffer_cell $capture_leaf_cell -load_pins $pins -location [list $x $y] \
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
  # The least loaded net at each level above the capture gate, up to capture_gate_levels
  set gate [capture_gate $macro]
  set levels [dict create]
  foreach leaf [list $gate] {
    set net [[$leaf findITerm CLK] getNet]
    for {set level 1} {$level <= $capture_gate_levels} {incr level} {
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
  if {![dict exists $levels $capture_gate_levels]} {
    error "no tree buffer $capture_gate_levels levels above the capture gate of $wrapper"
  }
  set feed [$block findNet [dict get $levels $capture_gate_levels]]
  set x [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 1}]] / [llength $nodes]}]
  set y [expr {[tcl::mathop::+ {*}[lmap node $nodes {lindex $node 2}]] / [llength $nodes]}]
  # The gate moves into the middle of its registers, on the feed, and the root hangs from it beside it.
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  set gated_net [[$gate findITerm GCLK] getNet]
  $gated_net setSigType CLOCK
  set root [clock_buffer $capture_root_cell ${wrapper}.capture_clock_root $x $y $gated_net]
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
    if {$leaf eq $gate} {
      continue
    }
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

# Branch balance of clk
# The capture trees hang two levels above their old leaves, and the builder's branches are 10 to 13 levels
# deep, so some capture trees and their macros came 0.2 ns before the other registers. A few branches
# behind weak buf_4 trunk buffers (sequencer shifts, MBIST control) came 0.15 ns after them (clk skew
# 0.567 ns on the routed release build). A branch whose sinks all arrive more than the window before the
# median gets a buffer ahead of its top buffer. A branch whose sinks all arrive more than the window after it
# gets its top buffer upsized, or that buffer's driver once the top one is at the largest size. Macro
# buffers and capture leaves are left alone, so that each macro keeps its lead over its capture registers.
# The trunk rule is assigned after this. With it, the estimate put the release build's latest branches
# 0.26 ns ahead of their routed arrivals and the bulk only 0.09 ns, and a balance on it came out 0.03 ns
# worse in the clock report (runs hclk_4 and hclk_5).
proc clock_branch {net} {
  set low 1e9
  set high -1e9
  set nodes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    if {[string match sg13g2_buf_* $master]} {
      set kind buffer
      set output [$inst findITerm X]
    } elseif {[string match sg13g2_inv_* $master]} {
      set kind inverter
      set output [$inst findITerm Y]
    } elseif {[string match sg13g2_*gcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set kind gate
      set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL"} {
      set time [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
      if {[string is double -strict $time] && abs($time) < 1e6} {
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
      }
      continue
    }
    if {[$output getNet] eq "NULL"} {
      continue
    }
    lassign [clock_branch [$output getNet]] branch_low branch_high children
    lappend nodes [list $inst $kind $branch_low $branch_high $children]
    set low [expr {min($low, $branch_low)}]
    set high [expr {max($high, $branch_high)}]
  }
  return [list $low $high $nodes]
}

proc balance_fixed {inst} {
  return [regexp {macro_clock_buffer|capture_clock_leaf} [$inst getName]]
}

proc early_branches {nodes low} {
  set found {}
  foreach node $nodes {
    lassign $node inst kind branch_low branch_high children
    if {$branch_high < -1e8 || [balance_fixed $inst]} {
      continue
    }
    if {$kind eq "buffer" && $branch_high < $low} {
      lappend found $inst
    } elseif {$branch_low < $low} {
      lappend found {*}[early_branches $children $low]
    }
  }
  return $found
}

proc late_branches {nodes high {driver ""}} {
  set largest [lindex $::cts_buffers end]
  set found {}
  foreach node $nodes {
    lassign $node inst kind branch_low branch_high children
    if {$branch_high < -1e8 || [balance_fixed $inst]} {
      continue
    }
    if {$kind eq "buffer" && $branch_low > $high && [[$inst getMaster] getName] ne $largest} {
      lappend found $inst
    } elseif {$kind eq "buffer" && $branch_low > $high && $driver ne "" &&
              [[$driver getMaster] getName] ne $largest} {
      lappend found $driver
    } elseif {$branch_high > $high} {
      lappend found {*}[late_branches $children $high [expr {$kind eq "buffer" ? $inst : ""}]]
    }
  }
  return [lsort -unique $found]
}

proc clock_pad {inst master name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set input [$inst findITerm A]
  set location [$inst getLocation]
  set pad [clock_buffer $master $name [expr {[lindex $location 0] / double($dbu)}] \
    [expr {[lindex $location 1] / double($dbu)}] [$input getNet]]
  $input disconnect
  $input connect [[$pad findITerm X] getNet]
  return $pad
}

# The window is about half the spread of the bulk of the registers, and a pad buffer adds less than twice it.
set clock_balance_window 0.08
set clock_balance_rounds 5
set clock_pad_cell sg13g2_buf_4
set clk_net [[$block findBTerm clk] getNet]
set clk_arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] >= 0} {
    set time [get_property $pin arrival_max_rise]
    if {[string is double -strict $time] && abs($time) < 1e6} {
      lappend clk_arrivals $time
    }
  }
}
set clk_median [lindex [lsort -real $clk_arrivals] [expr {[llength $clk_arrivals] / 2}]]
set balance_low [expr {$clk_median - $clock_balance_window}]
set balance_high [expr {$clk_median + $clock_balance_window}]
set pad_count 0
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  lassign [clock_branch $clk_net] low high nodes
  set early [early_branches $nodes $balance_low]
  set late [late_branches $nodes $balance_high]
  puts [format "clk balance round %d: sinks %.3f to %.3f ns, median %.3f, %d early and %d late branches" \
    $round $low $high $clk_median [llength $early] [llength $late]]
  if {![llength $early] && ![llength $late]} {
    break
  }
  foreach inst $early {
    clock_pad $inst $clock_pad_cell clock_pad_$pad_count
    incr pad_count
  }
  foreach inst $late {
    set index [lsearch -exact $cts_buffers [[$inst getMaster] getName]]
    replace_cell [sta::db_to_sta_inst $inst] [lindex $cts_buffers [expr {$index + 1}]]
  }
  estimate_parasitics -placement
}
lassign [clock_branch $clk_net] low high nodes
puts [format "clk balance: sinks %.3f to %.3f ns at the slow corner, %d pad buffers" $low $high $pad_count]

# Delay of axil_aclk
# axil_aclk is clk divided by two outside the block with its rising edges aligned at the pins, and its
# short tree reached the registers 1.5 ns before the clk registers that they exchange data with, so hold
# repair padded every path from the register bus into the core. A chain of clock buffers between the port
# and the tree's root gives it the mean latency of those clk registers. A buf_4 stage adds 0.128 ns at the
# slow corner and 0.054 ns at the fast one, where 1.69 and 0.87 ns are missing, so no length matches both,
# and the length with the smaller of the two corners' mismatches is kept. Stages 300 um apart kept the
# same ratio (run hclk_6).
proc crossing_clock_pins {clock other} {
  set pins {}
  foreach {from to side} [list $clock $other startpoint $other $clock endpoint] {
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      set pin [get_property $path_end $side]
      if {[get_property $pin is_port]} {
        continue
      }
      foreach candidate [get_pins -of_objects [$pin instance]] {
        if {[get_property $candidate is_register_clock]} {
          lappend pins $candidate
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc mean_arrival {pins clock corner} {
  set total 0.0
  foreach pin $pins {
    set time [clock_arrival $pin $clock $corner]
    if {$time eq ""} {
      error "no arrival of $clock at [get_full_name $pin]"
    }
    set total [expr {$total + $time}]
  }
  return [expr {$total / [llength $pins]}]
}

proc axil_mismatch {clk_pins axil_pins} {
  set mismatch {}
  foreach corner {slow fast} {
    lappend mismatch [expr {[mean_arrival $axil_pins axil_aclk $corner] - [mean_arrival $clk_pins clk $corner]}]
  }
  return $mismatch
}

set clk_pins [crossing_clock_pins clk axil_aclk]
set axil_pins [crossing_clock_pins axil_aclk clk]
if {![llength $clk_pins] || ![llength $axil_pins]} {
  error "no registers between clk and axil_aclk"
}
set axil_port_net [[$block findBTerm axil_aclk] getNet]
set axil_root {}
foreach iterm [$axil_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend axil_root [$iterm getInst]
  }
}
if {[llength $axil_root] != 1 || ![string match sg13g2_buf_* [[[lindex $axil_root 0] getMaster] getName]]} {
  error "axil_aclk port drives [llength $axil_root] cells, expected its tree's root buffer"
}
set axil_root [lindex $axil_root 0]
set start [axil_mismatch $clk_pins $axil_pins]
set chain {}
set mismatch $start
set best [list 0 $start]
set axil_chain_limit 40
set stages 1
while {[lindex $mismatch 0] < 0.0 && [llength $chain] < $axil_chain_limit} {
  for {set stage 0} {$stage < $stages} {incr stage} {
    lappend chain [clock_pad $axil_root $clock_pad_cell axil_aclk_delay_[llength $chain]]
  }
  estimate_parasitics -placement
  set mismatch [axil_mismatch $clk_pins $axil_pins]
  # After the first stage, the rest less one go in at once, by the first stage's delay.
  set stages 1
  if {[llength $chain] == 1} {
    set stage_delay [expr {[lindex $mismatch 0] - [lindex $start 0]}]
    if {$stage_delay > 0.0} {
      set stages [expr {max(1, int(-[lindex $mismatch 0] / $stage_delay) - 1)}]
    }
  }
  set worst [tcl::mathfunc::max {*}[lmap value $mismatch {expr {abs($value)}}]]
  if {$worst < [tcl::mathfunc::max {*}[lmap value [lindex $best 1] {expr {abs($value)}}]]} {
    set best [list [llength $chain] $mismatch]
  }
}
# Stages past the best count go again
while {[llength $chain] > [lindex $best 0]} {
  set last [lindex $chain end]
  set chain [lrange $chain 0 end-1]
  set input_net [[$last findITerm A] getNet]
  set output_net [[$last findITerm X] getNet]
  [$axil_root findITerm A] disconnect
  [$axil_root findITerm A] connect $input_net
  odb::dbInst_destroy $last
  odb::dbNet_destroy $output_net
}
estimate_parasitics -placement
set mismatch [axil_mismatch $clk_pins $axil_pins]
puts [format "axil_aclk delay: %d %s, %d axil_aclk and %d clk crossing registers,\
  axil_aclk - clk %.3f ns slow, %.3f ns fast (before %.3f and %.3f)" [llength $chain] $clock_pad_cell \
  [llength $axil_pins] [llength $clk_pins] {*}$mismatch {*}$start]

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
