# Spare flops of cluster c04 wired in memory on a routed database, then the clock report on the result
# HOOK_CASE picks the wiring, and the caller writes the matching list to SPARES_USED. The database on disk is
# never written. NETLIST_OUT and DEF_OUT, if set, also take the edited netlist and DEF for the other checks.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "hook spares: no instance $name"
  }
  return $inst
}

# A new net on a buffer's output, taking the given pin of each flop off its tie net
proc hook {buffer pin flops} {
  set block [ord::get_db_block]
  set net [$block findNet ${buffer}_out]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${buffer}_out]
    [spare $buffer] setDoNotTouch 0
    [[spare $buffer] findITerm X] connect $net
  }
  foreach flop $flops {
    move [[spare $flop] findITerm $pin] $net
  }
  return $net
}

# The spares and their tie nets are held with dont_touch in the base, as a metal-only change finds them.
proc move {iterm net} {
  set from [$iterm getNet]
  [$iterm getInst] setDoNotTouch 0
  $net setDoNotTouch 0
  if {$from ne "NULL"} {
    $from setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  puts "hook spares: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]\
        from [expr {$from eq "NULL" ? "nothing" : [$from getName]}] to [$net getName]"
}

# A multiplexer of the cluster that holds a flop's output, its select left tied low
proc hold {flop mux} {
  set block [ord::get_db_block]
  foreach {name driver pin load load_pin} [list ${flop}_q $flop Q $mux A0 ${mux}_x $mux X $flop D] {
    set net [odb::dbNet_create $block $name]
    [spare $driver] setDoNotTouch 0
    [[spare $driver] findITerm $pin] connect $net
    move [[spare $load] findITerm $load_pin] $net
  }
}

# Clock nets by shape, the nearest first
# A full leaf drives eight register clock pins and nothing else. A trunk drives only tree buffers, and is
# taken from the free-running clk tree. Nets below a clock gate take the gated net's name
# (clknet_leaf_1__001357_), so they are passed over there.
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc nearest_clock_net {inst shape} {
  global dbu
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e12
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {$shape eq "trunk" && (![regexp {^clknet_\w+_clk$} [$net getName]] || [string match *__* [$net getName]])} {
      continue
    }
    set loads [input_loads $net]
    set masters [lmap iterm $loads {[[$iterm getInst] getMaster] getName}]
    set names [lmap iterm $loads {[$iterm getInst] getName}]
    if {$shape eq "full_leaf"} {
      set fits [expr {[llength $loads] == 8 && [llength [lsearch -all -not -regexp $masters {^sg13g2_s?df}]] == 0}]
    } else {
      set fits [expr {[llength $loads] > 0 && [llength $loads] < 7
                      && [llength [lsearch -all -not -regexp $masters {^sg13g2_buf_}]] == 0
                      && [llength [lsearch -all -glob $names spare_*]] == 0}]
    }
    if {!$fits || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set distance [expr {hypot($dx - $x, $dy - $y) / $dbu}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "hook spares: no $shape net found"
  }
  puts [format "hook spares: %s %s, driver %.1f um from %s" $shape [$best getName] $best_distance [$inst getName]]
  return $best
}

# Wiring of each case
set case $::env(HOOK_CASE)
set flops {spare_c04_flop_0 spare_c04_flop_1}
switch $case {
  none - listed_free - wrong_domain {
  }
  good - unlisted {
    hook spare_c04_clock_0 CLK $flops
    hook spare_c04_reset_0 RESET_B $flops
  }
  full_leaf {
    hook spare_c04_clock_0 CLK [lindex $flops 0]
    move [[spare spare_c04_flop_1] findITerm CLK] [nearest_clock_net [spare spare_c04_flop_1] full_leaf]
    hook spare_c04_reset_0 RESET_B $flops
  }
  trunk {
    hook spare_c04_clock_0 CLK $flops
    hook spare_c04_reset_0 RESET_B $flops
    move [[spare spare_c04_clock_0] findITerm A] [nearest_clock_net [spare spare_c04_clock_0] trunk]
  }
  other_cluster {
    hook spare_c04_clock_0 CLK [lindex $flops 0]
    hook spare_c05_clock_0 CLK [lindex $flops 1]
    hook spare_c04_reset_0 RESET_B $flops
  }
  other_reset {
    hook spare_c04_clock_0 CLK $flops
    hook spare_c04_reset_0 RESET_B [lindex $flops 0]
    hook spare_c04_axreset_0 RESET_B [lindex $flops 1]
  }
  default {
    error "hook spares: no case $case"
  }
}

if {$case ni {none listed_free wrong_domain}} {
  hold spare_c04_flop_0 spare_c04_mux2_0
  hold spare_c04_flop_1 spare_c04_mux2_1
}

if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog $::env(NETLIST_OUT)
}
if {[info exists ::env(DEF_OUT)] && $::env(DEF_OUT) ne ""} {
  write_def $::env(DEF_OUT)
}
source [file join [file dirname [info script]] .. .. .. scripts clock_report.tcl]
