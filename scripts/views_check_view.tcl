# The abstract and the timing model of one mode and corner read back, and the model timed in a small top
# Writes one fact a line: lef_size, lef_pin, lef_obstruction, lib_port, arc, then model_setup, model_hold,
# model_output and model_output_min PORT CLOCK NS with the mode's derates on the block's cell, and the same
# as plain_model_* without them.

set top $::env(VIEWS_TOP)
set facts [open $::env(VIEWS_FACTS) w]

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# Abstract
read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "no macro $top in $::env(VIEWS_LEF)"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}
puts $facts "lef_size [microns [$master getWidth]] [microns [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $facts "lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName]\
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $facts "lef_obstruction [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]]\
    [microns [$box xMax]] [microns [$box yMax]]"
}

# Timing model
read_liberty $::env(VIEWS_STDCELL_LIB)
read_liberty $::env(VIEWS_LIB)
set cell [get_lib_cells */$top]
if {[llength $cell] != 1} {
  error "[llength $cell] cells named $top in $::env(VIEWS_LIB)"
}
set buses [dict create]
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  puts $facts "lib_port $name [get_property $pin direction]"
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set highest [expr {[dict exists $buses $bus] ? [dict get $buses $bus] : 0}]
    dict set buses $bus [expr {max($bit, $highest)}]
  } else {
    dict set buses $name -1
  }
}
foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] eq "NULL"} {
    continue
  }
  puts $facts "arc [[$arcs from] name] [[$arcs to] name] [string map {{ } _} [$arcs role]]"
}

# A top with the block alone, its ports wired straight to the chip's
# Named after the facts, since the sessions of several models may run side by side
set wrapper [file rootname $::env(VIEWS_FACTS)]_top.v
set verilog [open $wrapper w]
puts $verilog "module views_top ([join [dict keys $buses] {, }]);"
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_full_name $pin]
  set bus [expr {[regexp {^(.*)\[\d+\]$} $name -> base] ? $base : $name}]
  if {[dict exists $buses $bus]} {
    set width [dict get $buses $bus]
    set range [expr {$width < 0 ? "" : "\[$width:0\] "}]
    puts $verilog "  [get_property $pin direction] $range$bus;"
    dict unset buses $bus
    lappend connections ".$bus\($bus\)"
  }
}
puts $verilog "  $top u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $wrapper
link_design views_top

# Clocks straight at the block's pins, no uncertainty, and the drive and load of the mode's SDC
# The clocks are propagated, as at the routed block. With ideal clocks the timer takes the model's
# insertion delay back off its arcs, since ideal clocks reach the registers at once.
set routed [open $::env(VIEWS_ROUTED_FACTS)]
set clocks_of [dict create]
while {[gets $routed line] >= 0} {
  switch -- [lindex $line 0] {
    clock {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 3]]
    }
    setup - hold - output - output_min {
      dict lappend clocks_of [lindex $line 1] [lindex $line 2]
    }
  }
}
close $routed
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell $::env(VIEWS_DRIVER) -pin $::env(VIEWS_DRIVER_PIN) [all_inputs -no_clocks]
set_load $::env(VIEWS_LOAD) [all_outputs]

# Every port that has a path in the mode, at the clock edge of each clock that the routed block times it by
foreach name [dict keys $clocks_of] {
  set port [get_ports $name]
  foreach clock [lsort -unique [dict get $clocks_of $name]] {
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock -add_delay $port
    } else {
      set_output_delay 0 -clock $clock -add_delay $port
    }
  }
}

proc write_ports {facts prefix ports} {
  foreach name $ports {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      foreach end [find_timing_paths -from $port -path_delay max -group_path_count 4] {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set points [$end points]
        set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
        set setup [expr {$path_delay - [$end target_clk_delay] + [$end margin] - [$end crpr]}]
        puts $facts "${prefix}model_setup $name [get_name [$end target_clk]] [ns $setup]"
      }
      foreach end [find_timing_paths -from $port -path_delay min -group_path_count 4] {
        if {[$end target_clk] eq "NULL"} {
          continue
        }
        set points [$end points]
        set path_delay [expr {[$end data_arrival_time] - [[lindex $points 0] arrival]}]
        set hold [expr {[$end target_clk_delay] + [$end margin] - [$end crpr] - $path_delay}]
        puts $facts "${prefix}model_hold $name [get_name [$end target_clk]] [ns $hold]"
      }
    } else {
      foreach {kind side} {model_output max model_output_min min} {
        foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 4] {
          puts $facts "$prefix$kind $name [get_name [$end startpoint_clock]] [ns [$end data_arrival_time]]"
        }
      }
    }
  }
}

# First without derates, then with the derates of the mode's SDC on the block's cell, as the chip applies them
set ports [lsort [dict keys $clocks_of]]
write_ports $facts plain_ $ports
set derates 0
set constraints [open $::env(VIEWS_MODE_SDC)]
while {[gets $constraints line] >= 0} {
  if {[regexp {^set_timing_derate } $line]} {
    eval $line
    incr derates
  }
}
close $constraints
if {!$derates} {
  error "no derates in $::env(VIEWS_MODE_SDC)"
}
write_ports $facts "" $ports
puts $facts "end"
close $facts
