# Clock insertion delay and skew over every sink, macro clock pins included

set max_insertion_ns 3.0
set max_skew_ns 0.6
# More sinks than this hanging on a clock port or a clock gate, with no buffer between, means that no
# tree has been built. It is the kit's fanout limit.
set unbuffered_limit 8

# Design
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Parasitics
# A SPEF from extraction comes first. A routed DEF without one is extracted here, and a placed one is
# estimated from placement.
set routed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "read from $spef_file"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set parasitics "extracted from the routed wires"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# The tree's own insertion delay and spread are judged, so the derates stay out of these figures.
set_propagated_clock [all_clocks]
unset_timing_derate

# Walk one clock from its port
# Buffers, inverters and clock gates pass the clock on. A master passes it when the clock reaches one of
# its outputs, which is decided once for each master.
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc passes_clock {inst} {
  global passing
  set master [[$inst getMaster] getName]
  if {![info exists passing($master)]} {
    set passing($master) 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {[llength [get_property [pin_of $iterm] clocks]] > 0} {
          set passing($master) 1
        }
      }
    }
  }
  return $passing($master)
}

proc clock_network {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set network [dict create sinks {} unbuffered 0 buffers 0 gates 0 others {}]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $network
  }
  set queue [list [list [$bterm getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net buffered
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [pin_of $iterm]
      if {[passes_clock $inst]} {
        set master [get_lib_cells -of_objects [get_cells [$inst getName]]]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          dict incr network buffers
          set next_buffered 1
        } else {
          dict incr network gates
          set next_buffered $buffered
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $next_buffered]
          }
        }
      } elseif {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        dict lappend network sinks [list $pin [[$inst getMaster] isBlock]]
        if {!$buffered} {
          dict incr network unbuffered
        }
      } else {
        dict lappend network others [get_full_name $pin]
      }
    }
  }
  return $network
}

# Latency of a sink
# The transition that the clock's rising edge causes is the earlier of the two at the pin, since the other
# one follows the falling edge half a period later. That also covers sinks behind an inverter.
proc sink_latency {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set latencies {}
  foreach value [list $rise $fall] {
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend latencies $value
    }
  }
  if {[llength $latencies] == 0} {
    return ""
  }
  return [tcl::mathfunc::min {*}$latencies]
}

# Report
set report [open $::env(REPORT_FILE) w]
proc say {text} {
  puts $::report $text
  puts $text
}

say "design: $::env(DEF_FILE)"
say "libraries: [join [lmap lib $::env(LIB_FILES) {file tail $lib}] {, }]"
say "parasitics: $parasitics, clocks propagated, derates removed"
say "limits: insertion delay $max_insertion_ns ns, skew $max_skew_ns ns"
set failures {}
set reached [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set ports [get_property $clock sources]
  if {[llength $ports] != 1} {
    say "clock $name: [llength $ports] source pins, expected one port"
    lappend failures $name
    continue
  }
  set port [get_full_name [lindex $ports 0]]
  set network [clock_network $port]
  set sinks [dict get $network sinks]
  foreach sink $sinks {
    dict set reached [get_full_name [lindex $sink 0]] 1
  }
  set macro_pins [llength [lsearch -all -index 1 $sinks 1]]
  say ""
  say "clock $name (port $port): [llength $sinks] sinks, $macro_pins of them macro clock pins,\
       [dict get $network buffers] buffers and inverters, [dict get $network gates] clock gates"
  set others [dict get $network others]
  if {[llength $others] > 0} {
    say "  also reaches [llength $others] pins that are no clock pins, first [lindex $others 0]"
  }
  if {[llength $sinks] == 0} {
    say "  FAIL: no sinks"
    lappend failures $name
    continue
  }
  if {[dict get $network unbuffered] > $unbuffered_limit} {
    say "  FAIL: no clock tree ([dict get $network unbuffered] sinks with no buffer from the port)"
    lappend failures $name
    continue
  }

  set latencies {}
  set unclocked {}
  foreach sink $sinks {
    set pin [lindex $sink 0]
    set latency [sink_latency $pin]
    if {$latency eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      lappend latencies [list $latency [get_full_name $pin] [lindex $sink 1]]
    }
  }
  if {[llength $unclocked] > 0} {
    say "  FAIL: [llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
    lappend failures $name
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  set earliest [lindex $latencies 0]
  set latest [lindex $latencies end]
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  say [format "  insertion delay %.3f ns at %s" $insertion [lindex $latest 1]]
  say [format "  earliest sink   %.3f ns at %s" [lindex $earliest 0] [lindex $earliest 1]]
  set macro_latencies [lsearch -all -inline -index 2 $latencies 1]
  if {[llength $macro_latencies] > 0} {
    say [format "  macro clock pins %.3f to %.3f ns" [lindex $macro_latencies 0 0] [lindex $macro_latencies end 0]]
  }
  say [format "  skew %.3f ns" $skew]
  if {$insertion > $max_insertion_ns || $skew > $max_skew_ns} {
    say "  FAIL"
    lappend failures $name
  } else {
    say "  pass"
  }
}

# Registers off every tree
# A register whose clock pin hangs on a cut or undriven net is no sink of any clock, so it is counted here.
set unreached {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
say ""
if {[llength $unreached] > 0} {
  say "FAIL: [llength $unreached] of [llength $register_pins] register clock pins reached from no clock port,\
       first [lindex $unreached 0]"
  lappend failures "unclocked registers"
} else {
  say "all [llength $register_pins] register clock pins reached from a clock port"
}

say ""
if {[llength $failures] > 0} {
  say "CLOCK REPORT FAIL: [join $failures {, }]"
  close $report
  exit 1
}
say "CLOCK REPORT PASS"
close $report
exit 0
