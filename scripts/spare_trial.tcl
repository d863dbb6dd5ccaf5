# Trial metal-only change: every cluster's spare flops clocked and reset through its spare buffers
# The change is made in memory on the routed database and never saved. Each cluster's clock buffer is hung
# on the nearest free-running clk tree net with a free load, its reset buffer on the nearest core reset
# tree net with a free load, and both drive the cluster's spare flops. Parasitics are estimated from
# placement for every net, so the spare flops are compared with the registers around them under the same
# estimate.

set fanout_limit 8
set neighbour_reach 100.0
set clock_name clk
set reset_source u_core_reset.u_scan_bypass

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Net ahead of a buffer chain, as far as the first net that is not driven by a buffer
proc chain_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc near_pin {net x y} {
  global dbu
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {hypot($px / double($dbu) - $x, $py / double($dbu) - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Candidate nets
# Free-running clock nets reach the clk port through buffers alone, so a spare flop on them is not gated.
set clock_nets {}
set reset_nets {}
foreach net [$block getNets] {
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  if {[loads_of $net] >= $fanout_limit} {
    continue
  }
  set root [chain_root $net]
  if {$root eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK" && [llength [$root getBTerms]] > 0 &&
      [[lindex [$root getBTerms] 0] getName] eq $clock_name} {
    lappend clock_nets $net
  } elseif {[driver_of $root] ne "NULL" && [[driver_of $root] getName] eq $reset_source} {
    lappend reset_nets $net
  }
}
puts "spare trial: [llength $clock_nets] free-running clk nets and [llength $reset_nets] core reset nets with a free load"
if {[llength $clock_nets] == 0 || [llength $reset_nets] == 0} {
  error "spare trial: no tree net with a free load"
}

# Hook every cluster up
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(c\d+)_clock_0$} [$inst getName] -> cluster]} {
    lappend clusters $cluster
  }
}
set clusters [lsort $clusters]
set added [dict create]
set hooked {}
foreach cluster $clusters {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match spare_${cluster}_flop_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  foreach {kind pin candidates} [list clock CLK $clock_nets reset RESET_B $reset_nets] {
    set buffer [$block findInst spare_${cluster}_${kind}_0]
    lassign [$buffer getLocation] bx by
    set bx [expr {$bx / double($dbu)}]
    set by [expr {$by / double($dbu)}]
    set best NULL
    set best_distance 1e9
    foreach net $candidates {
      set taken [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
      if {[loads_of $net] + $taken >= $fanout_limit} {
        continue
      }
      set distance [near_pin $net $bx $by]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    dict incr added [$best getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    set out [odb::dbNet_create $block spare_${cluster}_${kind}_net]
    if {$kind eq "clock"} {
      $out setSigType CLOCK
    }
    [$buffer findITerm X] connect $out
    foreach flop $flops {
      [$flop findITerm $pin] disconnect
      [$flop findITerm $pin] connect $out
    }
    lappend hooked [list $cluster $kind [$best getName] [loads_of $best] $best_distance]
  }
}

# Timing with the change
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![string match spare_* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      lassign [$inst getLocation] ix iy
      lappend registers [list [$inst getName] $ix $iy]
    }
  }
}

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-28s %5s %8s %-28s %5s %8s %9s %9s %9s" cluster clock_net loads wire_um \
  reset_net loads wire_um spare_ns near_ns recovery]
set worst_skew 0.0
set worst_recovery 1e9
foreach cluster $clusters {
  set clock_entry [lsearch -inline -all -index 0 $hooked $cluster]
  lassign [lsearch -inline -index 1 $clock_entry clock] - - clock_net clock_loads clock_wire
  lassign [lsearch -inline -index 1 $clock_entry reset] - - reset_net reset_loads reset_wire
  set flop [$block findInst spare_${cluster}_flop_0]
  set spare_pin [get_pins [$flop getName]/CLK]
  set spare_arrival [get_property $spare_pin arrival_max_rise]

  # Registers within reach
  lassign [$flop getLocation] fx fy
  set near {}
  foreach register $registers {
    lassign $register name ix iy
    if {hypot(($ix - $fx) / double($dbu), ($iy - $fy) / double($dbu)) <= $neighbour_reach} {
      set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        lappend near $arrival
      }
    }
  }
  set near_mean [expr {[llength $near] ? [tcl::mathop::+ {*}$near] / [llength $near] : 0.0}]
  set recovery [get_property [get_pins [$flop getName]/RESET_B] slack_max]
  set worst_skew [expr {max($worst_skew, abs($spare_arrival - $near_mean))}]
  set worst_recovery [expr {min($worst_recovery, $recovery)}]
  puts $report [format "%-6s %-28s %5d %8.1f %-28s %5d %8.1f %9.3f %9.3f %9.3f" $cluster $clock_net \
    $clock_loads $clock_wire $reset_net $reset_loads $reset_wire $spare_arrival $near_mean $recovery]
}
puts $report [format "largest difference from the registers within %.0f um: %.3f ns" $neighbour_reach $worst_skew]
puts $report [format "worst recovery slack at a spare flop: %.3f ns" $worst_recovery]
report_worst_slack -max
close $report
