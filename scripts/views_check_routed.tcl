# Port timing of the routed block in one mode at one corner, the reference for that mode's timing model
# Writes one fact a line: clock NAME PERIOD PORT, port NAME DIRECTION, setup PORT CLOCK ROLE NS,
# hold PORT CLOCK ROLE NS, output PORT CLOCK NS START, output_min PORT CLOCK NS START and
# max_delay PORT CLOCK ROLE NS, all with the mode's derates; then plain_setup, plain_hold, plain_output and
# plain_output_min, the same figures with every derate at 1, to tell what the model's arcs carry.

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

# Setup at an input is the wire and logic from the port to the register less the capture clock's latency,
# plus the register's own setup time. Hold is the capture clock's latency plus the register's hold time,
# less the wire and logic. Uncertainty stays out, as it does in the model. Clock-to-output is the arrival
# at the output from the clock's edge at the clock pin, the tree included.
proc write_ports {facts prefix clock_ports} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports} {
      continue
    }
    if {$direction eq "input"} {
      set end [worst_end [find_timing_paths -from $port -path_delay max -group_path_count 4]]
      if {$end ne ""} {
        set points [$end points]
        set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
        set setup [expr {$path_delay - [$end target_clk_delay] + [$end margin] - [$end crpr]}]
        if {$prefix eq "" && [$end is_path_delay]} {
          # A max delay of the SDC, which the session times again as a setup check further down
          puts $facts "max_delay $name [get_name [$end target_clk]] [$end check_role] [ns $setup]"
          lappend ::max_delay_ports $name [get_name [$end target_clk]]
        } else {
          puts $facts "${prefix}setup $name [get_name [$end target_clk]] [$end check_role] [ns $setup]"
        }
      }
      set end [worst_end [find_timing_paths -from $port -path_delay min -group_path_count 4]]
      if {$end ne ""} {
        set points [$end points]
        set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
        set hold [expr {[$end target_clk_delay] + [$end margin] - [$end crpr] - $path_delay}]
        puts $facts "${prefix}hold $name [get_name [$end target_clk]] [$end check_role] [ns $hold]"
      }
    }
  }
  # Clock-to-output is the latest (or earliest) arrival at the port, which the model's arc holds. The output
  # delays count from a pin of the clock tree, so with clock reconvergence pessimism removal on, each
  # launching flop's path has its own credit and the path of least slack need not be the latest one: on the
  # record run of 750c7d9 the mbist mode's worst slack at s_axis_tready at the slow corner came from a path
  # 56 ps earlier than the latest, whose credit was 61 ps larger. The output figures are therefore found
  # with that removal off, where every path to a port from one clock edge has the same required time.
  sta::set_crpr_enabled 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [get_property $port direction] ne "output"} {
      continue
    }
    foreach {kind side} {output max output_min min} {
      set end [worst_end [find_timing_paths -to $port -path_delay $side -group_path_count 4]]
      if {$end ne ""} {
        set start [get_full_name [[lindex [$end points] 0] pin]]
        puts $facts "$prefix$kind $name [get_name [$end startpoint_clock]] [ns [$end data_arrival_time]] $start"
      }
    }
  }
  sta::set_crpr_enabled 1
}

set facts [open $::env(VIEWS_FACTS) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    puts $facts "clock [get_name $clock] [ns [$clock period]] [get_full_name $source]"
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  puts $facts "port [get_full_name $port] [get_property $port direction]"
}
set max_delay_ports {}
write_ports $facts "" $clock_ports

# Ports under a max delay of the SDC
# The reset pins are asynchronous, and the SDC gives each a max delay of one period to its synchronizer
# that leaves the clock's latency out. A Liberty model holds no exception: its arc at such a pin is a
# setup or recovery check counted from the clock pin, the tree included. Those ports are therefore timed
# again with the max delay taken off and an input delay on the clock that it ended at, like any other
# input, and compared so; the figures under the max delay stay in the facts for the report.
foreach {name clock} $max_delay_ports {
  unset_path_exceptions -setup -from [get_ports $name]
  set_input_delay 0 -clock $clock -add_delay [get_ports $name]
}
foreach {name clock} $max_delay_ports {
  set end [worst_end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 4]]
  if {$end eq "" || [$end is_path_delay]} {
    error "$name: no setup check once its max delay is taken off"
  }
  set points [$end points]
  set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
  set setup [expr {$path_delay - [$end target_clk_delay] + [$end margin] - [$end crpr]}]
  puts $facts "setup $name [get_name [$end target_clk]] [$end check_role] [ns $setup]"
}

# The same without derates
foreach side {-early -late} {
  foreach kind {-cell_delay -net_delay -cell_check} {
    set_timing_derate $side $kind 1.0
  }
}
write_ports $facts plain_ $clock_ports
puts $facts "end"
close $facts
