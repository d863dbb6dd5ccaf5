Clock trunks at full width
==========================

The trunk nets of every clock carry a rule of double width and spacing (``clock_trunk``). On the release
run of 8614d3e, ``make trunk-check`` found 5 of 835 trunk nets with one to three segments at the default
0.2 um, away from their pins:

::

   clknet_5_5_0_clk: FAIL, 3 of 33 segments below double width, first on Metal5 at (1129.820, 1408.160): 0.200 um, needs 0.400 um
   clknet_7_8_0_clk: FAIL, 3 of 45 segments below double width, first on Metal5 at (677.180, 460.640): 0.200 um, needs 0.400 um
   clknet_8_48_0_clk: FAIL, 1 of 25 segments below double width, first on Metal4 at (2939.900, 1749.200): 0.200 um, needs 0.400 um
   clknet_9_0_0_clk: FAIL, 1 of 16 segments below double width, first on Metal5 at (73.340, 809.660): 0.200 um, needs 0.400 um
   clknet_9_123_0_clk: FAIL, 3 of 22 segments below double width, first on Metal5 at (2289.020, 971.360): 0.200 um, needs 0.400 um

Cause
-----

The router narrows a trunk where the wide wire would come within the rule's spacing of another shape. Three
of the five narrow spots lay beside the stack of a rail under a TopMetal1 strap, whose Metal5 pad is as
wide as the strap (4 um): clknet_5_5_0_clk, for one, ran on Metal4 along the east edge of the VSS strap at
x = 1125.73 to 1129.73 um and stepped up to Metal5 0.53 um below the pad of the stack at y = 1409.31 um.
The Via4 clearances that the routing stage puts beside such pads keep vias off them, but not the wire that
passes. clknet_8_48_0_clk lay beside a macro strap's Via4 array, and clknet_9_123_0_clk had no supply shape
within 3 um, so other signal wires had taken the room there.

Fix
---

The last ECO round now routes the narrow trunks again, up to three times (``mend_trunks`` in
``flow/route_settings.tcl``). The first round destroys only their wires. The second also destroys the wires
of every net with a pin within 3 um of the narrow spot, blocks that spot on its layer, and leaves out the
Via4 clearances near it. The third also takes out the rail stack vias within 2 um of the spot, since each
rail is fed at every other TopMetal1 strap of its net as well. Each round runs the incremental global
route and the detailed router, and the stage checks antennas again after the rounds.

On a copy of the release run's database (a scratch session of the router sourcing the routing settings):

=======  ======================  ===============  ====================
round    neighbour wires         rail stack vias   narrow trunks left
=======  ======================  ===============  ====================
start                                              5
1        0                       0                 3
2        339                     0                 2
3        318                     5                 0
=======  ======================  ===============  ====================

No antenna violation followed. The five vias taken out are one stack, Via1 to TopVia1, of a rail that keeps
its stacks at the other TopMetal1 straps.
The rounds took about five minutes at four threads.

On the release run of 970b22b, with the new clock trees, the ECO stage found 3 narrow trunks and mended them
in two rounds with no antenna violation, and the trunk check passed:

::

   narrow trunks: 3
   trunk round 1: 0 neighbour wires and 0 rail stack vias taken out, narrow trunks left 3
   trunk round 2: 266 neighbour wires and 0 rail stack vias taken out, narrow trunks left 0
   antenna violations after the trunk rounds: 0
   TRUNK CHECK PASS: 724 trunk nets

The ECO's slack after the rounds stayed at +0.057 ns setup at the slow corner and +0.098 ns hold at the fast
one (flow's own extraction), and sign-off read +0.144 and +0.088 ns.
