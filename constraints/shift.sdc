# Scan shift mode, every clock at the tester's 20 MHz

create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name axil_aclk -period 50.0 [get_ports axil_aclk]
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

# The scan port gates and the reset synchronizer bypass are open in shift, and scan_en is left free so that capture and shift are both timed
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] common.sdc]
