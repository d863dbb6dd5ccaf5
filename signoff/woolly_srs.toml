include = ["signoff/woolly_srs.limits.toml", "signoff/woolly_srs.common.toml"]

# With the kit's extra DRC rules the first full run's DRC took 2 hours 6 minutes on this 6 mm2 die. They are
# left out, as a release run leaves them out for a block of over 10,000 cells.
[decks]
extra_rules = false

# Release 1.4 changes metal alone on release 1.3's base, rebuilt in the same run and compared with 1.3's
# release build (make base). The change's 24 new registers are spare flip-flops, so they join the clock tree.
# The check counts a buffer into the tree only once it leads to a sink: the four spare clock buffers that the
# flip-flops hang on drove nothing in the base, nor did the four tree buffers whose nets led only to them, so
# those eight come in too. None of them is added, moved or resized (placement and base_layers hold that).
[frozen]
start = "$base/7_eco.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1"]
except = [
  "spare_c05_flop_0", "spare_c05_flop_1", "spare_c05_flop_2", "spare_c05_flop_3",
  "spare_c05_flop_5", "spare_c05_flop_6", "spare_c05_flop_7", "spare_c06_flop_2",
  "spare_c06_flop_4", "spare_c06_flop_6", "spare_c17_flop_0", "spare_c17_flop_1",
  "spare_c17_flop_2", "spare_c17_flop_3", "spare_c17_flop_4", "spare_c17_flop_5",
  "spare_c17_flop_7", "spare_c18_flop_0", "spare_c18_flop_1", "spare_c18_flop_2",
  "spare_c18_flop_4", "spare_c18_flop_5", "spare_c18_flop_6", "spare_c18_flop_7",
  "spare_c05_clock_0", "spare_c17_clock_0", "spare_c18_clock_0", "spare_c06_axclock_0",
  "clkbuf_10_19__f_clk", "clkbuf_leaf_113_clk", "clkbuf_leaf_305_clk", "clkbuf_leaf_314_clk",
]
reason = "the change's new registers are spare flip-flops clocked from their cluster's spare clock buffer, which with the tree buffers that led only to it reaches a sink for the first time; no cell is added, removed, moved or resized"
