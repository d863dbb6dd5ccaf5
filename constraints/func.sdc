# Functional mode

create_clock -name clk -period 6.25 [get_ports clk]
create_clock -name axil_aclk -period 12.5 [get_ports axil_aclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# Scan is off in function: the chains' muxes, the scan port gates and the clock gates' test enable stay closed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The macros' BIST ports are timed in the mbist mode, so the MBIST select flop is held low here
set mbist_select [get_pins -regexp {u_mbist\.mbist_select.*/Q}]
set_case_analysis 0 $mbist_select

source [file join [file dirname [info script]] common.sdc]
