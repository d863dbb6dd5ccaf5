# Clock insertion delay and skew over every sink, macro clock pins included

set max_insertion_ns 3.0
set max_skew_ns 0.6
# Synchronous pair whose registers exchange data, judged against the same skew limit
set crossing_clocks {clk axil_aclk}
# More sinks than this hanging on a clock port or a clock gate, with no buffer between, means that no
# tree has been built. It is the kit's fanout limit.
set unbuffered_limit 8
# Loads on any net that a spare in use hangs on or drives
set fanout_limit 8

# Design
# A caller that has already read a database and edited it in memory (the spare hookup test) gets its design
# judged as it stands. ODB_FILE reads a saved database in place of the DEF.
set odb_file [expr {[info exists ::env(ODB_FILE)] ? $::env(ODB_FILE) : ""}]
set design_file [expr {$odb_file ne "" ? $odb_file : $::env(DEF_FILE)}]
if {[ord::get_db_block] eq "NULL"} {
  if {$odb_file ne ""} {
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_db $odb_file
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
    read_def $design_file
  }
}
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

# Spares in use
# SPARES_USED names the list that a metal-only change writes of the spares it wired in, one line each
# (instance,cluster,kind,domain,stands_for). Empty means that no spare is in use.
set spares_used [dict create]
set used_file [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
if {$used_file ne ""} {
  set stream [open $used_file]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[string trim [lindex $lines 0]] ne "instance,cluster,kind,domain,stands_for"} {
    error "$used_file: the first line must be instance,cluster,kind,domain,stands_for"
  }
  set domains {flop {clk axil_aclk} clock clk axclock axil_aclk reset clk axreset axil_aclk}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
      continue
    }
    lassign [split $line ,] instance cluster kind domain
    if {![regexp {^spare_(c\d\d)_([a-z0-9]+)_\d+$} $instance -> name_cluster name_kind]
        || $name_cluster ne $cluster || $name_kind ne $kind} {
      error "$used_file: $instance is not spare_${cluster}_${kind}_<index>"
    }
    set allowed [expr {[dict exists $domains $kind] ? [dict get $domains $kind] : {{}}}]
    if {[lsearch -exact $allowed $domain] < 0 || [dict exists $spares_used $instance]} {
      error "$used_file: $instance listed twice or with domain '$domain'"
    }
    if {[$block findInst $instance] eq "NULL"} {
      error "$used_file: no instance $instance in the design"
    }
    dict set spares_used $instance [list $cluster $kind $domain [join [lrange [split $line ,] 4 end] ,]]
  }
}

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

# Every tree net is also noted with its clock, its load count, whether it is behind a clock gate, and
# whether it is a trunk. A trunk is the root net or a net that drives a buffer, inverter or gate of the tree
# other than a spare clock buffer. Any other tree net is a leaf.
set tree_nets [dict create]

proc clock_network {port clock} {
  global tree_nets
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set network [dict create sinks {} unbuffered 0 buffers 0 gates 0 others {}]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return $network
  }
  set queue [list [list [$bterm getNet] 0 0]]
  set trunk 1
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net buffered gated
    set queue [lrange $queue 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [pin_of $iterm]
      if {[passes_clock $inst]} {
        if {![regexp {^spare_c\d\d_(ax)?clock_\d+$} [$inst getName]]} {
          set trunk 1
        }
        set master [get_lib_cells -of_objects [get_cells [$inst getName]]]
        if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
          dict incr network buffers
          set next_buffered 1
          set next_gated $gated
        } else {
          dict incr network gates
          set next_buffered $buffered
          set next_gated 1
        }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [list [$out getNet] $next_buffered $next_gated]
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
    dict set tree_nets [$net getName] [list $clock $loads $trunk $gated]
    set trunk 0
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

say "design: $design_file"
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
  set network [clock_network $port $name]
  set sinks [dict get $network sinks]
  foreach sink $sinks {
    dict lappend reached [get_full_name [lindex $sink 0]] $name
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
  set spare_latencies [lsearch -all -inline -regexp -index 1 $latencies {^spare_c\d\d_flop_\d+/}]
  if {[llength $spare_latencies] > 0} {
    say [format "  %d spare flops in use among the sinks, %.3f to %.3f ns" [llength $spare_latencies] \
      [lindex $spare_latencies 0 0] [lindex $spare_latencies end 0]]
  }
  say [format "  skew %.3f ns" $skew]
  if {$insertion > $max_insertion_ns || $skew > $max_skew_ns} {
    say "  FAIL"
    lappend failures $name
  } else {
    say "  pass"
  }
}

# Crossings between the synchronous pair
# The crossing registers are the launch and capture registers of every path timed from one clock of the pair
# to the other, in either direction. Paths from or to ports are left out. The skew judged is the worst
# |launch latency - capture latency| over those register pairs, and the spread of latency over the whole set
# is printed beside it. A capture register's launch registers are the startpoints of the other clock in its
# fanin, each confirmed by a timed path between the two.
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc clocks_of {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc instance_of {pin} {
  return [$pin instance]
}

say ""
lassign $crossing_clocks first_clock second_clock
say "crossings between $first_clock and $second_clock:"
set crossing_latency [dict create]
set crossing_clock [dict create]
set pairs {}
set port_paths 0
set cones {}
foreach {launch_clock capture_clock} [list $first_clock $second_clock $second_clock $first_clock] {
  set ends [find_timing_paths -from [get_clocks $launch_clock] -to [get_clocks $capture_clock] \
    -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set direction_pairs 0
  set launch_outputs {}
  set capture_pins {}
  foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set capture_clock_pin ""
    if {![get_property $end_pin is_port]} {
      set capture_clock_pin [clock_pin_of [instance_of $end_pin]]
    }
    if {$capture_clock_pin eq ""} {
      incr port_paths
      continue
    }
    foreach start [get_fanin -to $end_pin -flat -startpoints_only] {
      if {![get_property $start is_register_clock] || [lsearch -exact [clocks_of $start] $launch_clock] < 0} {
        continue
      }
      if {[llength [find_timing_paths -from $start -to $end_pin -path_delay max]] == 0} {
        continue
      }
      foreach pin [list $start $capture_clock_pin] clock [list $launch_clock $capture_clock] {
        set name [get_full_name $pin]
        if {![dict exists $crossing_latency $name]} {
          dict set crossing_latency $name [sink_latency $pin]
          dict set crossing_clock $name $clock
        }
      }
      lappend pairs [list [get_full_name $start] [get_full_name $capture_clock_pin]]
      lappend launch_outputs {*}[get_pins -of_objects [instance_of $start] -filter "direction == output"]
      lappend capture_pins $end_pin
      incr direction_pairs
    }
  }
  lappend cones "$launch_clock to $capture_clock" $launch_outputs $capture_pins
  say "  $launch_clock to $capture_clock: [llength $ends] endpoints, $direction_pairs register pairs"
}
if {$port_paths > 0} {
  say "  $port_paths endpoints at ports left out"
}

if {[llength $pairs] == 0} {
  say "  FAIL: no register pairs between $first_clock and $second_clock"
  lappend failures "$first_clock/$second_clock crossings"
} else {
  set unclocked [dict keys [dict filter $crossing_latency value {}]]
  if {[llength $unclocked] > 0} {
    say "  FAIL: [llength $unclocked] crossing registers without a clock arrival, first [lindex $unclocked 0]"
    lappend failures "$first_clock/$second_clock crossings"
  } else {
    set worst {}
    set worst_skew -1.0
    foreach pair $pairs {
      lassign $pair launch capture
      set skew [expr {abs([dict get $crossing_latency $launch] - [dict get $crossing_latency $capture])}]
      if {$skew > $worst_skew} {
        set worst_skew $skew
        set worst $pair
      }
    }
    set ordered [lsort -real -stride 2 -index 1 $crossing_latency]
    say [format "  %d registers, latency %.3f ns at %s to %.3f ns at %s" [dict size $crossing_latency] \
      [lindex $ordered 1] [lindex $ordered 0] [lindex $ordered end] [lindex $ordered end-1]]
    foreach clock $crossing_clocks {
      set times {}
      dict for {name latency} $crossing_latency {
        if {[dict get $crossing_clock $name] eq $clock} {
          lappend times $latency
        }
      }
      say [format "  %s registers: %d, latency %.3f to %.3f ns" $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    lassign $worst launch capture
    say [format "  worst pair: launch %s at %.3f ns, capture %s at %.3f ns" $launch \
      [dict get $crossing_latency $launch] $capture [dict get $crossing_latency $capture]]
    say [format "  inter-clock skew %.3f ns (spread over the set %.3f ns)" $worst_skew \
      [expr {[lindex $ordered end] - [lindex $ordered 1]}]]
    if {$worst_skew > $max_skew_ns} {
      say "  FAIL"
      lappend failures "$first_clock/$second_clock crossings"
    } else {
      say "  pass"
    }
  }

  # Hold cells on the crossings
  # For each direction, a cell counts when it lies both in the fanout of a launch register and in the fanin
  # of a capture pin of that direction, and is a delay cell (sg13g2_dly*) or carries the hold repair's name
  # (hold*). The delay cells among them are also counted on their own, and so are those that also drive a
  # scan data input (SCD), which the shift mode's hold repair may have placed for the chain.
  set hold_cells [dict create]
  set delay_cells 0
  set scan_shared 0
  set by_direction {}
  foreach {direction launch_outputs capture_pins} $cones {
    set before [dict size $hold_cells]
    if {[llength $capture_pins] == 0} {
      continue
    }
    set launch_cone [dict create]
    foreach cell [get_fanout -from $launch_outputs -flat -only_cells] {
      dict set launch_cone [get_full_name $cell] 1
    }
    foreach cell [get_fanin -to $capture_pins -flat -only_cells] {
      set name [get_full_name $cell]
      if {$name eq "" || ![dict exists $launch_cone $name] || [dict exists $hold_cells $name]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[string match hold* $name] || [string match sg13g2_dly* $master]} {
        dict set hold_cells $name $master
        if {[string match sg13g2_dly* $master]} {
          incr delay_cells
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach end [get_fanout -from $outputs -endpoints_only -flat] {
          if {[string match */SCD [get_full_name $end]]} {
            incr scan_shared
            break
          }
        }
      }
    }
    lappend by_direction "[expr {[dict size $hold_cells] - $before}] $direction"
  }
  say "  hold cells on crossing paths: [dict size $hold_cells] ($delay_cells of them delay cells,\
       $scan_shared also on scan paths; [join $by_direction {, }])"
}

# Registers off every tree
# A register whose clock pin hangs on a cut or undriven net is no sink of any clock, so it is counted here.
# Spare flops are left out of that count, since their clock pin is tied low by a tie cell of their own
# cluster. A spare that a clock reaches fails.
proc spare_tied {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [instance_of $pin]]]
  if {$inst eq "NULL" || ![string match spare_c*_flop_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL" || ![string match spare_c*_tie_lo_* [$net getName]] || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      return 0
    }
  }
  return 1
}

set unreached {}
set spares_tied 0
set spares_clocked {}
set register_pins [all_registers -clock_pins]
foreach pin $register_pins {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    if {[string match spare_* $name] && ![dict exists $spares_used [get_full_name [instance_of $pin]]]} {
      lappend spares_clocked $name
    }
  } elseif {![dict exists $spares_used [get_full_name [instance_of $pin]]] && [spare_tied $pin]} {
    incr spares_tied
  } else {
    lappend unreached $name
  }
}
set clocked_count [expr {[llength $register_pins] - $spares_tied}]
say ""
if {[llength $unreached] > 0} {
  say "FAIL: [llength $unreached] of $clocked_count register clock pins reached from no clock port,\
       first [lindex $unreached 0]"
  lappend failures "unclocked registers"
} else {
  say "all $clocked_count register clock pins reached from a clock port"
}
if {[llength $spares_clocked] > 0} {
  say "FAIL: [llength $spares_clocked] spare clock pins on a clock, first [lindex $spares_clocked 0]"
  lappend failures "clocked spares"
} else {
  say "$spares_tied spare flops with their clock pin tied low, left out"
}

# Spares in use
# A listed flop is a sink like any register. It must hang on the output of a listed clock buffer of its own
# cluster and domain, and that buffer on a leaf of its clock, neither a trunk nor behind a clock gate.
proc input_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

if {[dict size $spares_used] > 0} {
  say ""
  set kinds [lmap entry [dict values $spares_used] {lindex $entry 1}]
  set buffers [llength [lsearch -all -regexp $kinds {^(ax)?clock$}]]
  say "spares in use: [dict size $spares_used] listed in $used_file, [llength [lsearch -all $kinds flop]] flops\
       and $buffers clock buffers"
  set spare_faults {}
  set touched [dict create]
  dict for {instance entry} $spares_used {
    lassign $entry cluster kind domain stands_for
    set inst [$block findInst $instance]
    if {$kind eq "flop"} {
      set pin $instance/CLK
      set clocks [expr {[dict exists $reached $pin] ? [dict get $reached $pin] : {}}]
      if {$clocks ne [list $domain]} {
        lappend spare_faults "$instance: reached from [expr {$clocks eq {} ? {no clock} : [join $clocks {, }]}],\
                              listed for $domain"
      }
      set net [[$inst findITerm CLK] getNet]
      set driver nothing
      if {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
        set driver [[[$net getFirstOutput] getInst] getName]
        dict set touched [$net getName] 1
      }
      set buffer_kind [dict get {clk clock axil_aclk axclock} $domain]
      if {![regexp "^spare_${cluster}_${buffer_kind}_\\d+\$" $driver] || ![dict exists $spares_used $driver]} {
        lappend spare_faults "$instance: clocked from $driver, not a listed $buffer_kind buffer of $cluster"
      }
      set latency [sink_latency [get_pins $pin]]
      if {$latency ne ""} {
        set latency [format "%.3f ns" $latency]
      }
      say "  $instance ($stands_for) on $driver, [expr {$latency eq {} ? {no clock arrival} : $latency}]"
    } elseif {$kind eq "clock" || $kind eq "axclock"} {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm X] getNet]
      if {$input eq "NULL" || ![dict exists $tree_nets [$input getName]]} {
        lappend spare_faults "$instance: input on no net of a clock tree"
      } else {
        lassign [dict get $tree_nets [$input getName]] clock loads trunk gated
        dict set touched [$input getName] 1
        if {$clock ne $domain} {
          lappend spare_faults "$instance: on [$input getName] of $clock, listed for $domain"
        }
        if {$trunk} {
          lappend spare_faults "$instance: on the trunk net [$input getName], not a leaf"
        }
        if {$gated} {
          lappend spare_faults "$instance: on [$input getName] behind a clock gate"
        }
        say "  $instance on [$input getName] of $clock ($loads loads)"
      }
      if {$output eq "NULL" || [input_loads $output] == 0} {
        lappend spare_faults "$instance: drives no load"
      } else {
        dict set touched [$output getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set loads [input_loads [$block findNet $name]]
    if {$loads > $fanout_limit} {
      lappend spare_faults "net $name: $loads loads, over the limit of $fanout_limit"
    }
  }
  foreach fault $spare_faults {
    say "FAIL: $fault"
  }
  if {[llength $spare_faults] > 0} {
    lappend failures "spares in use"
  } else {
    say "every spare flop in use on a listed clock buffer of its cluster and domain, every such buffer on a\
         leaf, [dict size $touched] nets at most $fanout_limit loads"
  }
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
