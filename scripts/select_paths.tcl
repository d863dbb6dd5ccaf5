# Paths from the MBIST select flop in one mode and corner, worst slack for each group of endpoints
#   CORNER=slow_1p08V_125C MODE=func SIGNOFF_RUN=build/signoff/woolly_srs openroad -threads 4 -exit scripts/select_paths.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set run $::env(SIGNOFF_RUN)
set root [file normalize [file join [file dirname [info script]] ..]]

# Libraries and layout of the sign-off run, as scripts/crossing_slack.tcl reads them
set macro_corner [string map {m40C m55C} $corner]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/sg13g2_stdcell_${corner}.lib
read_liberty [lindex [glob $run/liberty/*/*/*/*/*/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_${macro_corner}.lib] 0]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${macro_corner}.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/${corner}.spef

set ::clock_tree_built 1
read_sdc $root/constraints/${mode}.sdc

# Setup at the slow corner, hold at the fast one
set delay [expr {[string match slow* $corner] ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]

set select [get_pins -quiet -regexp {u_mbist\.mbist_select.*/Q}]
if {[llength $select] != 1} {
  puts "SELECT PATHS FAIL: [llength $select] select flop outputs found, expected 1"
  exit 1
}

# Loads that the select drives in functional operation, by endpoint name
set groups {
  sequencer     {^u_sequencer\.}
  input         {^u_input\.}
  registers     {^u_registers\.}
  wrappers      {(functional_open|capture_open|u_capture_gate)}
  macros        {u_macro/}
}

set paths [find_timing_paths -from $select -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
if {![llength $paths]} {
  puts "SELECT PATHS FAIL: no $check path from [get_full_name $select] in $mode at $corner"
  exit 1
}

foreach {name pattern} $groups {
  set count($name) 0
  set worst($name) ""
}
set other 0
set worst_all ""
foreach path $paths {
  set endpoint [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  if {$worst_all eq "" || $slack < $worst_all} {
    set worst_all $slack
    set worst_end $endpoint
  }
  set matched 0
  foreach {name pattern} $groups {
    if {[regexp $pattern $endpoint]} {
      incr count($name)
      if {$worst($name) eq "" || $slack < $worst($name)} {
        set worst($name) $slack
      }
      set matched 1
      break
    }
  }
  if {!$matched} {
    incr other
  }
}

set status 0
puts [format "%s %s %s: %d endpoints timed from %s" $mode $corner $check [llength $paths] [get_full_name $select]]
foreach {name pattern} $groups {
  if {$count($name) == 0} {
    puts [format "  %-10s no path" $name]
    set status 1
  } else {
    puts [format "  %-10s %5d endpoints, worst %s slack %.3f ns" $name $count($name) $check $worst($name)]
  }
}
puts [format "  %-10s %5d endpoints" other $other]
puts [format "  worst %s slack %.3f ns at %s" $check $worst_all $worst_end]
if {$worst_all < 0} {
  set status 1
}
if {$status} {
  puts "SELECT PATHS FAIL"
  exit 1
}
puts "SELECT PATHS PASS"
