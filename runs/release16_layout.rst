Release 1.6: the last clock trunk and the views' clock-to-output
=================================================================

Release 1.5's record and release runs (``runs/release15_layout.rst``) ended in SIGNOFF PASS with two of the
project's own checks failing: ``make trunk-check`` (one clock trunk with 8 of its 157 segments at default
width) and ``make views-check`` (one figure of the nine timing models 61 ps off the routed design). Release
1.6 mends both. Its RTL, constraints and synthesis are 1.5's; only the ECO stage's last trunk rounds differ,
and the ECO stage's log gave the same slack before and after each round as 1.5's record build, up to the
trunk rounds (for example func, slow, before the last round: wns -0.121 ns, hold +0.247 ns in both), and the
same clock tree figures.

The views' check
----------------

What was read: the routed block's figure at ``s_axis_tready`` came from the path of least slack to the port,
launched at ``u_input.hold_user`` (arrival 4.7492 ns, slow corner, mbist mode), while the model's arc held
the latest arrival, from ``u_sequencer.splat_count[1]`` (4.8055 ns in the routed design, 4.8105 ns in the
model). The output delays count from a pin of the clock tree, so each launching flop's path has its own
clock reconvergence pessimism credit: 0.0375 ns for the first path, 0.0985 ns for the second, which made the
earlier path the one of least slack (+0.8620 against +0.8667 ns). The model holds no such credit, so the
check compared it with the wrong path. The same kind of choice explains the early-side misses at
``s_axil_wready`` and ``s_axil_awready`` that earlier runs of the same flow showed in the shift models; those
databases were not kept, so that was not confirmed on them.

Fix (``e8f96e0``): ``scripts/views_check_routed.tcl`` finds the routed block's clock-to-output with the
credit off, where every path to a port from one clock edge has the same required time, so the path of least
slack is the latest (or earliest) one. Setup and hold at the inputs are found as before. On 1.5's record
build the check then passed, the largest difference +27.8 ps (shift, slow, ``s_axil_awready``
clock-to-output), and with the fast func model copied over the typical one it failed with 450 problems, as
it should. The views themselves did not change.

The trunk rounds
----------------

What was read: ``clock_fanout_net_0`` ran on Metal5 through a detour of eight narrow wires around a spot
near (2521, 1081) um, between x 2515.5 and 2527.7 um. ``narrow_trunks`` in ``flow/route_settings.tcl``
returned only the first narrow wire of a net, so each round blocked one wire of the detour, and the router
drew the detour again one wire over: the final ECO round's trunk rounds left 9, 4, 2 and 1 nets.

Fix (``4007a87``): the rounds take every narrow wire of a net. Each is blocked on its layer, the wires of its
neighbours within 3 um are taken out from the second round, and the rail stack vias within 2 um from the
third, each in one pass over the cells and the vias. ``trunk_rounds`` went from 3 to 4. In the run the
rounds left 9 nets (21 narrow wires), then 4 (20), 1 (4) and 0; the fourth round was not needed.

Record run
----------

``make eco`` (from the tree stage on, since ``flow/route_settings.tcl`` changed) and ``make signoff
SIGNOFF_FLAGS=--record`` on the working build of ``4007a87``, 2026-12-25, 18:35 to 19:24 UTC. Sign-off ended
in SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels, faults and record do not apply), and every
own check that ``make signoff`` runs passed, the trunk and views checks included (``runs/signoff_excerpt.txt``,
``runs/trunk_check_excerpt.txt``). The ECO stage's figures are row ``rel16_a`` of ``runs/runs.csv``.

.. list-table:: Release 1.6's record run against release 1.5's
   :header-rows: 1

   * - Figure
     - 1.6 (record run of ``4007a87``)
     - 1.5 (record run of ``750c7d9``)
   * - setup, hold
     - +0.012 ns, +0.067 ns
     - +0.027 ns, +0.067 ns
   * - peak power
     - 184.33 mW
     - 184.32 mW
   * - clk insertion, skew; crossing skew
     - 2.597 ns, 0.574 ns; 0.193 ns
     - 2.597 ns, 0.574 ns; 0.193 ns
   * - trunk nets at double width
     - 1,227 of 1,227
     - 1,226 of 1,227
   * - timing models, largest difference
     - +27.8 ps (shift, slow, ``s_axil_awready``)
     - +27.8 ps with the check of ``e8f96e0``; +61.3 ps (mbist, slow, ``s_axis_tready``) with 1.5's
   * - supply EM thinnest, drop at 1.25 x
     - 20.1%, 0.98%
     - 20.1%, 0.98%
   * - worst gate enable; MBIST select paths
     - +0.163 ns; setup +0.642 ns, hold +0.215 ns
     - +0.163 ns; setup +0.641 ns, hold +0.213 ns

The worst setup path moved: the trunk rounds re-routed the clone net, which clocks bank 10's capture gate
among others, and the path from ``g_bank[10].u_bank.u_sram.g_capture[6].u_capture`` to
``g_bank[10].u_bank.write_data[19]`` (func and mbist, slow) now has +0.012 ns. No timing repair runs after
the trunk rounds, so what the re-routed wires cost stands as routed. That is the thinnest setup margin of
any release so far; it is positive at every corner and mode that sign-off times.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``8ef45bb``, 2026-12-25, 19:30 to 20:18
UTC, rebuilt the layout from synthesis. Its routed DEF and netlist equal the record run's outside their
header lines, and its GDS equals the record run's with the date fields of its library and structure records
cleared (2,526 bytes differ, all there). Sign-off ended in SIGNOFF PASS with 30 checks passed, the record
comparison (16 figures against the record run of ``4007a87``) among them, and every own check that ``make
signoff`` runs passed on it, the trunk and views checks included (``runs/signoff_excerpt.txt``).
