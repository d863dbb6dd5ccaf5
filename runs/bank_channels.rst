Bank channels and the lane band
===============================

The trial global route of place_07 overflowed by 12,359, almost all of it in the bank block. We now route
it with 75, at the same die size and with placed setup still met.

Cause
-----

The congestion map of place_07 showed the west mouths of the row class 1 and 2 channels, the 20 um gap
between the bank columns and the south-west corner of the block. The layout picture and the placed DEF
told why. With the channel middles closed, the lane registers of every bank were placed below the bank
block (y 700 to 950 um, against a block bottom at 969 um), under their own bank column. A channel has two
ways out, its west mouth and the column gap, so every bank wire ran out of the west mouth and round the
south-west corner, or down the 20 um gap, to reach its lane. The worst global-route path shows the
detour, a capture register into the BIST compare of bank 6 with two wires of over 3 ns:

::

   0.84    1.09 ^ rebuffer20750/X (sg13g2_buf_2)
   3.42    4.51 v _132248_/Y (sg13g2_nand4_1)
   ...
   4.05   10.74 ^ remap20526/X (sg13g2_a21o_1)
  -6.15   slack (VIOLATED)

A channel also has too few tracks for its own wires. About 350 signals of four banks leave each channel
westward on Metal3 and Metal5. At 65 um that is 135 tracks a layer, or about 215 after the adjustments and
the straps.

Fix
---

We widened the bank channels to 110 um and the gap between the columns to 100 um, and fenced the lane
registers of each row class (``flow/lane_band.tcl``, 584 registers a row class) in a band 160 um wide at
the west mouth of its channel, beside its two bank pairs. Only the registers keep their names after
synthesis, and their logic follows them in placement. The fence keeps other cells out, which pushed some
of the splat into the input strip and crowded two tile channels, so the tile channels went from 65 to
80 um. The column of tile macros is now 1,930 um tall in a 1,984 um core. Last, the clear strip at each
channel mouth went from 10 to 20 um, so the bank wires spread out before they reach the band, and the
clock trunks get the same room.

An east strip of 60 um between the banks and the core edge (place_10, place_14) took the horizontal
overflow off the mouths while the lanes sat below the block, but moved it into vertical overflow along
that strip, and it was dropped. Bank channels of 114 and 118 um brought the overflow of place_18 down to
587 and 235 but missed placed setup by 0.33 and 1.04 ns. At 130 um the block reaches below the corner
that ``check_floorplan`` allows, so that run stopped at the check.

Results
-------

Overflow is the trial global route's total, with the adjustments of 0.3 on Metal2, 0.25 on Metal3 and
0.15 above. Setup is the worst slack at the slow corner (func), placed and on global-route parasitics.

========  ===================================================  ========  =========  =========
run       change                                               overflow  placed     groute
========  ===================================================  ========  =========  =========
place_07  bank channels 65 um, gap 20 um                       12,359    +0.16      -6.15
place_08  bank channels 110 um                                 10,724    -0.27      -5.48
place_09  and gap 50 um                                        4,495     -0.21      -4.75
place_12  gap 100 um                                           5,828     -0.42      -5.16
place_13  gap 50 um, lane band 200 um                          2,159     -0.94      -1.30
place_15  gap 100 um, lane band 250 um                         1,306     +0.19      0.00
place_16  lane band 160 um                                     924       +0.19      0.00
place_18  tile channels 80 um                                  715       +0.15      -0.02
place_23  mouths 20 um clear                                   75        +0.12      0.00
========  ===================================================  ========  =========  =========

runs.csv holds every run of this round, place_08 to place_24. place_24 repeats place_23 in
``build/pnr`` with the same figures, and it is the placement that the clock tree stage now takes
(``doc/layout.png``, map in ``runs/congestion.png``). Its worst placed path is in the clk group
(+0.12 ns), and the core reset's recovery has +0.24 ns. Of the 64 congested global-route cells, 17 lie
at the west end of the row class 0 channel, 35 at the west end of the row class 2 channel and one in a
tile channel. The other 11 are single cells at a tile channel's east mouth and in the logic.

::

   Layer     Max H / Max V / Total Congestion
   Metal2        0 /  1 /  2
   Metal3        1 /  0 / 42
   Metal4        0 /  2 /  8
   Metal5        1 /  0 / 23

Not checked
-----------

Placed setup moves by up to 1.5 ns between runs of nearly the same floorplan. The worst paths are then
the reset's recovery into far capture registers, whose net repair strings along some 60 buffers, a BIST
compare far from its capture registers, or the solver's product. place_19 (channels of 118 um) reached an
overflow of 235 but missed setup by 1.04 ns this way. A reset
buffer tree would take that variation out and was not tried. The router stage cuts Metal2 by 0.65 and
Metal3 by 0.5. With those adjustments place_13 overflowed by 12,024, mostly in the tile channels and the
input strip, and place_23 by 668 (Metal3 433), mostly at the west mouths of the bank channels. No
detailed route was run, and hold, the fast corner and the shift and mbist modes were not looked at.
