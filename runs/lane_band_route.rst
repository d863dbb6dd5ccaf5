Lane band after the clock tree
==============================

The trial global route of place_24 overflows by 75, but after the clock tree the routing stage overflowed
by 27,141 on the same placement, and clk had 1.21 ns of skew. The lane-band fences were still in the
database when the tree was built. With the fences dropped before the tree, the route after the
tree overflows by 2,941 and clk has 0.30 ns of skew.

Cause
-----

The fences of ``flow/lane_band.tcl`` are exclusive regions, and they stay in the placed database. The
tree builder and the repair after it put new cells through the same legalizer, which keeps every cell
that is not a member out of a fence. Repair buffers on lane nets join the groups, but the tree's
buffers never do. In diag_01 (place_24 as committed) none of the 3,734 leaf buffers of clk stands in a
band, although placement filled the bands to only 61% of their area. The leaf buffers of
the lane registers were pushed into the clear strip east of the bands and south of ``lane_band_2`` (y 780
to 870 um), so 149 of the 350 leaf nets with a sink in a band are over 200 um long and the longest is
967 um:

::

   lane_band_0: group 701, cells inside 699, clock buffers inside 0
   leaf nets with a sink in a band 350, of these over 200 um 149, max 967 um
     967 um clkbuf_leaf_496_clk at (1541.76, 782.46) band sink True

A picture of the leaf nets over the bands shows a fan of clock wires from the southern cluster up through
all three bands to the top of ``lane_band_0``. These wires and the buffers that repair added to them fill
the bands and the corner south of the bank block. Of the 11,049 congested global-route cells, 2,927 lie
in the bands, 2,398 south of the bank block and 3,580 west of the bands. The tightest spot is
at (1462, 769) um, just south of the block, at 151% of what detailed routing can fill. The router also dropped the
trunk rule on 247 clock nets. The long leaf wires are the skew too. The lane registers get their clock
late, and the setup repair after the tree started from a WNS of -10.5 ns.

The overflow of 43,509 and the skew of 1.51 ns quoted for route_03 came from an earlier floorplan,
with the bands 10 um further east, and show the same picture.

What we tried
-------------

All three runs use copies of ``flow/cts.tcl`` and ``flow/route_global.tcl`` on the placement of place_24,
with eight threads, and stop after the timing on the global routes, before the repair on the routes.

diag_02 removes the three ``lane_band_*`` groups and regions right after the placement is loaded and
before ``clock_tree_synthesis``. The lane registers are placed by then, so the fences have no more work
to do. The tree now puts 421 clock buffers in the bands, no leaf net with a sink in a band is longer than
43 um, and the setup repair starts from -0.05 ns. The overflow is 2,941, mostly on Metal3, with 498
congested cells (``scripts/congestion_map.py``) in the row class 2 channel under ``g_bank[9]``, 656 west
of the bands and 203 in them. The tightest spot moves to the tile column at (706, 1096) um, at 107%, and
no trunk rule is dropped.

diag_03 takes the tree of diag_02 and routes it with the adjustments of the placement's trial route
(0.3 on Metal2, 0.25 on Metal3, 0.15 above) instead of 0.65 and 0.5. The overflow drops to 251, so most
of what is left in diag_02 is the margin the routing stage keeps on Metal2 and Metal3, not the layout.

Results
-------

Overflow is the total of the first global route after the tree, with the routing stage's adjustments
unless noted. WNS and TNS are at the slow corner on global-route parasitics, before repair. Latency and
skew of clk are at the slow corner.

==========  =====================================  ========  ========  ========  ========  ========  ========
run         change                                 overflow  WNS       TNS       latency   skew      skew
                                                             groute    groute    tree      tree      groute
==========  =====================================  ========  ========  ========  ========  ========  ========
route_03    earlier floorplan, fences kept         43,509    -6.454    -627.06   3.402     1.509     4.637
diag_01     place_24, fences kept                  27,141    -8.109    -959.46   2.984     1.206     3.126
diag_02     fences removed before the tree         2,941     -0.173    -7.93     2.107     0.296     0.493
diag_03     as diag_02, adjustments 0.3 and 0.25   251       -0.127    -7.60     2.107     0.296     0.525
==========  =====================================  ========  ========  ========  ========  ========  ========

Times are in ns. After repair the tree of diag_02 has a WNS of -0.053 ns (TNS -0.93) and a hold slack of
0.100 ns at the fast corner, against -2.337 ns (TNS -261.55) in diag_01. It added about 17,400 um2 less
cell area (4,072,080 against 4,089,500 um2). Its tree took 208 s and 2.7 GB. The worst path on the routes
of diag_02 is a read of ``g_bank[5]`` into its capture registers (-0.173 ns). Its macro clock arrives
0.26 ns after the mean of its capture registers at the slow corner, which the limit on the macro clock
does not catch because it bounds only an early macro clock.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          488953        203364           41.59%             0 /  8 / 761
   Metal3          602006        274994           45.68%             4 /  0 / 1616
   Metal4         1166469        385500           33.05%             0 /  2 / 130
   Metal5         1634994        461668           28.24%             2 /  0 / 434

The change of diag_02 is the fix for the tree stage. The lighter adjustments of diag_03 only change the
margin left for detailed routing, and route_02 left thousands of shorts over the banks even with the
heavier ones, so they wait for a detailed route.

Not checked
-----------

The repair on the global routes, the antenna repair and detailed routing were not run. Without the
fences, the repair and legalizing after the tree moved 364 lane cells, 7 of them by over 10 um (at most
137 um), and 28 now stand outside their bands. Hold was not repaired on the routes (worst -0.21 ns in
diag_02), and the shift and mbist modes were not looked at. Clock
figures are placement and global-route estimates.
