# Trial metal-only change: spare flops of every cluster clocked and reset through its spare buffers
# The change is made in memory on the routed database and never saved. A cluster's clock buffer is hung on
# the nearest free-running tree net of its clock that has a free load, and its reset buffer sits on its
# reset tree from the base already. Parasitics are estimated from placement for every net, so the spare
# flops are compared with the registers around them under the same estimate.

set fanout_limit 8
set neighbour_reach 100.0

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

# Candidate clock nets
# Free-running nets reach the clock port through buffers alone, so a spare flop on them is not gated.
set clock_nets [dict create clk {} axil_aclk {}]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [loads_of $net] >= $fanout_limit} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set root [chain_root $net]
  if {$root ne "NULL" && [llength [$root getBTerms]] > 0} {
    set port [[lindex [$root getBTerms] 0] getName]
    if {[dict exists $clock_nets $port]} {
      dict lappend clock_nets $port $net
    }
  }
}
dict for {port nets} $clock_nets {
  puts "spare trial: [llength $nets] free-running $port nets with a free load"
  if {[llength $nets] == 0} {
    error "spare trial: no $port net with a free load"
  }
}

# Hook every cluster up
# The first four spare flops of a cluster go on clk and the core reset, the next four of a register file
# cluster on axil_aclk and its reset.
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
  foreach {clock clock_kind reset_kind first} {clk clock reset 0 axil_aclk axclock axreset 4} {
    set buffer [$block findInst spare_${cluster}_${clock_kind}_0]
    set reset_buffer [$block findInst spare_${cluster}_${reset_kind}_0]
    if {$buffer eq "NULL" || $reset_buffer eq "NULL"} {
      continue
    }
    set flops {}
    for {set n $first} {$n < $first + 4} {incr n} {
      lappend flops [$block findInst spare_${cluster}_flop_$n]
    }
    if {[lsearch $flops NULL] >= 0} {
      error "spare trial: cluster $cluster has fewer than [expr {$first + 4}] flops"
    }

    lassign [$buffer getLocation] bx by
    set bx [expr {$bx / double($dbu)}]
    set by [expr {$by / double($dbu)}]
    set best NULL
    set best_distance 1e9
    foreach net [dict get $clock_nets $clock] {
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
    set clock_out [odb::dbNet_create $block spare_${cluster}_${clock_kind}_net]
    $clock_out setSigType CLOCK
    [$buffer findITerm X] connect $clock_out

    # The reset buffer is on its tree already, so only its output is new.
    set reset_in [[$reset_buffer findITerm A] getNet]
    if {[string match spare_* [$reset_in getName]]} {
      error "spare trial: [$reset_buffer getName] is not on a reset tree"
    }
    set reset_out [odb::dbNet_create $block spare_${cluster}_${reset_kind}_net]
    [$reset_buffer findITerm X] connect $reset_out
    foreach flop $flops {
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $clock_out
      [$flop findITerm RESET_B] disconnect
      [$flop findITerm RESET_B] connect $reset_out
    }
    lappend hooked [list $cluster $clock [lindex $flops 0] [$best getName] [loads_of $best] $best_distance \
      [$reset_in getName] [loads_of $reset_in]]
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
puts $report [format "%-6s %-9s %-30s %5s %8s %-24s %5s %9s %9s %9s" cluster clock clock_net loads wire_um \
  reset_net loads spare_ns near_ns recovery]
set worst_skew 0.0
set worst_recovery 1e9
foreach entry $hooked {
  lassign $entry cluster clock flop clock_net clock_loads clock_wire reset_net reset_loads
  set spare_arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]

  # Registers of the same clock within reach
  lassign [$flop getLocation] fx fy
  set near {}
  foreach register $registers {
    lassign $register name ix iy
    if {hypot(($ix - $fx) / double($dbu), ($iy - $fy) / double($dbu)) > $neighbour_reach} {
      continue
    }
    set pin [get_pins $name/CLK]
    if {[lsearch [get_property [get_clocks -quiet -of_objects $pin] name] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend near $arrival
    }
  }
  if {[llength $near] == 0} {
    set near_mean NA
  } else {
    set near_mean [format %.3f [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]]
    set worst_skew [expr {max($worst_skew, abs($spare_arrival - $near_mean))}]
  }
  set recovery [get_property [get_pins [$flop getName]/RESET_B] slack_max]
  set worst_recovery [expr {min($worst_recovery, $recovery)}]
  puts $report [format "%-6s %-9s %-30s %5d %8.1f %-24s %5d %9.3f %9s %9.3f" $cluster $clock $clock_net \
    $clock_loads $clock_wire $reset_net $reset_loads $spare_arrival $near_mean $recovery]
}
puts $report [format "largest difference from the same clock's registers within %.0f um: %.3f ns" \
  $neighbour_reach $worst_skew]
puts $report [format "worst recovery slack at a spare flop: %.3f ns" $worst_recovery]
report_worst_slack -max
close $report
