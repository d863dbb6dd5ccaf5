Release 1.5: the repaired RTL in a new layout
=============================================

Release 1.5 repairs four faults of release 1.4's RTL and one of its constraints, all found by running the
RTL at its ports against the interface, the specification and the integration notes. The register map and
``ID`` (0x5753_5203) stay as they are. The repairs add and change logic in the MBIST controller, the input,
the sequencer and the register file, so they went into one new layout from synthesis rather than onto the
spare cells of 1.4. The floorplan, the pins and the core are those of 1.3 (``flow/frozen_pins.tcl`` and the
frozen core in ``flow/settings.tcl``). This record gives each fault with its test, and the layout runs that
led to the release.

The faults and their tests
--------------------------

Each test was run on release 1.4's RTL, or on a copy of the new RTL with the one repair taken back where the
new ports kept the old RTL from compiling, and failed there. It passes on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Fault
     - Repair
     - Test
     - On the old RTL
   * - MBIST done captured with fail and the map not yet final: done, fail and the last reads' map bits
       changed on the same edge, and the TAP synchronizes them bit by bit
     - done rises two ``clk`` cycles after fail and the map are final and falls two cycles before they
       clear; fail and the map leave the core reset and clear through the same delay
     - two assertions in ``srs_mbist`` (unit bench ``mbist``, top-level test ``mbist``)
     - the corrupted-words run of the unit bench stops on the first assertion
   * - a start made while select is 0, or delivered a cycle ahead of select, never runs
     - the armed start clears only when start falls or the run is accepted
     - unit bench ``mbist``: start before select, start a cycle ahead, start kept through a request that
       fell before its grant
     - no done in 40,000 cycles, three times
   * - select granted with a frame-0 header in the input's holding register
     - the input closes on the request itself; a held frame-0 header keeps the core from counting as idle
       and opens its tile
     - sequencer unit bench, test ``mbist_edge``, and a monitor on every test
     - fails at the first case; with the input's mask alone, at the third (the header that abandoned a tile)
   * - ``TILE_DONE`` and ``TILE_ERROR`` lost when ``rst_n`` falls just after the event, between two
       ``axil_aclk`` edges
     - the toggles and the flags that go with ``TILE_DONE`` take ``axil_aresetn`` through a ``clk``
       synchronizer of their own, not the core reset; the register file masks nothing during a core reset
     - top-level test ``reset_event`` (clamp run): both kinds, both phases, the pin falling 0.3 or 5.9 ns
       after the edge or in the cycle before it
     - ``IRQ_STATUS`` 0x0000_0000 for 0x0000_0019 in its first case
   * - the MBIST select's paths timed in no mode at 160 MHz: func held the select flop at 0 by case analysis
     - the select is free in func; mbist still holds it at 1
     - ``make select-paths`` (part of ``make checks``)
     - with 1.4's ``func.sdc``: ``SELECT PATHS FAIL: no setup path`` from the select

The unit bench's old case "stale start", which expected a start armed before a request that then fell to be
dropped, now expects it to run, as the interface asks. The register unit bench now expects a toggle change
during a core reset to set its bit. The sequencer bench checks the flags that go with each done toggle
against ``LAST_FLAGS``. The survivors' list moved to the new line numbers of mutants 14, 90, 95 and 100.

Layout runs
-----------

Run A is the working build of ``7df0e4b`` with ``make signoff SIGNOFF_FLAGS=--record``. The flow ended its
ECO stage at +0.022 ns setup and +0.109 ns hold, and sign-off ended in SIGNOFF PASS, 29 checks. Four of the
project's own checks did not pass:

.. code-block:: text

    ASYNCHRONOUS u_sequencer.done_toggle$_DFFE_PN0P_ (clk): reset from u_axil_reset.g_sync_assert.u_stage_2 of another clock
    RESET SOURCES FAIL: 5 registers of clk axil_aclk reset asynchronously, 0 undecided, 0 spare flops not tied off
    clknet_leaf_0_g_lane_7__u_lane_u_stage_6_gate_clk: FAIL, 4 of 74 segments below double width, first on Metal4 at (913.340, 915.595): 0.200 um, needs 0.400 um
    [ERROR ORD-0054] odb file build/signoff/woolly_srs/layout/final.odb is invalid: the file has schema 0.129; this program reads 0.139 only.
    FAIL woolly_srs_shift_slow_1p08V_125C.lib: s_axil_wready min clock-to-output 3.3557 ns in the model, 3.5581 ns in the routed design

The event flops took the register file's reset straight from the ``axil_aclk`` synchronizer, against the
specification's rule that every register takes its reset from a synchronizer of its own clock; they now
take ``axil_aresetn`` through ``u_event_reset`` (``91894db``). The select check now runs in OpenROAD, which
reads the sign-off run's database (``ac3f24a``). The trunk with narrow segments did not come back in the
later runs, and the views' shift-mode figure is taken up below.

Run B, with ``u_event_reset``, ended the ECO stage at -0.029 ns setup. The functional round's repair, limited
to a few cells, had stopped at -0.082 ns on three lane product endpoints fed by the fetch's fractional
shift, a broadcast across the die behind eight small inverters, and reported further steps as not worth
their cost:

.. code-block:: text

    final |       0 |      58 |        0 |      0 |     0 |    +0.0% |   -0.082 |       -0.1 |      3 | g_lane\[7\].u_lane.bottom_product_2\[13\]$_DFF_PN0_/D
    -0.03 u_fetch.lane_frac_x[1]$_DFFE_PN0P_ g_lane[5].u_lane.bottom_product_2[20]$_DFF_PN0_
    -0.02 g_bank[2].u_bank.u_sram.g_capture[7].u_capture g_bank[2].u_bank.write_data[21]$_DFF_PN0_

The functional round now runs the repair again without the few-cell limit, on failing paths only and
without removing buffers (``51f678d``). Run C, the same database through the new ECO stage, inserted 554
buffers and resized 1,347 cells (+0.1% area) and ended at +0.010 ns setup and +0.047 ns hold.

Run C went through ``make signoff SIGNOFF_FLAGS=--record`` (working build of ``51f678d``): SIGNOFF PASS,
29 checks, setup +0.011 ns and hold +0.047 ns, and every own check passed, ``make select-paths`` among them
(341 endpoints of the select in func, worst setup +0.961 ns, worst hold +0.188 ns). The views' check failed
on nine figures:

.. code-block:: text

    FAIL woolly_srs_slow_1p08V_125C.lib: axil_aresetn setup -1.5097 ns in the model, 4.7402 ns in the routed design
    FAIL woolly_srs_shift_slow_1p08V_125C.lib: s_axil_awready min clock-to-output 2.8204 ns in the model, 2.8811 ns in the routed design
    FAIL woolly_srs_shift_slow_1p08V_125C.lib: s_axil_wready min clock-to-output 2.8258 ns in the model, 2.8921 ns in the routed design

``axil_aresetn`` now ended at registers of two clocks, so its setup arc in the func and mbist models (one for
each corner, six figures) no longer matched the routed design, which the check times against the clock that
its max delay ends at. ``u_event_reset`` now takes ``axil_rst_n``, the register file's synchronized reset,
so the pin keeps its single synchronizer (``aec0b07``). The shift models' least clock-to-output at
``s_axil_awready`` and ``s_axil_wready`` lies 61 and 66 ps below the routed design's, against a margin of 50
ps, and 202 ps in run A. The routed design's least path runs from ``u_registers.data_held`` through a hold
delay cell, and the func model, from the same layout, matches it to 0.1 ps. The model is on the safe side
there (an earlier least and a later greatest arrival), and the cause was not found.

Run D, the layout of ``aec0b07``, ended its ECO stage at -0.138 ns setup. Its finishing stage had
-0.021 ns, and the functional round started from -1.110 ns:

.. code-block:: text

    clock fanout: clkbuf_leaf_3_clk drove 13 loads; clone clock_fanout_clone_0 beside it takes 7
       0.27    1.56 ^ clock_fanout_clone_0/X (sg13g2_buf_16)
       1.22    2.78 ^ g_bank[10].u_bank.u_sram.u_capture_gate.u_gate/GCLK (sg13g2_slgcp_1)
              -0.56   slack (VIOLATED)     (shift mode, hold into g_bank[10]'s B_DIN[20])

The mbist round's fanout mend put the clone of a leaf buffer beside it, at x = 1,143 um, while its seven
loads, bank capture gates, stood at x = 1,428 to 2,638 um, on 4,019 um of trunk wire. The late bank clocks
broke hold in shift, whose round then added 894 hold buffers, which broke the BIST broadcast and the bank
capture paths in func. Run E priced a point of period at 20% of area in the router's setup repair; the
functional round then gained nothing (-0.472 to -0.474 ns), and the setting was taken out again. Run F
places each clone at the centre of the loads that it takes, and the legalization moves it to the nearest
free site.

.. list-table:: ECO stage of each run (flow timing on sign-off's extraction; runs/runs.csv, rows rel15_*)
   :header-rows: 1

   * - Run
     - Change
     - Setup, slow corner
     - Hold, fast corner
   * - A
     - 7df0e4b
     - +0.022 ns
     - +0.109 ns
   * - B
     - event reset through a clk synchronizer of the pin
     - -0.029 ns (4 endpoints)
     - +0.037 ns
   * - C
     - the functional round's repair in full
     - +0.010 ns
     - +0.047 ns
   * - D
     - event reset from the register file's synchronizer
     - -0.138 ns
     - +0.089 ns
   * - E
     - 20% of area a point of period
     - no gain in the functional round, taken out
     -
   * - F
     - fanout clones among their loads
     - +0.026 ns
     - +0.067 ns

Run F through sign-off
----------------------

``make signoff SIGNOFF_FLAGS=--record`` on the working build of ``750c7d9`` (run F) ended in SIGNOFF PASS,
29 checks, with setup +0.027 ns and hold +0.067 ns, 184.32 mW on the peak window and 0.78% of static drop.
The own checks passed but two, which stand in ``signoff/pending``:

.. code-block:: text

    clock_fanout_net_0: FAIL, 8 of 157 segments below double width, first on Metal5 at (2515.525, 1082.660): 0.200 um, needs 0.400 um
    TRUNK CHECK FAIL: 1 nets or clocks
      FAIL woolly_srs_mbist_slow_1p08V_125C.lib: s_axis_tready clock-to-output 4.8105 ns in the model, 4.7492 ns in the routed design
    VIEWS CHECK FAIL: 1 problems

The narrow trunk is the clone net that now runs among the bank capture gates. The final round's three trunk
rounds left 9, 4, 2 and 1 narrow trunks, so a further round may close it; that was not run. The views'
figure is on the late side, like those of runs A and C on the early side, and its cause was not found.
Release 1.6 found both causes and mended them (``runs/release16_layout.rst``).

.. list-table:: Release 1.5's record run against release 1.4's release run
   :header-rows: 1

   * - Figure
     - 1.5 (record run of ``750c7d9``)
     - 1.4 (release run of ``8ae96bc``)
   * - setup, hold
     - +0.027 ns, +0.067 ns
     - +0.128 ns, +0.102 ns
   * - peak power
     - 184.32 mW
     - 180.06 mW
   * - clk insertion, skew
     - 2.597 ns, 0.574 ns
     - 2.359 ns, 0.370 ns
   * - supply EM thinnest, drop at 1.25 x
     - 20.1%, 0.98%
     - 23.5%, 1.04%
   * - worst gate enable
     - +0.163 ns
     - +0.504 ns
   * - synthesized and placed cells
     - 101,538 and 143,101
     - 1.3's netlist with 24 spare flops in use

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``becaae5`` rebuilt the layout from
synthesis. Its ECO stage ended at the record run's figures (+0.026 ns setup, +0.067 ns hold), and sign-off
ended in SIGNOFF PASS with 30 checks passed, the record comparison (16 figures within 2%) among them. The own
checks gave the record run's results, the two misses of ``signoff/pending`` included. A CI trial from a clean
clone passed in 2,041 s beside it.
