First clean route
=================

The runs route_04 to route_08 take the bank-block floorplan of place_24 through the clock tree, global and
detailed routing, fill and the ECO stage. The router went from 26,585 violations after 45 minutes to none
after about a minute, and the routed design now meets setup and hold in the functional mode at both
corners on extracted parasitics. Five changes did it, each found in the reports of the run before.

Cause and fix
-------------

**Tracks.** The kit's track script puts the vertical layers (Metal2, Metal4) at 0.42 um and the horizontal
ones at 0.48 um, the other way round from the pitches in the technology LEF, so the vertical tracks miss
the 0.48 um sites and their pins. The floorplan now makes its own tracks at 0.48 um in x and 0.42 um in y
on Metal1 to Metal5. The trial global route fell from an overflow of 75 to 14 (place_25) and the
post-tree global route from 2,941 to 567 (route_04). The first detailed route then took 10 s a pass.

**Reset tree.** The core reset drives 16,030 reset pins. The repair after placement made its net a chain
of about 50 slow buffers, 5.3 ns of the 6.25 ns recovery budget, and it was the worst path of the design.
A tree of fanout 8 built before the repair was chained again by the repair (place_26), so the tree's nets
are now held with ``set_dont_touch`` (``flow/reset_tree.tcl``). The reset paths went to +1.22 ns at global
route (diag_05) and +1.19 ns at sign-off.

**TopVia1 clash.** route_05 left 88 violations after routing, all cut short and cut spacing on TopVia1 at
x = 1,454 to 1,457 um:

::

   Violations left: 68 Cut Spacing on TopVia1, 20 Cut Short on TopVia1.
     16 at ( 1454.21 846.23 ) - ( 1457.29 846.93 ): pins or wires hemmed in by obstructions or supply wires

The spine at W/2 overlaps the west bank column by 16 um. The macro grid gives each bank strap a via array
the whole width of the spine, and the rails of the halo rows have their own stacks up to the same spine,
so the two arrays overlapped. Taking the macro grid off the halo (route_06) changed nothing, since the
strap is stretched to the spine's full width anyway. The grid stage now drops the TopVia1 of the 12 rail
stacks within 1 um of a strap array, and route_07 had no violation.

**Capture clocks.** route_06 and route_07 missed setup only on the SRAM read paths, by 0.09 and 0.18 ns.
The tree had spread each macro's 32 or 48 capture registers over 12 to 16 leaf buffers on different
branches, 0.2 ns apart, and each macro clock trailed the mean of its registers by up to 0.18 ns. The tree
stage now gives each macro its own small tree: a root two levels above the old leaves, leaves of eight
capture registers and the macro buffer, sized for a lead of 0 to 0.1 ns. With the root one level above
(as a first try) the registers came 0.2 ns late and clk skew rose to 0.55 ns, so the root hangs one level
higher. The leads are now 0.028 to 0.041 ns and clk skew 0.31 ns after the tree (diag_06).

**Idle clock buffers.** The trunk check found 35 clock nets that drive nothing, left when the macro clock
pins moved to their own buffers. The tree stage now removes idle clock buffers (125 after the capture trees).

Results
-------

Setup and hold are the worst slacks over the slow and fast corners of the functional mode, on extracted
parasitics for final and eco. Overflow is the first global route after the tree.

==========  ==============================  ========  ========  ========  ========  ==========  ==========
run         change                          overflow  route     WNS       hold      clk skew    WNS after
                                                      DRC       final     final     final       ECO
==========  ==============================  ========  ========  ========  ========  ==========  ==========
route_02    first floorplan (before)        25,859    26,585    -3.03     -0.02     1.205       -6.77
route_04    tracks                          567
route_05    reset tree, free                599       88
route_06    reset tree held                 440       88        -0.091    0.025     0.398
route_07    TopVia1 clash removed           440       0         -0.183    0.022     0.375       -0.077
route_08    capture clock trees             512       0         -0.060    0.035     0.336       0.000
==========  ==============================  ========  ========  ========  ========  ==========  ==========

Times are in ns. route_08 took 92 s for the tree, 70 s for the global route and its repair, 65 s for
detailed routing and antennas, 27 s for fill and extraction and 40 s for the ECO, at eight threads.
Its ECO added 95 hold buffers, rerouted 67 nets and left no router violation and no antenna.

Not checked
-----------

These runs repair and time the functional mode only. The first full sign-off, on route_07 after its ECO
(signoff_pass1), found the test modes unrepaired: MBIST data paths 3.17 ns late, hold misses on the BIST
enables and on ``scan_out[15]``, slew at three macros' ``A_BIST_MEN`` and load on two scan nets, 246 ports
without a buffer, and one net whose extracted parasitics come in two pieces although the router's own
wiring check finds no open. The next run (route_09) adds the test modes' repair, port buffers, a strong
root for each reset tree and stronger reset tree buffers. Clock figures here are the flow's own.
