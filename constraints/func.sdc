# Functional mode

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name axil_aclk -period 12.5 [get_ports axil_aclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# Scan is off in function: the chains' muxes, the scan port gates and the clock gates' test enable stay closed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The MBIST select is left free. It rises and falls in functional operation, so every path from it is timed
# here at the core clock, the macros' BIST ports included.

source [file join [file dirname [info script]] common.sdc]
