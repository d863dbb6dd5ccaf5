Supply EM at the spine ends
===========================

The release run of 8614d3e left 66 Metal1 rail segments over 60% of the LEF DC limit at 1.25 times the
workload's current (13 on VDD, 53 on VSS, worst 0.83 mA/um against 0.60), all within 230 um of a fed spine
end. Two earlier attempts at those feet (TopMetal1 bars to the neighbouring straps, a VSS strap on the
edge row) made it worse. This record covers the third attempt and what the analysis showed about the
figures themselves.

Where the current goes
----------------------

Each spine is fed from one end only, VDD from the north at 0.1, 0.5 and 0.9 of the width and from the south
at 0.3 and 0.7, VSS the other way round. So along each die edge a fed spine end stands between two unfed
ends of the same net. The cells' drop along the bottom rows (mean of the cell terminals below y = 30 um,
in 100 um bins, release run of 8614d3e) shows the difference that drives current sideways there:

===========  ============================================  ============================================
net          at a fed end                                  at the unfed end between two fed ends
===========  ============================================  ============================================
VSS          1.2 to 1.9 mV (x = 300, 1,500, 2,700 um)      7.0 mV (x = 900 um), 5.1 mV (x = 2,000 um)
VDD          3.1 mV (x = 800 um), 1.8 mV (x = 2,000 um)    6.9 mV (x = 1,400 um)
===========  ============================================  ============================================

That current has three paths: the Metal5 straps (the first VDD strap is 3.78 um above the core's south
edge, the first VSS strap 15.12 um), the TopMetal1 straps, which are joined to the spines only through
Metal5, and the Metal1 rails, which have a four-column stack to the spine where they cross it. Close to a
fed end the rails took a share of it through those stacks. The solver's currents near the worst VSS item,
for example, run down the stack of the TopMetal1 strap at x = 528.41 um into the rails at y = 11.34 and
18.9 um (0.10 and 0.16 mA before the scale), beside 0.94 mA in the Metal5 strap at y = 26.46 um.

Fix
---

Rails no longer have a stack of their own to a spine within 320 um of its fed end (``flow/grid.tcl``,
``foot_stack_reach`` in ``flow/settings.tcl``), so the current between spine ends crosses on the Metal5
straps, whose via arrays on the spine stay. The reach covers the 230 um in which the items lay, with some
margin. Each rail is still fed at every TopMetal1 strap of its net, every 150 um.

We judged it first by rerunning the sign-off's grid analysis on the release run's database with the stacks
taken out by a scratch script, then on a full run of the flow (w1, commit 6bdf082, placed and routed anew):

=====================  ==============  ===========  ===========  ==========================
run                    items over      worst        drop VDD,    bottom-row spread
                       the limit       mA/um        VSS at 1 x   VSS / VDD
=====================  ==============  ===========  ===========  ==========================
release of 8614d3e     66 (13, 53)     0.83         8.79, 11.23  1.2 to 7.0 / 3.1 to 6.9
trial, reach 200 um    12 (3, 9)       0.75         8.94, 11.29
trial, reach 320 um    9 (0, 9)        0.76         8.99, 11.32
w1, reach 320 um       25 (0, 25)      0.79         9.48, 11.4   3.5 to 7.3 / 5.4 to 7.4
release of 970b22b     0               0.588        9.58, 11.5
=====================  ==============  ===========  ===========  ==========================

The release run of 970b22b also has the balanced clock trees and the trunk rounds, and its placement
differs again. Every item is within the limit there, the thinnest being the Metal5 strap over an SRAM
beside the VDD tap at W/2 (1.182 mA/um, margin 1.5%) and the rails (VDD 0.588 mA/um at (519.41, 1844.64) um,
margin 2.1%; VSS 0.582 mA/um, margin 3.0%):

::

   VDD      rail                   544767     0.2585    0.5875     0.6     2.1%  (519.4050, 1844.6400)
   VDD      macro strap              9539      4.726     1.182     1.2     1.5%  (1494.5000, 1968.1300)
   VSS      rail                   530042     0.2561    0.5821     0.6     3.0%  (384.5250, 548.1000)
   SUPPLY EM PASS: 0 items over the limit (0 balanced, 0 unbalanced)

The drop rose by 0.2 mV and stays within the 1.6% limit (0.79% and 0.95% on w1). The change takes no
Metal5 and frees a few Metal2 to Metal4 tracks under the spines. The global route after the tree
(``5_1_grt`` log, overflow by layer) rose on w1, whose placement differed, and detailed routing ended with
no violation on both:

=========  ===========================  ===========================
layer      release of 8614d3e           w1
           resource, usage, overflow    resource, usage, overflow
=========  ===========================  ===========================
Metal2     365,261, 49.97%, 299         366,507, 49.50%, 564
Metal3     618,475, 54.81%, 1,006       618,583, 54.44%, 896
Metal4     878,828, 39.22%, 29          880,898, 38.98%, 189
Metal5     1,222,077, 27.76%, 201       1,224,026, 27.96%, 241
total      3,084,641, 39.08%, 1,535     3,090,014, 38.96%, 1,890
=========  ===========================  ===========================

The figures that remain are not currents
----------------------------------------

Every item over the limit on w1 lies on one VSS rail, y = 18.9 um, between x = 378 and 678 um. The DEF
draws that rail as one Metal1 followpin from x = 10.08 to 2,986.56 um, yet the solver's currents along it
jump between 0.29 mA and almost nothing from one segment to the next, with no branch or cell at the ends
that could take the difference. On the release run, at x = 532.25 um on that rail:

::

   Metal1 532.03 18.9  -> Metal1 532.25 18.9    7.624e-06 A
   Metal1 532.25 18.9  -> Metal1 532.51 18.9    2.918e-04 A
   ...
   Metal1 533.815 18.9 -> Metal1 533.95 18.9    2.918e-04 A
   Metal1 533.95 18.9  -> Metal1 534.21 18.9    2.667e-07 A

Of the 86 Metal1 segments over 0.2 mA in that run's VSS currents, 79 have an end node where the other
branches carry less than half their current. Where the solver's rail leaves its centre line and runs over
cell pin shapes, its own node voltages step as well. So ``make supply-em`` now tests the current balance at
both ends of every item over the limit, and for the unbalanced rail segments gives a bound that does not
rest on the solver's rail: the current of every cell on that rail between the two nearest feeds, plus the
feeds' voltage difference over the rail's resistance between them. The verdict stays FAIL while any item is
over the limit, balanced or not, so an unbalanced item would have to be listed in ``signoff/pending`` as a
fault of the analysis, with the bound beside it. On w1 that would have been the case:

=====================  ============  ===========  ====================================
run                    unbalanced    balanced     bound from the rail feeds, worst
=====================  ============  ===========  ====================================
release of 8614d3e     66 of 66      0            0.394 mA/um, margin 34.4%
w1                     25 of 25      0            0.343 mA/um, margin 42.8%
=====================  ============  ===========  ====================================

On the release run of 970b22b no item was over the limit, so neither the balance test nor the bound came
into play. Not checked: the solver was not run with another model of the rails, and no own solve stands
in, so on w1 the bound was the only figure for those segments. The bound counts each cell's whole current on the rail and
reads the feed voltages from cell terminals up to 8 um from each feed.
