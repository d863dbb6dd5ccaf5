# Woolly-SRS sign-off limits, from the block specification
kind = "block"
kit = "ihp-sg13g2"

# twice the 82,000 synthesized cells planned (buffers and ties aside), as a ceiling
cells = 164000

[limits]
# 2% per rail at 1.25 times peak power is 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks. Scan shift runs every clock at 20 MHz.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["axil_aclk"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

# Pixel input, west edge
[[timing.port]]
name = ["s_axis_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Pixel output, east edge
[[timing.port]]
name = ["m_axis_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# AXI4-Lite and its interrupt, south edge
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 6.9]
output_ns = [0.0, 6.9]

# Test pins, south edge: half the 50 ns test period
[[timing.port]]
name = ["jtag_*", "scan_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

# Every port, clocks and resets too
[[timing.port]]
name = ["*"]
modes = ["func", "mbist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Eight-frame tile, four iterations on every frame
[[goal]]
figure = "bench_tile_cycles"
max = 6000

# Outline fixed at RTL freeze: 2,996.64 x 2,007.18 um, a 3:2 die at 66% starting utilization
[[goal]]
figure = "die_area_um2"
max = 6015000
