Detailed route of the crowded bank block
========================================

Run route_02 was taken on to detailed routing although its global route still overflowed by 25,859
tracks, to learn how far the router gets and where it stops. Signals are routed on Metal2 to Metal5 with
eight threads, and each pass of the router is cut off after a set time so that the run ends with its
reports.

Cause
-----

The router behaves as the global route foretold. The first pass left 59,981 violations, mostly Metal5
shorts (37,194) over the bank macros, where Metal5 is the only free layer. Over the next six rounds the
count settled near 25,000 and was stopped at 30 minutes with 23,677 left, most of them over
``g_bank[8]`` and the other banks of row classes 1 and 2:

::

   Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing      223      0   1643      0    729      0   3953
   Short             1559      0   2322      0   1655      0  15058

Antenna repair then found 295 nets over the ratio and added 35 diodes and 587 jumpers. The second route
over the touched nets ended at 26,585 violations after 15 minutes, with 8 antenna nets left. Extraction
refused the routed layout for its 1,705 shorts, so the final timing below uses global-route parasitics.
The worst paths are the core reset into the capture registers of ``g_bank[11]`` (-3.03 ns) and a bank
read into the write data of ``g_bank[4]`` (-2.42 ns), both across the crowded channels.

Results
-------

==================================  ==========
figure                              route_02
==================================  ==========
violations, first pass              59,981
violations after 30 min             23,677
antenna nets before repair          295
violations after antenna route      26,585
setup WNS / TNS slow (ns)           -3.03 / -564.89
hold WNS slow / fast (ns)           -0.017 / 0.017
clk latency / skew slow (ns)        3.083 / 1.205
route time, peak memory             2,721 s, 3.1 GB
GDS merge time, peak memory         353 s, 0.9 GB
==================================  ==========

Fix
---

None in the routing stages. The bank channels need room for their wires before the router can close,
which is a change of the floorplan. A trial (route_03) on the next floorplan, with 110 um bank channels,
a 100 um gap between the bank columns and the bank lanes in a band west of the block, cleared the channels
(at most 724 congested cells under ``g_bank[9]``) but overflowed by 43,509 tracks in the lane band, and
its clock leaf buffers were legalized up to 1.1 mm from their registers (clk skew 1.51 ns after the tree).

ECO
---

One scripted ECO round (``flow/eco.tcl``) on the routed route_02 repaired slew, setup and hold on
global-route parasitics (287 buffers, 666 hold buffers), held the unchanged cells in place, and routed the
2,111 touched nets again. In the crowded channels this made things worse: 30,915 router violations after
15 minutes, 28 antenna nets, and a WNS of -6.77 ns on the core reset into ``g_bank[11]`` (from -2.80 ns
before the round). Its GDS was not written. The ECO stage is only worth running once the route is clean.
