First full sign-off runs
========================

``signoff_pass1`` ran the whole sign-off on route_07 after its ECO, the first design to route with no
router violation. ``signoff_pass2`` ran it on route_10 after the fixes below. This record gives what each
found and what changed in the flow. The verdict lines of the last run are in ``runs/signoff_excerpt.txt``, and ``runs/signoff.csv`` holds its
main figures as written by ``signoff run --record``.

What the first run found
------------------------

Lock, design, bench, coverage, mutants, size, placement, grid, antenna, equiv, rtl, crossings, macros,
gatesim (on the synthesized and the routed netlist), corners, clocks, constrained, exceptions, sdc, power,
routing and lvs passed. These failed:

::

   FAIL  structure    fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
   FAIL  parasitics   1 of 127657 loaded nets have no or partial parasitics (unrouted or open?): _083572_
   FAIL  electrical   slew u_current_a.u_sram_0.u_macro/A_BIST_MEN 0.7472 ns (at most 0.5952)
                      port_buffers: 246 ports meet logic with no buffer or pad between
   FAIL  slack        setup/mbist/slow: -3.1668 ns, u_mbist.bist_background to g_bank[2] B_BIST_DIN[16]
                      hold/shift/slow: -0.20097 ns, u_mbist.bist_men[18] to g_bank[6] B_BIST_MEN
                      output_hold/shift/slow: -0.59496 ns, u_registers.threshold[6] to scan_out[15]
   FAIL  ir           drop/VDD: 6.2206 % (at most 1.6), 74.6 mV at rebuffer24801 (708.11, 1390.71)
                      drop/VSS: 5.3623 % (at most 1.6), 64.3 mV at _104129_ (683.52, 1425.35)
   FAIL  drc          rule/Slt.c.TM1: 10 of 'Max. TopMetal1 width without requiring a slit = 30.00'

Causes and fixes
----------------

**Test modes.** The flow timed and repaired the functional mode alone. Its SDC holds the MBIST select low
and ``scan_mode`` at 0, so the BIST ports of the macros, the chains' ends and the scan nets are constant
there and no repair reached them. The MBIST broadcast from ``u_mbist`` to the 24 macros was left as a chain
of ``buf_1`` and ``inv_1`` cells with 1 ns stages. After the tree, each mode is now repaired in a session of
its own (``flow/repair_mode.tcl``): mbist, shift, func, then hold alone in mbist and shift, and the ECO stage
runs a round in each mode. One session for all modes failed: after the SDC was read again, the functional
repair took the design as met while it missed by 1.37 ns (diag_07), and in a fresh session the same
repair closed it. Later setup repairs take no buffer out and change only failing paths, because a global
repair in func shrank the hold buffers of the BIST enables (-0.07 ns, diag_08).

**Supply grid.** The drop map of the first run showed a general field of 5 to 14 mV and single rows at 65
to 75 mV along their whole length:

::

   y = 1391 um:   x   674  74.6 mV    x  1014  72.4 mV    x  1295  66.7 mV    x  1452  64.3 mV

These were the rails under a Metal5 strap. A strap lies along its rail, the grid generator joins the two
by one via array at the end of the overlap, and leaves the rail no stacks of its own at the TopMetal1
crossings, so the rail is fed from one end. The second run showed the same for the first rail beyond each
macro halo (30.6 mV on the row above banks 0 and 2), whose stacks fall on the macro grid's edge. The grid
stage now copies the neighbouring rail's stack columns onto such rails. The supply EM script on the first
run found the same rails carrying 0.8 mA on Metal1 (204% over) and the nearest macro strap 4.3 mA on 3 um
(19% over), so the macro straps went to 4 um.

**Slits.** The 60 um TopMetal1 spines are now two 28 um halves with a 4 um slit.

**Ports.** Every port except the clocks gets a buffer, held against the repair, since the second run
found six scan_out buffers taken out again.

**Interface ports.** The constant AXI responses and the unread address and pixel bits are listed under
``[[allow]]`` with their reasons. The second run passed ``structure``.

**Parasitics.** The net ``_083572_`` of route_07 was extracted in two pieces although the router's own
wiring check found no open. It did not recur in the second run, which passed ``parasitics``; its cause was
not found.

Results
-------

=====================  =====================  =====================
check                  signoff_pass1          signoff_pass2
=====================  =====================  =====================
design                 route_07 + ECO         route_10 + ECO
setup, worst mode      -3.167 ns (mbist)      -0.011 ns (mbist)
hold, worst mode       -0.595 ns (shift)      -0.133 ns (shift, mbist)
IR drop VDD / VSS      6.22% / 5.36%          2.55% / 1.19%
power                  222.8 mW               225 mW
port buffers missing   246                    6
DRC                    Slt.c.TM1 (10)         not finished
=====================  =====================  =====================

The first run's DRC with the kit's extra rules took 7,565 s; later runs leave the extra rules out, as a
release run does for a block of this size.

Mode repairs after the second run
---------------------------------

route_11 to route_16 varied how the modes are repaired. Figures are the flow's own, on extracted wires
after the ECO stage (final stage where the ECO did not run); clk skew covers all sinks at the slow corner.

========  ================================================  ========  ========  ========  =========
run       change                                            func WNS  mbist     clk skew  area um2
========  ================================================  ========  ========  ========  =========
route_10  mbist, shift, func sessions, few cells each       0.000     0.000     0.377     4,071,209
route_11  mbist sized all at once, hold again at the end    0.000     n/a       0.612
route_12  test hold margin 0.4 ns                           -0.013    -0.609    0.794     4,374,157
route_13  setup repair keeps the tree, capture roots tuned  0.000     -0.300    0.636     4,374,760
route_14  ECO rounds in all three modes                     -0.219    -0.221    0.693
route_15  route_10's order, test hold margin 0.25 ns        0.000     -1.118    0.424     4,245,977
route_16  mbist sized all at once, shift at 0.1 ns          0.000     0.000     0.423     4,244,905
========  ================================================  ========  ========  ========  =========

Repairing the clock tree or tuning the capture roots on placement timing raised the skew after routing,
padding every scan path in shift cost up to 300,000 um2, and ECO rounds in the test modes rerouted over
2,000 nets and cost the functional mode 0.22 ns. route_16 is the flow as committed, apart from 14 rail
stacks beside the macro straps at the spine, which its one router violation (Metal5 spacing at
(1471, 1285) um) led to remove whole. ``signoff_pass3`` is the full run on route_16: it fails ``slack``
(mbist setup -0.482 ns on 2 endpoints), ``electrical`` (six scan_out ports without a buffer) and ``drc``
(the same Metal5 spacing, M5.b and M5.e), and passes the other 26 checks, IR at 1.02% (VDD) and 1.11% (VSS).

Not checked
-----------

The second run was stopped in its DRC, since route_10 had 85 router cut shorts from a first version of the
rail stack copies, which were then corrected.
