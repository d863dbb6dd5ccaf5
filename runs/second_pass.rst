Second pass after the review's RTL changes
==========================================

The second review changed the RTL (resets sampled on both edges, the MBIST grant between tiles, the shift
clamp at 2 - 1/256 pixels, TDO from a rising-edge flop). The runs route_18 to route_21 take the new netlist
through the whole flow, and signoff_r19 is a full sign-off on route_19. Each run starts from the stage that
its change touched, and each takes 10 to 20 minutes from placement to the routed ECO database at eight
threads.

Clock tree (route_18, route_19)
-------------------------------

On the new netlist the clk tree reached the macros' clock pins between 1.61 and 2.32 ns, and ``make
clock-report`` failed with a skew of 0.835 ns over all sinks (route_18). The capture clock path of
``u_current_a.u_sram_3`` showed why: the builder had put a buf_1 into the trunk, which drove 0.12 pF.

::

   0.119    7.335 ^ clkbuf_5_2_0_clk/A (sg13g2_buf_1)
   0.733    7.929 ^ clkbuf_5_2_0_clk/X (sg13g2_buf_1)      slew 0.733, delay 0.594
   0.117    8.289 ^ u_current_a.u_sram_3.capture_clock_root/X (sg13g2_buf_8)

The builder now chooses from buf_4, buf_8 and buf_16 only. route_19's clock report reads an insertion of
2.372 ns and a skew of 0.485 ns (PASS).

Sign-off on route_19 (signoff_r19)
----------------------------------

Every check passed but four. Bench (twelve runs), gatesim on both netlists, equiv, rtl, crossings with the
new reset scheme, LVS, routing and DRC passed, and IR drop was 1.05% (VDD) and 1.13% (VSS) at 232.6 mW.

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_bank[9].u_bank.u_sram.g_capture[30].u_capture/Q 325.2 fF (at most 300)
   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], scan_out[14]
   fail hold/mbist/fast_1p32V_m40C: -0.004601 ns (at least 0), u_mbist.bist_background$_DFF_PN0_/Q to u_reference.u_sram_3.u_macro/A_BIST_DIN[47]
   fail pending/rule/M5.b: nothing fails under the pending row woolly_srs:drc:rule/M5.b: remove the row

The mbist setup miss of signoff_pass3 was gone, and DRC found no marker, so those pending rows went. The
record check failed because the figures had moved from those recorded for route_16.

Port buffers, parasitics and the mbist round (route_20)
-------------------------------------------------------

Every ``scan_out`` port is driven by its scan gate, which is constant while ``scan_mode`` is 0, so
``buffer_ports`` skipped all sixteen and later repairs had buffered some of them by chance. Each output port
without a buffer now gets one by hand, held like the others.

The flow had read the mbist broadcast of signoff_pass3 at +0.178 ns where sign-off read -0.482 ns. With
sign-off's parasitics loaded, the flow's timer read exactly sign-off's figure, so the whole difference was
extraction: the platform's RC script writes 2 ohms a via into the database's cut layers, where sign-off
takes the technology LEF's 20 ohms on Via1 to Via4, and sign-off scales capacitance by 1.12 at the slow
corner and 0.88 at the fast one. The flow now extracts the same way, and an mbist ECO round runs before the
functional one. On route_20 the mbist round found -0.310 ns on the routed wires and closed it.

``signoff run --only slack,electrical`` on route_20 (signoff_r20x) passed every item; its only failures
were the pending rows for the mbist setup and the port buffers, which nothing failed under any more.

Trunks at default width
-----------------------

The router wrote a trunk's end at default width where it turned from Metal4 onto Metal5 beside a rail
stack's Metal5 pad, because the wide end would have come within the rule's spacing of the pad. Via4
obstructions in a strip beside each pad, during routing only, keep the turn away. The trunk check went from
24 failing nets on route_19 to 16 of 713 on route_20. The ones left turn beside pads that lie on Metal5
straps, which get no strip, since strips there met the straps' own cuts.

Supply grid (route_21)
----------------------

The supply EM check failed on 550 Metal1 rail segments at signoff_pass3 and 721 at signoff_r19. Only 7 of
the 550 lay under a strap of their own net. The rest were rails that carried the current across rows
wherever the Metal5 grid had gaps: in the 80 um tile channels, where no strap fell at a 75.6 um pitch, in the
strips above and below the tile column, and at the column's edges, where no TopMetal1 strap met both the
macro grid and the core straps. A net's rails conducted more across the rows than its straps did (0.43
against 0.31 S/sq). The grid now has 3.6 um straps every 37.8 um with VDD and VSS three rows apart, Metal5
bridges with TopVia1 arrays across the tile column's edges, the pair at the column's east edge moved 4 um
east onto the straps, and rail stack copies that check each column for a strap above it. Measured on the
placement of signoff_pass3 with the sign-off's grid analysis, the misses fell to 16, and to 38 on the routed
trial grid, worst 0.321 mA on VDD at (801.05, 15.12) um at a south spine's foot. The straps now take about
19% of Metal5 instead of 6%, and the trial global route's overflow rose from 837 to 1,703, which the
detailed router still cleared.

.. list-table::
   :header-rows: 1

   * - grid
     - rail segments over
     - worst VDD mA
     - worst VSS mA
     - IR at 1.25 x peak, VDD / VSS
   * - signoff_pass3
     - 550
     - 0.483
     - 0.405
     - 1.28% / 1.39%
   * - straps every 37.8 um
     - 351
     - 0.381
     - 0.361
     -
   * - rows 1 and 4, moved pair
     - 89
     - 0.355
     - 0.346
     - 0.86% / 1.08%
   * - bridges, 3.6 um straps (routed trial)
     - 38
     - 0.321
     - 0.303
     - 0.91% / 1.18%

Shift hold and the release run
------------------------------

A first ``make signoff`` from a clean checkout of this flow (route_21's, commit f17723d) passed every
sign-off check but one item:

::

   fail hold/shift/fast_1p32V_m40C: -0.037734 ns (at least 0), scan_in[0] to u_input.wr_data[24]$_DFFE_PN0P_/SCD

The shift session repairs hold before routing, and with the wires now extracted as sign-off does, the
scan-in path came out 0.04 ns short at the fast corner. A shift round in the ECO stage, between the mbist
and the functional rounds, closed it (-0.034 ns before the round on route_21's database). The release run,
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 8614d3e, then ended in SIGNOFF PASS
(``runs/signoff_excerpt.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_pass3 (route_16)
     - release run (8614d3e)
   * - worst setup, every mode and corner
     - -0.482 ns
     - +0.098 ns
   * - worst hold
     - +0.073 ns
     - +0.091 ns
   * - IR drop VDD / VSS at the workload
     - 1.02% / 1.11%
     - 0.73% / 0.94%
   * - power on the workload
     - 228.2 mW
     - 232.7 mW
   * - clk insertion / skew over all sinks
     - 2.069 / 0.399 ns
     - 2.450 / 0.566 ns
   * - rail segments over the EM limit
     - 550
     - 66
   * - trunk nets with a default-width segment
     - 26 of 832
     - 5 of 835
   * - DRC markers
     - 2 (one place)
     - 0

The own checks of the release build pass except the trunk width and the supply EM, which stay listed.
The clk skew of 0.566 ns leaves 0.034 ns to the limit.

Not checked
-----------

The measurements of the grid before route_21 used scripts outside the repository that rebuild the grid
on a placed database and run the sign-off's analysis on it. They are not kept, and only ``make supply-em``
on a sign-off run counts.
