# One mode's resolved SDC read alone against the routed netlist
# The SDC is read from a folder of its own, so that it can source nothing beside it. The lines between
# the two markers are the timer's answer to the SDC alone.

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)

set facts_file [file normalize $::env(VIEWS_FACTS)]
set alone $::env(VIEWS_ALONE)
file delete -force $alone
file mkdir $alone
file copy $::env(VIEWS_MODE_SDC) $alone
cd $alone
puts "VIEWS SDC BEGIN"
read_sdc [file tail $::env(VIEWS_MODE_SDC)]
puts "VIEWS SDC END"

set facts [open $facts_file w]
foreach clock [all_clocks] {
  puts $facts "sdc_clock [get_name $clock] [format %.4f [expr {[$clock period] * 1e9}]]"
}
puts $facts "end"
close $facts
