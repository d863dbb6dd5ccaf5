# Leakage of the spare cells by kind, at the corner of the given libraries

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)

set spares [get_cells spare_*]
if {[llength $spares] == 0} {
  error "no spare cell in $::env(DEF_FILE)"
}

# Spares in use
# Those that SPARES_USED lists are logic now, so they are summed in a row of their own.
set in_use [dict create]
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set stream [open $::env(SPARES_USED)]
  set lines [split [string trimright [read $stream] "\n"] "\n"]
  close $stream
  if {[string trim [lindex $lines 0]] ne "instance,cluster,kind,domain,stands_for"} {
    error "$::env(SPARES_USED): the first line must be instance,cluster,kind,domain,stands_for"
  }
  foreach line [lrange $lines 1 end] {
    set instance [lindex [split $line ,] 0]
    if {$instance ne "" && [get_cells -quiet $instance] eq ""} {
      error "$::env(SPARES_USED): no instance $instance in $::env(DEF_FILE)"
    }
    dict set in_use $instance 1
  }
}
sta::with_output_to_variable table {
  report_power -instances $spares -digits 6
}

# Rows are internal, switching, leakage and total power in W, then the instance
set leakage [dict create]
set count [dict create]
set rows 0
foreach line [split $table "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_c\d\d_([a-z0-9]+)_\d+)\s*$} $line -> \
      internal switching leak total name kind]} {
    if {[dict exists $in_use $name]} {
      set kind "in use"
    }
    dict incr count $kind
    if {![dict exists $leakage $kind]} {
      dict set leakage $kind 0.0
    }
    dict set leakage $kind [expr {[dict get $leakage $kind] + $leak}]
    incr rows
  }
}
if {$rows != [llength $spares]} {
  error "read the power of $rows spare cells of [llength $spares]"
}

set report [open $::env(REPORT_FILE) w]
puts $report "design: $::env(DEF_FILE)"
puts $report "libraries: [join [lmap lib $::env(LIB_FILES) {file tail $lib}] {, }]"
puts $report [format "%-8s %6s %14s" kind cells "leakage (nW)"]
set total 0.0
set free $rows
foreach kind [lsort [dict keys $count]] {
  if {$kind eq "in use"} {
    set free [expr {$rows - [dict get $count $kind]}]
    continue
  }
  puts $report [format "%-8s %6d %14.2f" $kind [dict get $count $kind] [expr {[dict get $leakage $kind] * 1e9}]]
  set total [expr {$total + [dict get $leakage $kind]}]
}
puts $report [format "%-8s %6d %14.2f" total $free [expr {$total * 1e9}]]
if {[dict exists $count "in use"]} {
  set in_use_leakage [expr {[dict get $leakage "in use"] * 1e9}]
  puts $report [format "%-8s %6d %14.2f" "in use" [dict get $count "in use"] $in_use_leakage]
}
close $report
puts "spare leakage: $free cells, [format %.3f [expr {$total * 1e6}]] uW"
