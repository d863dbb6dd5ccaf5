Trial global route of the channels
==================================

The trial global route runs on the placed design on Metal2 to Metal5, with adjustments of 0.3 on Metal2,
0.25 on Metal3 and 0.15 above. Overflow is the router's total congestion over all layers. The map
(``build/pnr/reports/5_congestion.png``, drawn by ``scripts/congestion_map.py``) marks every congested
global-route cell, and the same script counts them in each channel.

Cause and fix
-------------

The first route (place_03) overflowed by 151,089 tracks, in straight lines across the whole logic area
every 37.8 um and in columns under every spine. Both were our own grid. The rails under each Metal5
strap were joined to it by one via array along their full length, which walled off Metal2 to Metal4, and
the rail stacks under the 40 um spines did the same across their width. We now join rails to Metal5 and
to TopMetal1 with via arrays of at most four columns.

The bank channels were full of bank-lane logic in place_03 (1,090 congested cells in the lowest west
channel). As planned, only the capture registers and the pins' drivers now stand in a channel. Each pin
edge keeps a 20 um soft strip and the middle of every channel is closed. Over the banks the Metal5 straps
went from a 24 um to a 48 um pitch, which still puts straps of both nets in the VDD! and VDDARRAY! bands.

Results
-------

========  ===================================================  ========  =================
run       change                                               overflow  tightest area
========  ===================================================  ========  =================
place_03  first route                                          151,089   409%
place_04  channel middles closed, narrow rail vias to Metal5   149,086   1,808%
place_05  capture registers kept fixed in the channels         58,439    414%
place_06  narrow rail stacks to TopMetal1, macro straps 48 um  23,897    239%
place_07  soft pin-edge strips                                 12,359    205%
========  ===================================================  ========  =================

In place_04 the capture registers had been thrown out of the channels (see the placed timing record), and
their long wires filled the bank block.

Congested cells in each channel of place_07, named by the macro above it:

=========  =================================  =========
channel    macro above                        congested
=========  =================================  =========
tile       ``u_current_a.u_sram_0``           0
tile       ``u_current_a.u_sram_2``           1
tile       ``u_reference.u_sram_0``           1
tile       ``u_reference.u_sram_2``           0
tile       ``u_current_b.u_sram_0``           0
tile       ``u_current_b.u_sram_2``           1
bank       ``g_bank[1]`` (row class 0)        4
bank       ``g_bank[3]`` (row class 0)        2
bank       ``g_bank[5]`` (row class 1)        461
bank       ``g_bank[7]`` (row class 1)        9
bank       ``g_bank[9]`` (row class 2)        1,036
bank       ``g_bank[11]`` (row class 2)       37
=========  =================================  =========

The tile channels route at 65 um, so the tile column stays in one column. The bank block still overflows
at the west mouths of the row class 1 and 2 channels, where the wires of four banks enter, and in the
20 um gap between the bank columns. Setup at global route reads -6.15 ns on a path that detours through
that block, against +0.16 ns placed.

::

   [INFO GRT-9011] Tightest area (1562.4, 1171.8) (1587.6, 1197.0) um: 205% of what detailed routing
   can fill; 3.7% of the die is above 100%.

Open
----

The bank block needs more room at its west side or a wider gap between its columns before detailed
routing. Neither was tried. No detailed route was run, so there is no DRC count.
