# Spare clock buffers onto the trees
# The spare flops were sinks while the trees were built (Spare flops as sinks in cts.tcl), so a leaf of
# their clock ends beside each cluster. Here they go back to their tie nets, and the cluster's clock buffer
# takes the place of the first one on that leaf. A metal-only change clocks up to eight spare flops from
# the buffer's output, or puts a flop straight on a slot that the others left.

set block [ord::get_db_block]
set hooked 0
foreach {flop tie} $spare_flop_ties {
  set inst [$block findInst $flop]
  regexp {^spare_(c\d+)_flop_(\d+)$} $flop -> cluster index
  set kind [expr {$index < 4 ? "clock" : "axclock"}]
  set buffer [$block findInst spare_${cluster}_${kind}_0]
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
    error "spare clock: $flop is not on a clock net after the tree"
  }

  # The first flop of a domain hands its leaf to the buffer.
  unset_dont_touch [get_nets $tie]
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [$block findNet $tie]
  if {$index % 4 == 0} {
    set input [$buffer findITerm A]
    set buffer_tie [[$input getNet] getName]
    unset_dont_touch [sta::find_instance [$buffer getName]]
    unset_dont_touch [get_nets $buffer_tie]
    $input disconnect
    $input connect $leaf
    set_dont_touch [get_nets $buffer_tie]
    set_dont_touch [sta::find_instance [$buffer getName]]
    set driver [[$leaf getFirstOutput] getInst]
    puts [format "spare clock: %s on %s of %s, %d loads" [$buffer getName] [$leaf getName] \
      [[$driver getMaster] getName] [expr {[llength [$leaf getITerms]] - 1}]]
    incr hooked
  }
  set_dont_touch [get_nets $tie]
}
puts "spare clock buffers on the trees: $hooked"
