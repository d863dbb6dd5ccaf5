# Port timing of the routed block at one corner, the reference for the timing models
# Writes one fact a line: clock NAME PERIOD PORT, port NAME DIRECTION, setup PORT CLOCK ROLE NS,
# hold PORT CLOCK ROLE, output PORT CLOCK NS and output_min PORT CLOCK.

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
report_parasitic_annotation

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# The path with the least slack of a set, or nothing
# Ends without a capturing clock are left out: from release 1.2 the worst max-delay path from rst_n ended at
# the scan bypass multiplexer's input, which case analysis leaves without one, and the session stopped there.
proc worst_end {ends} {
  set worst {}
  foreach end $ends {
    if {[$end target_clk] eq "NULL"} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set facts [open $::env(VIEWS_FACTS) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    puts $facts "clock [get_name $clock] [ns [$clock period]] [get_full_name $source]"
    lappend clock_ports [get_full_name $source]
  }
}

# Setup at an input is the wire and logic from the port to the register less the capture clock's latency,
# plus the register's own setup time. Uncertainty stays out, as it does in the model.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  puts $facts "port $name $direction"
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    set end [worst_end [find_timing_paths -from $port -path_delay max -group_path_count 4]]
    if {$end ne ""} {
      set points [$end points]
      set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
      set setup [expr {$path_delay - [$end target_clk_delay] + [$end margin] - [$end crpr]}]
      puts $facts "setup $name [get_name [$end target_clk]] [$end check_role] [ns $setup]"
    }
    set end [worst_end [find_timing_paths -from $port -path_delay min -group_path_count 4]]
    if {$end ne ""} {
      puts $facts "hold $name [get_name [$end target_clk]] [$end check_role]"
    }
  } elseif {$direction eq "output"} {
    set end [worst_end [find_timing_paths -to $port -path_delay max -group_path_count 4]]
    if {$end ne ""} {
      puts $facts "output $name [get_name [$end startpoint_clock]] [ns [$end data_arrival_time]]"
    }
    set end [worst_end [find_timing_paths -to $port -path_delay min -group_path_count 4]]
    if {$end ne ""} {
      puts $facts "output_min $name [get_name [$end startpoint_clock]]"
    }
  }
}
puts $facts "end"
close $facts
