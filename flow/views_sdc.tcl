# Constraints of one mode, resolved against the routed block
# The port budgets of the SDCs count from the register nearest the mean clock arrival. All corners are
# loaded with their parasitics, so the register chosen is the one nearest the mean at every corner.

set top $::env(VIEWS_TOP)
set mode $::env(VIEWS_MODE)
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
set written $::env(VIEWS_DIR)/run/$top.$mode.written.sdc
write_sdc -digits 6 $written

# The timer writes the driving cell with the library of the first corner. Without the library name the
# file reads at any corner.
set source [open $written]
set text [read $source]
close $source
set dropped [regsub -all -- {-library \S+ (-lib_cell)} $text {\1} text]
puts "library names taken off driving cells: $dropped"
foreach pattern {{(?n)^\s*source\s} {(?n)^\s*read_sdc\s} {/opt/}} {
  if {[regexp -- $pattern $text line]} {
    error "$written still holds '$line'"
  }
}
set resolved [open $::env(VIEWS_DIR)/$top.$mode.sdc w]
puts $resolved "# Constraints of the $mode mode of $top, resolved against the routed netlist"
puts -nonewline $resolved $text
close $resolved
