Clock tree and global route
===========================

Runs route_01 and route_02 take the placed design through the clock trees of clk, axil_aclk and
jtag_tck, repair at the slow and fast corners, and global routing on Metal2 to Metal5. Timing is the func
constraints, read again once the tree is built, with placement or global-route parasitics. Clock figures
come from ``report_clock_tree`` in ``flow/route_settings.tcl``: the latest rising-edge arrival over every
register and macro clock pin, their spread, and for each SRAM the mean arrival at its capture registers
less the arrival at the macro (the lead, at most 0.1 ns).

Clock tree
----------

A fixed distance between tree buffers did not serve. At 160 um the tree of clk was 40 to 43 levels deep
with 5.5 to 6.8 ns of latency, at 200 um 30 to 33 levels and 5 ns, because the builder keeps the distance
with chains of buffers across the 3 mm die. Left to the builder the tree is 10 to 12 levels deep, so the
flow now gives only the cluster size (8), cluster diameter (50 um), sink slew (0.3 ns) and skew (0.3 ns).

The tree then hung each SRAM clock pin on a leaf buffer outside the closed bank channels, up to 900 um
away, with 0.7 to 1.1 ns of slew at the pins of banks 2, 3 and 7, and the macros spread over 0.8 ns:

::

   2.7769 g_bank[3].u_bank.u_sram.u_macro/A_CLK   slew 1.081
   1.9452 g_bank[10].u_bank.u_sram.u_macro/B_CLK  slew 0.293

Each macro now gets its own buffer beside its pins, fed from the net one level above the leaf buffer of
its capture registers. On the placement of WNS 0.16 ns the leads are -0.110 to 0.061 ns and clk has
0.225 ns of skew at the slow corner.

Global route
------------

With the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, the route overflows in the two
lower bank channels (row classes 1 and 2), over the east bank column and in the 20 um gap between the
columns. Over a bank only Metal5 is free, so every vertical wire there is overflow. Congested cells a
channel (``scripts/congestion_map.py`` on ``5_1_congestion_repaired.rpt``): 1,356 under ``g_bank[9]``,
1,305 under ``g_bank[5]``, 481 under ``g_bank[11]``, 174 under ``g_bank[7]``, at most 31 in any tile
channel. After repair 7% of the die asks for more tracks than detailed routing can fill, up to 296% near
(2167, 1071) um. The detours cost setup and skew:

::

   2.47    5.59 ^ g_bank[6].u_bank.u_sram.g_capture[6].u_capture/Q (sg13g2_dfrbpq_1)
   4.24    9.84 v _131139_/Y (sg13g2_nand4_1)

The router also dropped the trunk rule on ten clk trunk nets to ease congestion. Clock wires into the bank
block detour too, so about 2,200 sinks there arrive 0.8 to 2.0 ns after the rest at the slow corner.

Results
-------

The placement of route_01 had a WNS of -0.23 ns, that of route_02 0.16 ns (place_07).

===================  ========  =========  ========  ========  ========  ========  ========  ==========
run and stage        WNS       TNS        hold      hold      clk       clk       overflow  cell area
                     slow      slow       slow      fast      latency   skew                (um2)
===================  ========  =========  ========  ========  ========  ========  ========  ==========
route_01 tree        -0.889    -57.74     0.014     0.007     2.505     0.476               4,053,622
route_01 groute      -5.624    -686.47    -0.517    -0.508    3.503     1.167     75,079
route_02 tree        0.000     0.00       0.110     0.101     2.089     0.225               4,071,254
route_02 groute      -5.898    -666.42    -0.651    -0.704    3.771     1.762     21,428
route_02 repaired    -2.751    -504.97    0.079     -0.352                        25,859    4,111,247
===================  ========  =========  ========  ========  ========  ========  ========  ==========

Times are in ns, latency and skew at the slow corner. The tree stage of route_02 took 136 s and 2.5 GB,
its global route with repair 296 s and 2.2 GB.

With the stock adjustments of the trial route (0.3, 0.25, 0.15) the same tree overflows by 11,716, and
with none at all by 22,552 with 20% of the die over what detailed routing can fill, so the adjustments
are not the cause. With those lighter adjustments and setup repair alone, the route after repair still
overflowed by 22,544 (WNS -2.33 ns). The bank block needs more room for wires, for example wider channels in row classes
1 and 2 and a wider gap between the bank columns, before detailed routing can close.

Not checked
-----------

Clock figures are from placement and global-route estimates, not extracted wires. The skew bound of
``clock_tree_synthesis`` (0.3 ns) was reported as met by the builder at 0.27 ns but is not its own check.
