# Timing model of the routed block in one mode at one corner
# The session loads one corner only. With several corners loaded, the model of the fast corner took the
# clock-to-output of the slow one. It reads one mode's SDC, so each mode's model is made in a session of
# its own too.

set top $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Port budgets count from the routed clock tree. The SDC is the mode's own without a driving cell on the
# clock ports, since the model would otherwise carry that cell's delay into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Drivers without parasitics
# Such a driver is allowed only where its net has no load, as at the open outputs of the spare cells. A
# loaded net without parasitics would be timed as an ideal wire, so the session stops before the model is
# written. Partly annotated drivers stop it too.
proc net_loads {net driver} {
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {$pin ne $driver && [get_property $pin direction] in {input inout}} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {$port ne $driver && [get_property $port direction] in {output inout}} {
      incr loads
    }
  }
  return $loads
}

sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
set partial {}
set found {}
set list {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    dict set found unannotated $count
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    dict set found partial $count
    set list partial
  } elseif {$list ne "" && [string trim $line] ne ""} {
    lappend $list [string trim $line]
  }
  if {[string match Found* $line]} {
    puts $line
  }
}
if {![dict exists $found unannotated] || ![dict exists $found partial]
    || [llength $unannotated] != [dict get $found unannotated]
    || [llength $partial] != [dict get $found partial]} {
  puts "parasitic annotation: the driver lists could not be read from report_parasitic_annotation"
  exit 1
}

set groups [dict create spare 0 tie 0 macro 0 cell 0 port 0]
set loaded {}
set unknown {}
foreach name $unannotated {
  if {[string first / $name] >= 0} {
    set driver [get_pins -quiet $name]
  } else {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    lappend unknown $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net ne "" && $net ne "NULL"} {
    set loads [net_loads $net $driver]
    if {$loads > 0} {
      lappend loaded "[get_full_name $net] (driver $name, $loads loads)"
      continue
    }
  }
  if {[string first / $name] < 0} {
    dict incr groups port
    continue
  }
  set instance [get_property $driver instance]
  set inputs 0
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin direction] in {input inout}} {
      incr inputs
    }
  }
  if {$inputs == 0} {
    dict incr groups tie
  } elseif {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    dict incr groups macro
  } elseif {[string match spare_* [get_full_name $instance]]} {
    dict incr groups spare
  } else {
    dict incr groups cell
  }
}

set labels {
  spare "open spare outputs" tie "open tie outputs" macro "open macro outputs"
  cell "other open cell outputs" port "unused input ports"
}
set counts {}
dict for {group label} $labels {
  if {[dict get $groups $group] > 0} {
    lappend counts "[dict get $groups $group] $label"
  }
}
set total [llength $unannotated]
if {$loaded eq "" && $unknown eq "" && $partial eq ""} {
  if {$total == 0} {
    puts "unannotated drivers: 0"
  } else {
    puts "unannotated drivers: $total, all without a load ([join $counts {, }])"
  }
} else {
  puts "unannotated drivers: $total, [llength $loaded] with a load"
  foreach line [lrange $loaded 0 19] {
    puts "no parasitics on loaded net $line"
  }
  if {[llength $loaded] > 20} {
    puts "and [expr {[llength $loaded] - 20}] more loaded nets without parasitics"
  }
  foreach name $unknown {
    puts "unannotated driver $name not found in the design"
  }
  foreach name $partial {
    puts "partly annotated driver $name"
  }
  puts "timing model of the $mode mode at $corner not written, from $::env(VIEWS_SPEF): loaded nets\
    without parasitics [llength $loaded], partly annotated drivers [llength $partial], drivers not found\
    [llength $unknown]"
  exit 1
}

puts "timing model of the $mode mode at $corner: library $::env(VIEWS_LIBRARY), cell $top"
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $top $::env(VIEWS_LIB)
