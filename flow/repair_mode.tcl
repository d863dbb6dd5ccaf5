# Repair in one mode after the tree, in a session of its own
# The functional SDC holds the MBIST select low and scan_mode at 0, so the BIST ports of the macros, the
# chains' ends and the scan nets are constant there and the functional repair never reaches them. The first
# full sign-off found the MBIST data paths 3.17 ns late, hold misses on the BIST enables and on scan_out,
# and slew and load misses on those nets (signoff_pass1). Repairing the modes one after another in one
# session went wrong: after the SDC was read again, the functional repair counted the design as met while
# it missed by 1.37 ns (diag_07), and in a fresh session the same repair closed it. So each mode gets its
# own session, mbist, shift and func last. No setup repair takes buffers out, since it would take another
# mode's ones out as idle, none changes the clock tree, and the functional one changes only the cells of
# failing paths. Runs that also changed the tree, or repaired hold again in mbist and shift at the end, came
# out with more clk skew and functional misses after routing (route_11 to route_14). With REPAIR_LAST set,
# the session writes the stage's reports.

source [file join [file dirname [info script]] route_settings.tcl]
set mode $::env(REPAIR_MODE)
set hold_only [expr {[info exists ::env(REPAIR_HOLD_ONLY)] && $::env(REPAIR_HOLD_ONLY)}]
set sdc_file $constraints_dir/$mode.sdc
load_route_stage $::env(REPAIR_IN)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

if {!$hold_only} {
  switch -- $mode {
    mbist {
      # All cells are sized at once here, since failing paths alone left the BIST broadcast 1.3 ns short
      # (route_15), but the clock tree is left as built.
      repair_design -case_ports
      repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal -skip_last_gasp
    }
    shift {
      repair_design -case_ports
    }
    func {
      repair_design
      repair_timing -setup -setup_margin $cts_setup_margin -skip_buffer_removal -few_cells
    }
    default {
      error "unknown mode $mode"
    }
  }
}
set hold_margin [expr {$mode eq "mbist" ? $test_hold_margin : $cts_hold_margin}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set stage [expr {$hold_only ? "4_${mode}_hold" : "4_${mode}"}]
if {[info exists ::env(REPAIR_LAST)] && $::env(REPAIR_LAST)} {
  set sdc_file $constraints_dir/func.sdc
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_corners 4_cts 1
  report_clock_tree 4_cts
  report_design_area
  write_db $::env(REPAIR_OUT)
  write_def [file rootname $::env(REPAIR_OUT)].def
} else {
  report_corners $stage
  write_db $::env(REPAIR_OUT)
}
