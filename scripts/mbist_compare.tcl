# mbist slack at the macros' BIST inputs, timed as the last ECO round times the final database
# Lines of MBIST_OUT, times in ns: macro INSTANCE MASTER; pin CORNER PIN STATUS (timed, constant_0, constant_1,
# clock, no_check where the library has no check, untimed); slack CORNER max|min ROLE SLACK ARRIVAL PIN START; end

source [file join [file dirname [file normalize [info script]]] .. flow route_settings.tcl]
set out_file $::env(MBIST_OUT)
set sdc_file $constraints_dir/func.sdc
load_route_stage $::env(MBIST_ODB)

# As the last round reports the test modes
read_routed_parasitics [file rootname $out_file].spef
read_sdc $constraints_dir/mbist.sdc
set_propagated_clock [all_clocks]

# The layout as DEF, for the judge to match with sign-off's input
if {[info exists ::env(MBIST_DEF)] && $::env(MBIST_DEF) ne ""} {
  write_def $::env(MBIST_DEF)
}

# BIST inputs of every macro, and the pins that its library checks
set out [open $out_file.part w]
set pins {}
set checked [dict create]
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macros
  set sta_inst [sta::find_instance [$inst getName]]
  puts $out [join [list macro [get_full_name $sta_inst] [$master getName]] \t]
  set cell [$sta_inst liberty_cell]
  if {![dict exists $checked [$master getName]]} {
    dict set checked [$master getName] {}
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {setup hold}} {
        dict set checked [$master getName] [[$arcs to] bus_name] 1
      }
    }
  }
  foreach pin [get_pins -of_objects $sta_inst -filter "direction == input"] {
    if {[string match *BIST* [get_property $pin lib_pin_name]]} {
      lappend pins $pin
    }
  }
}
puts "mbist compare: $macros macros, [llength $pins] BIST input pins"

# Worst setup and hold path into each pin at each corner

foreach scene [sta::scenes] {
  set corner [$scene name]
  set timed [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -to $pins -scenes $corner -group_path_count 100000000 \
                    -endpoint_path_count 1] {
      set name [get_full_name [$path pin]]
      dict set timed $name 1
      puts $out [join [list slack $corner $side [$path check_role] [format %.6f [expr {[$path slack] * 1e9}]] \
        [format %.6f [expr {[$path arrival] * 1e9}]] $name [get_full_name [get_property $path startpoint]]] \t]
    }
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    set value [sta::pin_sim_logic_value $pin]
    if {[dict exists $timed $name]} {
      set status timed
    } elseif {$value in {0 1}} {
      set status constant_$value
    } elseif {[sta::is_clock $pin]} {
      set status clock
    } elseif {![dict exists $checked [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]]} {
      set status no_check
    } else {
      set status untimed
    }
    puts $out [join [list pin $corner $name $status] \t]
  }
}
puts $out end
close $out
file rename -force $out_file.part $out_file
puts "mbist compare: wrote $out_file"
