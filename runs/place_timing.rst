Placed timing and the capture registers
=======================================

Runs place_01 to place_07 take the full netlist (106,232 synthesized cells, 15,617 of the 16,728 flops
in 16 chains) through the floorplan, the scan swap, the grid and placement. Timing is the slow corner
with the func constraints, ideal clocks and placement parasitics. The target at this stage is a WNS no
worse than -0.31 ns.

Cause
-----

Placement alone (place_01) left -2.40 ns, spread over 1,512 endpoints. After timing repair (place_02) the
worst paths were the macro reads into the capture registers, with four inverters in the wire:

::

   5.58    5.58 ^ u_current_b.u_sram_2.u_macro/A_DOUT[24]
   0.08    5.66 v rebuffer20363/Y (sg13g2_inv_8)
   ...
   0.04    6.11 ^ u_current_b.u_sram_2.g_capture[24].u_capture/D (sg13g2_dfrbpq_2)
  -0.29   slack (VIOLATED)

The read leaves about 0.3 ns for wire, so we now put every capture register on its pin's column in the
first rows of the channel and keep it fixed there before global placement. A second round of repair after
legalizing took out the nets that the legalizer had stretched (one bank path had 1.9 ns of wire).

Closing the channel middles (place_04, see the congestion record) first threw the capture registers out
of the channels by up to 1,000 um, because the legalizer took the pin-edge blockages with a density limit
as closed. The capture registers now stay fixed through legalizing, and those strips are soft blockages.

Results
-------

========  ============================================  ========  ========  =========
run       change                                        WNS (ns)  TNS (ns)  hold (ns)
========  ============================================  ========  ========  =========
place_01  placement, design repair                      -2.40     -681.70   -0.69
place_02  capture registers at the pins, timing repair  -1.19     -5.24     -0.67
place_03  second repair round after legalizing          -0.75     -10.65    -0.67
place_04  channel middles closed                        -3.39     -340.04   -0.53
place_05  capture registers fixed through legalizing    -0.23     -2.53     -0.69
place_07  pin-edge strips soft instead of partial       +0.16     0.00      -0.66
========  ============================================  ========  ========  =========

In place_05 the worst setup path was the core reset's recovery into a bank capture register (-0.23 ns),
through a chain of slew buffers that the reset tree will replace. place_07 meets setup everywhere, with
+0.16 ns on the worst clk path. The lane adder chain (``g_lane[2].u_lane.operand_5``) and the normalizer
divider, which synthesis reported short by 1.19 ns, were the worst data paths in place_03. The hold
figure is before the clock tree and hold repair. place_06 has the same placement as place_05.

Not checked
-----------

Timing-driven global placement ran, but its effect was not compared with a plain run. A run at higher
repair effort gave the same -0.75 ns as place_03. Hold, the shift and mbist modes and the fast corner
were not looked at.
