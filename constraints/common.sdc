# Clocks, ports and crossings shared by every mode

set clk_period [get_property [get_clocks clk] period]
set axil_period [get_property [get_clocks axil_aclk] period]
set tck_period [get_property [get_clocks jtag_tck] period]

# Clock margins
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load at every pin
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# Pixel input
set pixel_in [at_mean_arrival clk]
set pixel_in_ports [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$pixel_in -max 2.5 $pixel_in_ports
set_input_delay {*}$pixel_in -min 0.0 $pixel_in_ports
set_output_delay {*}$pixel_in -max 2.5 [get_ports s_axis_tready]
set_output_delay {*}$pixel_in -min 0.0 [get_ports s_axis_tready]

# Pixel output
set pixel_out [at_mean_arrival clk]
set pixel_out_ports [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$pixel_out -max 2.8 [get_ports m_axis_tready]
set_input_delay {*}$pixel_out -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$pixel_out -max 2.8 $pixel_out_ports
set_output_delay {*}$pixel_out -min 0.0 $pixel_out_ports

# AXI4-Lite and interrupt
set register_bus [at_mean_arrival axil_aclk]
set register_in [get_ports s_axil_* -filter "direction == input"]
set register_out [concat [get_ports s_axil_* -filter "direction == output"] [get_ports irq]]
set_input_delay {*}$register_bus -max 6.9 $register_in
set_input_delay {*}$register_bus -min 0.0 $register_in
set_output_delay {*}$register_bus -max 6.9 $register_out
set_output_delay {*}$register_bus -min 0.0 $register_out

# JTAG
set tap [at_mean_arrival jtag_tck]
set_input_delay {*}$tap -max 25.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$tap -min 0.0 [get_ports {jtag_tms jtag_tdi}]
# TDO leaves a rising-edge flop and the chip retimes it on the falling edge, so its budget counts from the
# rising edge like every other test pin.
set_output_delay {*}$tap -max 25.0 [get_ports jtag_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports jtag_tdo]

# Scan pins
set scan [at_mean_arrival clk]
set scan_in_ports [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$scan -max 25.0 $scan_in_ports
set_input_delay {*}$scan -min 0.0 $scan_in_ports
set_output_delay {*}$scan -max 25.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# Resets
# rst_n and axil_aresetn are sampled by a two-flop synchronizer of their own clock, and jtag_trst_n clears its
# synchronizer at once. Each pin is asynchronous to its clock, so its paths get one period of that clock and
# no hold check. Behind the synchronizers every reset is timed as recovery and removal.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $axil_period -ignore_clock_latency -from [get_ports axil_aresetn]
set_false_path -hold -from [get_ports axil_aresetn]
set_max_delay $tck_period -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# TAP crossings
# jtag_tck is asynchronous to clk and every signal between them passes a two-flop synchronizer. The wire to
# each first stage is kept within one clk period, and hold is not checked across.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
