# The block's sign-off settings, shared by signoff/woolly_srs.toml (the sign-off) and
# signoff/woolly_srs_extra_drc.toml (the DRC with the kit's extra rules on the release GDS).
design = "design.json"

# axil_aclk is clk divided by two outside the block, with rising edges aligned at the pins.
related_clocks = [["clk", "axil_aclk"]]

# About 106,000 synthesized cells and 24 macros, so every tool gets twice its usual time.
patience = 2

# The routed design's folder, which a run may point elsewhere with -D route=FOLDER
[vars]
route = "build/route"

[files]
synth = "build/synth/woolly_srs.v"
def = "$route/7_eco.def"
gds = "$route/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_aresetn", "jtag_trst_n"]
modes = ["func", "mbist"]
reason = "rst_n and axil_aresetn enter a two-flop synchronizer of their own clock at its first stage and are asserted and released on its edges; jtag_trst_n clears its two-flop synchronizer at once and is released through it"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_aresetn", "jtag_trst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin directly"

# TAP and MBIST
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_control*"]
reason = "MBIST select and start are levels from jtag_tck, synchronized into clk inside srs_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.mbist_done*", "u_mbist.mbist_fail*"]
reason = "MBIST done, fail and fail map are levels from clk, synchronized into jtag_tck bit by bit inside srs_tap. Done rises two clk cycles after fail and the map are final and falls two cycles before they clear, which is more than the one clk period by which the crossing lets the bits' arrivals differ, so a capture that shows done also shows the final fail and map"

# Inputs and outputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY, unmapped addresses included"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset within a word is ignored"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]",
         "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 15:12 of pixels 1 and 3 are ignored, and no header field lies in them (pixels 0 and 2 keep theirs for the header's frame index and tile tag)"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are added after the floorplan, and scan_mode gates both ends of every chain"

[power]
workload = "test=workload"
# The peak window: the sustained stacking of the workload, with estimation and splatting overlapped and the
# input stream full, from the first header of the second tile to the last output beat of the last tile. The
# times are the clk edges that take those beats in the workload run at 6.25 ns, as make peak-window prints
# them (header of tile 1 taken at cycle 5,368, last beat of tile 3 at cycle 20,793; each cycle ends on its
# falling edge at a multiple of 6.25 ns, and the rising edge that takes the beat is 3.125 ns later).
from_ns = 33553.125
to_ns = 129959.375

# Release 1.2: the peak power at most 85% of release 1.1's on the same window. Release 1.1 drew 255.62 mW
# there (sign-off power with this window on the 1.1 database, runs/power_recovery.rst), so the goal is
# 217.28 mW.
[[goal]]
figure = "power_mw"
max = 217.28
