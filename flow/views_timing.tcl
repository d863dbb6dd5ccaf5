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
report_parasitic_annotation

puts "timing model of the $mode mode at $corner: library $::env(VIEWS_LIBRARY), cell $top"
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $top $::env(VIEWS_LIB)
