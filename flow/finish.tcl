# Fill, supply connections, final database, DEF and netlist, and final timing

source [file join [file dirname [info script]] route_settings.tcl]
load_route_stage $route_results/5_2_route.odb

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Final files
# They are written before extraction, which drops the router's patches.
write_db $route_results/6_final.odb
write_def $route_results/6_final.def
write_verilog -remove_cells $fill_cells $route_results/6_final.v

# Router rules on the final wires
detailed_route -check_only -output_drc $route_reports/6_final_drc.rpt -verbose 1

# Timing on extracted wires
read_routed_parasitics $route_results/6_final.spef
report_corners 6_final 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $route_reports/6_final_electrical.txt
report_design_area
# The clock report of the checks judges the limits; a miss here is printed and the flow goes on.
set missed [report_clock_tree 6_final]
puts "clock tree limits missed: $missed"
