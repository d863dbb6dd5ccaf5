# Functional ECO on the routed design: the plan's cells go in beside the logic they join, the dead cells go
# out, and only the changed nets are routed again. Start cells stay where they are.

source [file join [file dirname [info script]] route_settings.tcl]
set stage [file rootname [file tail $::env(FUNC_ECO_OUT)]]
load_route_stage $::env(FUNC_ECO_IN)
source $::env(FUNC_ECO_PLAN)
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set_thread_count $route_threads
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Names in the database escape the brackets of bus bits inside instance and net names
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  # Nets that the flow marked dont_touch, such as the reset trees, take the new pin and keep the mark.
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::touched_nets $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  lappend ::touched_nets $net
}

# Cells as they stand
remove_fillers
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
set touched_nets {}

# New nets, gates and flops
set added {}
# The plan gives each cell a free place in a row, with the row's orientation.
proc add_cell {name master x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] [escaped $name]]
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setOrient [dict get {N R0 FS MX} $orient]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}
foreach gate $patch_gates {
  lassign $gate name master x y orient output_pin output
  odb::dbNet_create $block $output
}
foreach flop $patch_flops {
  lassign $flop name master x y orient output
  odb::dbNet_create $block $output
}
foreach gate $patch_gates {
  lassign $gate name master x y orient output_pin output
  join_pin [add_cell $name $master $x $y $orient] $output_pin [find_net $output]
}
foreach flop $patch_flops {
  lassign $flop name master x y orient output clock_net chain
  set inst [add_cell $name $master $x $y $orient]
  join_pin $inst Q [find_net $output]
  join_pin $inst CLK [find_net $clock_net]
}
foreach connection $patch_connections {
  lassign $connection name pin net
  if {[string match const* $net]} {
    error "$name/$pin needs a constant, which the plan leaves to a tie cell"
  }
  join_pin [find_inst $name] $pin [find_net $net]
}

# Changed sinks
set sinks_changed 0
foreach reconnect $patch_reconnects {
  lassign $reconnect name pin net
  if {$name eq "<port>"} {
    error "output port $pin changed, which the stage does not patch"
  }
  join_pin [find_inst $name] $pin [find_net $net]
  incr sinks_changed
}

# Scan: each new flop follows its chain member, and the next member or the chain's output gate follows it
proc q_net {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] drives no scan path"
  }
  return $net
}
set new_flops [dict create]
foreach flop $patch_flops {
  dict set new_flops [lindex $flop 0] 1
}
foreach link $patch_scan {
  lassign $link previous flop following chain
  set flop_inst [find_inst $flop]
  join_pin $flop_inst SCD [q_net [find_inst $previous]]
  if {[dict exists $new_flops $following]} {
    continue
  }
  if {$following eq ""} {
    join_pin [find_inst scan_out_gate_$chain] A [q_net $flop_inst]
  } else {
    join_pin [find_inst $following] SCD [q_net $flop_inst]
  }
}
global_connect

# Dead cells
# A cell goes once no output reaches a pin, repeated up its cones. Registers, macros, clock gates and cells
# that drive a port stay.
proc dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^sg13g2_(s?df|dll|dlh|.*lgcp|antenna|fill|decap)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {$other ne $iterm && [$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}
set swept {}
set gone [dict create]
set candidates {}
foreach net [lsort -unique $touched_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates]} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[dict exists $gone $inst] || ![dead $inst]} {
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend inputs $net
      }
    }
    lappend swept [list [$inst getName] [[$inst getMaster] getName]]
    dict set gone $inst 1
    odb::dbInst_destroy $inst
    foreach net $inputs {
      if {[dict exists $gone $net]} {
        continue
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict set gone $net 1
        odb::dbNet_destroy $net
        continue
      }
      lappend touched_nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set candidates $next
}
set report [open $route_reports/${stage}_cells.txt w]
puts $report "sinks changed: $sinks_changed"
puts $report "cells added: [llength $added]"
foreach inst $added {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $report "cells swept: [llength $swept]"
foreach item $swept {
  puts $report "  swept [lindex $item 0] [lindex $item 1]"
}
close $report
puts "functional ECO: $sinks_changed sinks changed, [llength $added] cells added, [llength $swept] swept"

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
if {$moved} {
  error "$moved start cells moved in legalization"
}
set displacement 0.0
foreach inst $added {
  set name [$inst getName]
  foreach gate [concat $patch_gates $patch_flops] {
    if {[lindex $gate 0] eq $name} {
      lassign [$inst getLocation] x y
      set displacement [expr {max($displacement, abs($x / double($dbu) - [lindex $gate 2]) + abs($y / double($dbu) - [lindex $gate 3]))}]
      break
    }
  }
}
puts "largest move of a new cell in legalization: [format %.1f $displacement] um"

# Routing of the changed nets
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  if {[dict exists $gone $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "nets routed again: $rerouted"
global_route -end_incremental -allow_congestion -congestion_report_file $route_reports/${stage}_congestion.rpt
set clearances [stack_clearances]
detailed_route \
  -bottom_routing_layer $signal_bottom_layer \
  -top_routing_layer $signal_top_layer \
  -droute_end_iter $droute_end_iteration \
  -droute_time_limit $eco_route_time_limit \
  -output_drc $route_reports/${stage}_route_drc.rpt \
  -verbose 1
foreach obstruction $clearances {
  odb::dbObstruction_destroy $obstruction
}
puts "antenna violations: [check_antennas -report_file $route_reports/${stage}_antennas.txt]"
write_db $::env(FUNC_ECO_OUT)

# Timing on the new wires, every mode
read_routed_parasitics $route_reports/${stage}.spef
report_corners $stage 1
