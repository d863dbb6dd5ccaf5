# Worst slack between clk and axil_aclk in one mode and corner, and the pin skew it leaves
#   CORNER=slow_1p08V_125C MODE=func SIGNOFF_RUN=build/signoff/woolly_srs openroad -threads 4 -exit scripts/crossing_slack.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set run $::env(SIGNOFF_RUN)
set root [file normalize [file join [file dirname [info script]] ..]]

# Libraries and layout of the sign-off run
# The tile macro's Liberty is the sign-off run's own copy, the bank macro's the kit's. The macros' fast
# corner is characterized at -55 C.
set macro_corner [string map {m40C m55C} $corner]
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $platform_lib/sg13g2_stdcell_${corner}.lib
read_liberty [lindex [glob $run/liberty/*/*/*/*/*/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_${macro_corner}.lib] 0]
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_${macro_corner}.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/${corner}.spef

# Port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $root/constraints/${mode}.sdc

proc worst {from to delay} {
  global mode corner
  set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts "CROSSING SLACK FAIL: no $delay path from $from to $to"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [sta::time_sta_ui [$path slack]]
  set kind [expr {$delay eq "max" ? "setup" : "hold"}]
  puts [format "%s %s %s -> %s %s slack %.3f ns at %s" $mode $corner $from $to $kind $slack \
    [get_full_name [$path pin]]]
  return $slack
}

set clk_axil_setup [worst clk axil_aclk max]
set clk_axil_hold [worst clk axil_aclk min]
set axil_clk_setup [worst axil_aclk clk max]
set axil_clk_hold [worst axil_aclk clk min]

# A late axil_aclk at its pin adds to the setup slack of clk -> axil_aclk and takes from its hold slack, and
# the other way round for axil_aclk -> clk.
set lag [expr {min($clk_axil_hold, $axil_clk_setup)}]
set lead [expr {min($clk_axil_setup, $axil_clk_hold)}]
foreach clock {clk axil_aclk jtag_tck} {
  puts [format "%s %s %s mean arrival at registers %.3f ns" $mode $corner $clock [mean_clock_arrival $clock]]
}
puts [format "%s %s axil_aclk may lag clk at the pins by %.3f ns and lead it by %.3f ns" $mode $corner $lag $lead]
if {$lag < 0 || $lead < 0} {
  puts "CROSSING SLACK FAIL: a crossing misses with aligned pins"
  exit 1
}
