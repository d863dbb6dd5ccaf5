Clock balance of clk and axil_aclk
==================================

axil_aclk is clk divided by two outside the block, with rising edges aligned at the pins, so the two
clocks are timed together. On the release build their trees were far apart at the registers that exchange
data, and the spread of clk left 0.033 ns to the skew limit of 0.6 ns after routing. We reran the tree
stage (``flow/cts.tcl`` and the three mode repairs) from the release build's placement in build hclk, and
did not route. Figures come from the clock report (``scripts/clock_report.tcl``) with derates removed, on
the release build's routed design with its SPEF, and on the tree stage's DEF with placement estimates.

Cause
-----

The tree of axil_aclk has three levels and reached its 172 registers at 0.51 ns, against 2.08 to 2.28 ns
at the 451 clk registers they exchange data with (slow corner, routed). Hold repair then padded the 72
paths from the register bus into the core, with 329 hold cells on the routed design.

The clk tree is 10 to 13 buffer levels deep. Each macro's capture tree hangs two levels above its old leaf
buffers, which in some branches left it up to two levels short, so those macros and their capture
registers came about 0.2 ns before the bulk. A few branches came 0.15 ns after it, behind weak trunk
buffers such as this buf_4 (release build, tree stage, placement estimate):

::

   3    0.12    0.20    0.28    7.90 ^ clkbuf_8_38_0_clk/X (sg13g2_buf_4)
   5    0.13    0.07    0.21    8.11 ^ clkbuf_9_182_0_clk/X (sg13g2_buf_16)
   2    0.04    0.09    0.20    8.31 ^ clkbuf_10_41__f_clk/X (sg13g2_buf_4)

Sinks of clk by 50 ps bins of arrival at the slow corner, read from the tree stage's DEF with the clock
report's placement estimate by a scratch script that is not in the repository:

========  ============  ========
from ns   release       hclk_5
========  ============  ========
1.90      7
1.95      156
2.00      240           19
2.05      5,056         5,147
2.10      7,952         8,181
2.15      2,162         2,362
2.20      607           810
2.25      177
2.30      154
2.35      8
========  ============  ========

Fix
---

After the capture trees and the macro buffer sizing, the tree stage measures every clk sink at the slow
corner and takes the median. A branch whose sinks all arrive more than 0.08 ns before it gets a buf_4
ahead of its top buffer. A branch whose sinks all arrive more than 0.08 ns after it gets its top buffer
upsized, or the buffer that drives it once the top one is a buf_16. This repeats for up to five rounds.
The macro buffers and capture leaves are left as sized, so every macro keeps its lead of 0.015 to 0.039 ns
over its capture registers. The run took 15 pad buffers and converged in five rounds.

axil_aclk then gets a chain of buf_4 between its port and its root, sized by the mean latency of the
crossing registers of both clocks. A stage adds 0.128 ns at the slow corner and 0.054 ns at the fast one,
while axil_aclk was 1.69 and 0.87 ns ahead of the clk registers (the tree stage's own estimate), so no
length matches both corners. The stage keeps the length with the smaller of the two mismatches, 14 stages
(axil_aclk 0.098 ns after clk at the slow corner, 0.115 ns before it at the fast one).

Both steps come before the trunk rule is assigned. With the rule in place, the estimate from the tree
stage's database put the latest branches of the release build 0.26 ns ahead of their routed arrivals, and
the bulk only 0.09 ns. The clock report's estimate from the DEF came within 0.1 ns of the routed arrivals
of every group (macros, capture registers, MBIST, sequencer, fetch, normalizer). A balance made before the
rule came out better in the clock report than one made after it (hclk_5 against hclk_4 below).

The clock report now also judges the crossings. It takes the launch and capture registers of every path
timed from one clock to the other, and judges the worst difference between launch and capture latency over
those pairs against 0.6 ns. It also counts the hold cells on the crossing paths. A cell counts when it
lies in the fanout of a launch register and in the fanin of a capture pin of the same direction, and is a
delay cell or named hold*. On the release build's routed design it fails:

::

   make clock-report LAYOUT_DEF=/var/cache/srs/release2/route/7_eco.def CHECKS_DIR=<own folder>

   worst pair: launch u_sequencer.last_coarse[11]$_DFFE_PN0P_/CLK at 2.283 ns,
               capture u_registers.s_axil_rdata[27]$_DFFE_PN0P_/CLK at 0.514 ns
   inter-clock skew 1.769 ns (spread over the set 1.774 ns)
   FAIL
   hold cells on crossing paths: 329 (279 of them delay cells, 6 also on scan paths; 0 clk to axil_aclk,
   329 axil_aclk to clk)
   CLOCK REPORT FAIL: clk/axil_aclk crossings

Results
-------

Clock report, slow corner unless marked. The release build's tree stage and hclk_5 are placement
estimates from ``4_cts.def``. The clock report reads no fast view by default, so the fast rows come from
the same report run with the fast Liberty files as ``CHECK_LIBS``.

====================================  ===============  ===============  ===============
figure (ns, or cells)                 release routed   release tree     hclk_5 tree
====================================  ===============  ===============  ===============
clk insertion delay                   2.450            2.382            2.245
clk earliest sink                     1.883            1.914            2.004
clk skew                              0.567            0.469            0.241
clk skew, fast                                         0.233            0.185
axil_aclk insertion delay             0.524            0.506            2.254
clk registers on crossings            2.085..2.283     2.083..2.301     2.066..2.235
axil_aclk registers on crossings      0.509..0.523     0.495..0.506     2.243..2.254
clk/axil_aclk skew                    1.769 FAIL       1.797 FAIL       0.186
clk/axil_aclk skew, fast                               0.894            0.152
hold cells on crossings               329              249              37
of them also on scan paths            6                6                29
====================================  ===============  ===============  ===============

The tree stage's own reports (``4_cts`` reports, placement estimate with derates):

====================================  =================  =================
figure                                release            hclk_5
====================================  =================  =================
clk latency, skew                     2.302, 0.485       2.161, 0.195
axil_aclk latency                     0.503              2.334
func setup, slow                      0.146              0.179
func hold, slow and fast              0.109, 0.100       0.136, 0.100
mbist hold, fast                      -0.011             0.010
hold buffers: tree, mbist, shift      726, 14,298, 186   608, 14,307, 228
cell area (um2)                       4,231,977          4,234,126
====================================  =================  =================

After the tree session alone, the functional setup slack at the slow corner was 0.183 ns (release 0.002).
Of the 37 crossing hold cells of hclk_5, 29 also drive a scan data input and may be there for the shift
mode's repair. The other 8 sit on the functional crossings alone, against 243 on the release build's tree
stage.

Other runs of the tree stage on the same placement:

=======  =========================================================================  ===========
run      change against hclk_5                                                      clk skew
=======  =========================================================================  ===========
hclk_2   macro buffers and capture leaves balanced too, late branches upsize their  0.248
         top buffer only. Three macros lagged their capture registers, by up to
         0.091 ns
hclk_3   balance after the trunk rule, late branches upsize their top buffer only   0.355
hclk_4   balance after the trunk rule                                               0.270
hclk_6   chain stages 300 um apart (tree session only): 9 stages, +0.108 ns slow,
         -0.107 ns fast, the same spread between corners
=======  =========================================================================  ===========

The committed script, run once more, wrote a DEF with the same checksum as hclk_5.

Not checked
-----------

Nothing was routed. On the release build, routing added 0.098 ns to the clk skew of the clock report's
tree-stage estimate (0.469 to 0.567 ns). The same growth would take hclk_5 to about 0.34 ns, but only a
routed run and extraction can confirm that. Sign-off was not run, so its port budgets for the register bus
were not seen with the later axil_aclk. They count from the mean clock arrival, so they follow the tree,
but the register bus's outputs now leave about 1.75 ns later after the axil_aclk pin.

The chain cannot match clk at both corners, so 37 hold cells remain on the crossings. A stage whose delay
scales less with the corner than a buf_4 would close that. The crossing clk registers themselves spread
over 0.17 ns. The balance judges clk at the slow corner only, where the fast corner's skew (0.185 ns) was
read but not bounded. The tree stage's sessions set their own thread count from the settings (8), which
the make command line cannot override, so these runs held the tool to 4 threads through a wrapper outside
the repository.

Routed result
-------------

The release run of 970b22b routed the new trees. ``make clock-report`` on its routed design, slow corner:

::

   clock clk (port clk): 16483 sinks, 72 of them macro clock pins, 3660 buffers and inverters, 3 clock gates
     insertion delay 2.163 ns at u_input.wr_data[13]$_DFFE_PN0P_/CLK
     earliest sink   1.943 ns at u_current_a.u_sram_3.u_macro/A_CLK
     macro clock pins 1.943 to 2.113 ns
     skew 0.220 ns
   clock axil_aclk (port axil_aclk): 172 sinks, 0 of them macro clock pins, 53 buffers and inverters, 0 clock gates
     insertion delay 2.152 ns at u_registers.s_axil_rdata[2]$_DFFE_PN0P_/CLK
     skew 0.019 ns
     inter-clock skew 0.164 ns (spread over the set 0.177 ns)
     hold cells on crossing paths: 93 (26 of them delay cells, 42 also on scan paths; 28 clk to axil_aclk, 65 axil_aclk to clk)
   CLOCK REPORT PASS

====================================  ===============  ===============
figure (ns, or cells)                 release 8614d3e  release 970b22b
====================================  ===============  ===============
clk insertion delay                   2.450            2.163
clk skew                              0.567            0.220
axil_aclk insertion delay             0.524            2.152
clk/axil_aclk skew                    1.769 FAIL       0.164
hold cells on crossings               329              93
setup, hold at sign-off               0.098, 0.091     0.144, 0.088
====================================  ===============  ===============

The routed skew came out below the tree stage's estimate on hclk_5 (0.220 against 0.241 ns), where routing
had added 0.098 ns on the release build of 8614d3e. We have not looked into why.
