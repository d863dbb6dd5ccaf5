# Trial metal-only change: spare flops of every cluster clocked and reset through its spare buffers
# The change is made in memory on the routed database and never saved. Parasitics are estimated from
# placement for every net, so the spare flops are compared with the registers around them under the same
# estimate.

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

proc near_pin {net x y skip} {
  global dbu
  set best 1e9
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {hypot($px / double($dbu) - $x, $py / double($dbu) - $y)}]
    set best [expr {min($best, $distance)}]
  }
  return $best
}

# Registers and their places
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

# Mean clock arrival at the registers of one clock within reach of a place
proc near_arrival {clock x y} {
  global registers dbu neighbour_reach
  set near {}
  foreach register $registers {
    lassign $register name ix iy
    if {hypot($ix / double($dbu) - $x, $iy / double($dbu) - $y) > $neighbour_reach} {
      continue
    }
    set pin [get_pins $name/CLK]
    if {[lsearch [get_property [get_property $pin clocks] name] $clock] < 0} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      lappend near $arrival
    }
  }
  if {[llength $near] == 0} {
    return NA
  }
  return [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]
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
set hooked {}
foreach cluster $clusters {
  foreach {clock clock_kind reset_kind first} {clk clock reset 0 axil_aclk axclock axreset 4} {
    set clock_buffer [$block findInst spare_${cluster}_${clock_kind}_0]
    set reset_buffer [$block findInst spare_${cluster}_${reset_kind}_0]
    if {$clock_buffer eq "NULL" || $reset_buffer eq "NULL"} {
      continue
    }
    set flops {}
    for {set n $first} {$n < $first + 4} {incr n} {
      lappend flops [$block findInst spare_${cluster}_flop_$n]
    }
    if {[lsearch $flops NULL] >= 0} {
      error "spare trial: cluster $cluster has fewer than [expr {$first + 4}] flops"
    }

    # Both buffers are on their trees in the base, so only their outputs are new.
    set nets {}
    foreach {buffer pin} [list $clock_buffer CLK $reset_buffer RESET_B] {
      set input [[$buffer findITerm A] getNet]
      if {$input eq "NULL" || [string match spare_* [$input getName]]} {
        error "spare trial: [$buffer getName] is not on a tree"
      }
      set output [odb::dbNet_create $block [$buffer getName]_net]
      [$buffer findITerm X] connect $output
      foreach flop $flops {
        [$flop findITerm $pin] disconnect
        [$flop findITerm $pin] connect $output
      }
      lassign [$buffer getLocation] bx by
      lappend nets [$input getName] [loads_of $input] [near_pin $input [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] $buffer]
    }
    lappend hooked [list $cluster $clock [lindex $flops 0] {*}$nets]
  }
}

# Timing with the change
estimate_parasitics -placement
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_FILE) w]
puts $report [format "%-6s %-9s %-30s %5s %8s %-24s %5s %9s %9s %9s" cluster clock clock_net loads wire_um \
  reset_net loads spare_ns near_ns recovery]
set worst_skew 0.0
set worst_recovery 1e9
foreach entry $hooked {
  lassign $entry cluster clock flop clock_net clock_loads clock_wire reset_net reset_loads reset_wire
  set spare_arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]

  lassign [$flop getLocation] fx fy
  set near_mean [near_arrival $clock [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
  if {$near_mean ne "NA"} {
    set worst_skew [expr {max($worst_skew, abs($spare_arrival - $near_mean))}]
    set near_mean [format %.3f $near_mean]
  }
  set recovery [get_property [get_pins [$flop getName]/RESET_B] slack_max]
  set worst_recovery [expr {min($worst_recovery, $recovery)}]
  puts $report [format "%-6s %-9s %-30s %5d %8.1f %-24s %5d %9.3f %9s %9.3f" $cluster $clock $clock_net \
    $clock_loads $clock_wire $reset_net $reset_loads $spare_arrival $near_mean $recovery]
}
puts $report [format "largest difference from the same clock's registers within %.0f um: %.3f ns" \
  $neighbour_reach $worst_skew]
puts $report [format "worst recovery slack at a spare flop: %.3f ns" $worst_recovery]
set most 0
foreach entry $hooked {
  set most [expr {max($most, [lindex $entry 4], [lindex $entry 7])}]
}
puts $report "largest load count of a tree net that a spare buffer hangs on: $most (limit $fanout_limit)"
if {$most > $fanout_limit} {
  error "spare trial: a tree net has $most loads"
}
report_worst_slack -max
close $report
