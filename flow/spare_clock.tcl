# Spare clock buffers onto the trees
# Each cluster's clock buffer takes a free load of a free-running net of its clock, so that a metal-only
# change clocks up to eight spare flops from its output without touching a full leaf. The net is the one
# whose arrival plus the buffer's delay lies nearest the mean arrival at that clock's registers around the
# cluster. Distance costs spare_clock_wire_cost a micron, so that of two nets equally late the nearer wins.
# Free-running nets reach the clock port through buffers alone, so the spare flops are not gated.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc spare_clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [spare_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc spare_loads {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
}

# Registers and free-running nets of each clock
set spare_registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
    continue
  }
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    continue
  }
  foreach clock [get_property [get_property $pin clocks] name] {
    lassign [$inst getLocation] x y
    dict lappend spare_registers $clock [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
}
set spare_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [spare_driver $net]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set port [spare_clock_port $net]
  if {$port ne ""} {
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set arrival [get_property [get_pins [$driver getName]/X] arrival_max_rise]
    dict lappend spare_nets $port [list $net $arrival $pins]
  }
}

set hooked 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c\d+_(clock|axclock)_\d+$} [$inst getName] -> kind]} {
    continue
  }
  set clock [dict get $spare_clock_kinds $kind]
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]

  # Mean arrival at the clock's registers nearby, widening the reach until some are found
  set near {}
  for {set reach $spare_clock_reach} {![llength $near] && $reach < 2000} {set reach [expr {$reach * 2}]} {
    foreach register [dict get $spare_registers $clock] {
      lassign $register pin rx ry
      if {hypot($rx - $x, $ry - $y) <= $reach} {
        lappend near [get_property $pin arrival_max_rise]
      }
    }
  }
  set target [expr {[tcl::mathop::+ {*}$near] / [llength $near]}]

  set best ""
  set best_cost 1e9
  foreach entry [dict get $spare_nets $clock] {
    lassign $entry net arrival pins
    if {[spare_loads $net] >= $spare_clock_fanout} {
      continue
    }
    set distance [tcl::mathfunc::min {*}[lmap pin $pins {expr {hypot([lindex $pin 0] - $x, [lindex $pin 1] - $y)}}]]
    set cost [expr {abs($arrival + $spare_clock_delay - $target) + $spare_clock_wire_cost * $distance}]
    if {$cost < $best_cost} {
      set best [list $net $arrival $distance]
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "spare clock: no $clock net with a free load for [$inst getName]"
  }
  lassign $best net arrival distance

  # The tie cell keeps its other loads; the buffer is held again once it is on the tree.
  set iterm [$inst findITerm A]
  set tie [$iterm getNet]
  unset_dont_touch [sta::find_instance [$inst getName]]
  unset_dont_touch [get_nets [$tie getName]]
  $iterm disconnect
  $iterm connect $net
  set_dont_touch [get_nets [$tie getName]]
  set_dont_touch [sta::find_instance [$inst getName]]
  puts [format "spare clock: %s on %s, %.3f ns against %.3f ns at the registers, %.0f um away" \
    [$inst getName] [$net getName] [expr {$arrival + $spare_clock_delay}] $target $distance]
  incr hooked
}
puts "spare clock buffers on the trees: $hooked"
