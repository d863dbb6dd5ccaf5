Design review
=============

The plan's review found the cases below. Each finding has the case that broke the plan, its severity, the
change that followed, and the test or run that covers it. The last column names what exists in this
repository. Where a run has not been made yet, it says so.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Back to back, the next tile's frame 0 taken as soon as the reference buffer frees (cycle 4,109) waits
       for the normalizer before its splat, holds buffer A, and every later frame slips to about 6,100
       cycles a tile.
     - serious
     - A frame-0 header is accepted only when the previous tile's normalizer has at most 193 beats left.
     - Testbench run ``workload`` (four tiles back to back, ``FIGURE tile_cycles``), sign-off goal
       ``bench_tile_cycles`` at most 6,000. Measured 5,269 cycles in the sign-off bench.
   * - DR-02
     - Vertical stripes give ``gy`` = 0 at every pixel, so det H = 0 and the update divides by zero.
       Diagonal lines do the same.
     - serious
     - The solver inverts H + lambda I with a programmable lambda that is never 0, and flags a tile whose
       normalized determinant is below ``DET_FLOOR``.
     - Testbench runs ``stripes`` (vertical, horizontal and diagonal stripes) and ``contrast``
       (full-range diagonal stripes), checked against the model with ``LAST_FLAGS``. Both pass; no update
       along the unobservable axis.
   * - DR-03
     - The forwarded column is written 4 cycles after its read, not 3, and a cell is read again 13 cycles
       after its write, not 16. An assertion written from the first figures fires in frame 0.
     - minor
     - Read to write is 3 cycles, 4 for the forwarded column, write to next read at least 13.
     - Assertions in ``srs_bank`` and ``srs_sram_2p256x32`` (both distances, ports A and B never on one
       address in one cycle), active in every testbench run. Each was seen to fire on an injected fault in
       the unit testbench.
   * - DR-04
     - At a shift of -0.25 pixel 31 reaches column 64 and row 23 reaches row 48, which the bank mapping folds
       onto other cells.
     - serious
     - Cells outside rows 0 to 47 and columns 0 to 63 get no read and no write.
     - Testbench run ``edges`` (+-0.25 and +-1.75 pixel on each axis, both signs), whose footprints reach
       columns -4 to 67 and rows -4 to 51. Passes.
   * - DR-05
     - The banks keep their power-up contents, and a reset or an abandoned tile leaves partial sums, which the
       next tile adds to.
     - serious
     - A 256-cycle clearing sweep after every release of ``rst_n`` and every abandoned tile, with
       ``s_axis_tready`` low.
     - Testbench runs ``reset_traffic`` and ``malformed`` pass. Sign-off gate simulation passes every run,
       MBIST through the TAP included, on the synthesized and on the routed netlist, from three random
       starts and from all ones (20 of 20 items, ``signoff_pass1``).
   * - DR-06
     - In shift, ``scan_en`` reaches ``scan_out`` through its gate and the two 25 ns budgets use the whole
       50 ns. In func, ``scan_in`` reaches SCD and is timed against 6.25 ns.
     - minor
     - A static ``scan_mode`` pin gates ``scan_in`` and ``scan_out``.
     - The scan shift simulation passes through all 16 chains on the routed netlist (``make scan-shift``).
       Sign-off timing in the three modes at three corners on the routed design (``signoff_pass3``):
       every setup, hold, output-hold and
       recovery item passes in func and shift, and in mbist all but setup at the slow corner (2 of 33,551
       endpoints, -0.482 ns, listed as open).
   * - DR-07
     - Leaving MBIST by ``jtag_trst_n`` leaves the core's select at 1 and tiles come out wrong. Clearing the
       select mid-test can open a functional access in the cycle after ``BIST_EN`` falls.
     - minor
     - Test-Logic-Reset clears the select, the input is not ready while it is set, and a functional ``MEN``
       opens only after the select and every ``BIST_EN`` have been low for a cycle.
     - Testbench run ``mbist`` (exit by ``jtag_trst_n``, then a checked tile) passes, and the assertion in
       the SRAM wrappers is active in every run.
   * - DR-08
     - ``axil_aresetn`` asserted just before the clk edge that samples the control registers at a first
       header gives an untimed change.
     - minor
     - Registers that the other synchronous domain reads take their reset on both edges through a
       synchronizer.
     - Testbench runs ``reset_traffic`` and ``reset_min`` pass.
   * - DR-09
     - A ceiling of 200,000 cells let synthesis pass the size check at 300,000 cells.
     - minor
     - ``cells = 164000`` in the locked limits.
     - Sign-off size check on the synthesized netlist: 99,902 logic cells against the 246,000 allowed.
   * - DR-10
     - Twelve bank lanes in three 60 um channels fill 77% of them before the tree and repair.
     - serious
     - Only the read-data capture registers stand in the channels. The bank lanes sit in a band beside the
       bank block.
     - Trial global route: the 65 um bank channels overflowed by 12,359 with the lanes placed south of the
       block. With 110 um channels, a 100 um column gap and the lane registers fenced at each mouth the
       overflow is 75 (runs ``place_07`` and ``place_24``), and 14 once the tracks follow the cells' grid
       (``place_25``). Detailed routing of the full design ends with no router violation in about a
       minute (``route_07`` onwards, ``runs/route_closure.rst``); the congestion map of the global route is
       ``runs/congestion.png``.
   * - DR-11
     - The slow-corner read path needs most of a 0.3 ns clock lead, which breaks the 0.6 ns skew limit.
     - serious
     - Plain ``sg13g2_dfrbpq_1`` capture registers outside the chains. The lead is at most 0.1 ns.
     - The tree spread each macro's capture registers over a dozen branches 0.2 ns apart, and the
       extracted read path missed by 0.09 and 0.18 ns (``route_06``, ``route_07``). Each macro now has a
       small tree of its own with its capture registers (``runs/route_closure.rst``): macro
       leads 0.014 to 0.038 ns after routing (``route_16``), and sign-off setup passes in func at every
       corner (``signoff_pass3``).
   * - DR-12
     - The SRAMs alone take about 173 mW, so a 250 mW estimate is low, and a spine sized for it runs at 82%
       of the LEF limit.
     - serious
     - Power estimated at about 320 mW. Taps, spines and via arrays sized for the busiest tap.
     - Sign-off power on the workload: 228 mW at the typical corner (``signoff_pass3``), below the 320 mW estimate. Static IR drop at that power: 6.22% (VDD) on the first
       grid, where rails under a strap and beside a macro halo were fed from one end, 2.55% after the first
       fix, and 1.02% (VDD) and 1.11% (VSS) on route_16 against the 1.6% limit (``runs/signoff_first.rst``). Supply EM script at 1.25 times that power: vias, Metal5, TopVia1 and TopMetal1 within 60% of the LEF limit, 550 Metal1 rail segments over
       it (worst 1.10 mA/um against 0.60). The rails had carried the current across rows wherever the
       Metal5 straps left gaps, so the straps became 3.6 um every 37.8 um with bridges over the tile
       column's edges (``runs/second_pass.rst``). On the release run the misses fell to 66 segments at the
       feet of the south spines (worst 0.83 mA/um), still listed as open. IR drop on the release run: 0.73% (VDD)
       and 0.94% (VSS) at 232.7 mW.
   * - DR-13
     - At 80 um the tile channels need 1,905 of the 1,910 um core height.
     - minor
     - 65 um channels with the capture registers alone. If they overflow, one buffer moves to a second
       column, decided from a congestion map before RTL freeze.
     - Global-route congestion map of the tile channels: 0 or 1 congested cells a channel at 65 um
       (``place_07``). The channels went to 80 um later for the fenced bank lanes, and the tile column
       stays single (1,930 um of the 1,984.5 um core). The channels route with no router violation.
   * - DR-14
     - The rail current was worked at 1.2 V without saying so.
     - minor
     - The estimate is stated at the typical corner's 1.2 V.
     - The supply EM script prints the scale (1.25) and the LEF limits it applies, and reads the currents
       of the sign-off run, which works at the typical corner's 1.2 V (``signoff_pass3``: power 228 mW).

Second review
-------------

A second reading of the plan against the requirements raised five more cases. Each got a directed test, an
assertion or a timing check, run on the design as it stood and again after any fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-15
     - Tile N's normalizer has 193 beats left when tile N+1's frame 0 is taken, ``m_axis_tready`` then
       stays low for 400 cycles, and frame 0 ends after ten pixel beats. A sweep started at once would zero
       rows 36 to 47 of tile N before they are read, and would share port B with the normalizer's clears.
     - already handled
     - None needed. The sweep starts only when no normalizer, estimate or splat pass is running, and
       ``s_axis_tready`` stays low from the abandonment until the sweep ends.
     - Testbench run ``abandon`` (vectors ``tests/cases/abandon``): the output stalls 400 cycles with 184
       beats of tile N left while frame 0 of N+1 is taken and abandoned, the status shows the sweep waiting,
       and tiles N and N+2 match the model. With the normalizer terms taken out of the sweep's start
       condition, the run fails on the sequencer's pass assertion and on the status check.
   * - DR-16
     - An MBIST select set in mid-tile blocked the functional ``MEN`` while the tile went on, so the tile came
       out wrong. A run cut short in an element that writes ones would leave words that wrap the next tile's
       sums unless a sweep follows.
     - fixed
     - The select is granted only between tiles, the sequencer opens no tile while it is requested, and every
       fall of the grant requests the sweep (this last part was already in place).
     - Testbench run ``mbist_tile``: MBIST is asked for after three frames of a tile, the tile leaves intact,
       no header is taken until the grant ends, the run passes, and a second run stopped at 70% by
       Test-Logic-Reset is followed by a correct tile. On the design before the fix the run fails at once,
       with the select granted mid-tile (``STATUS`` 0x5).
   * - DR-17
     - The stream format allows any residual shift below two pixels, but p was clamped to +-1.75 pixels, so
       a frame at 1.95 pixels was splatted 0.2 pixel off with no flag.
     - fixed
     - The clamp is +-511 (2 - 1/256 pixels) in the RTL and the model. The integer part of p stays in -2 to
       1 and the template's samples stay inside the window.
     - Model test of residuals near two pixels (1.9 to 1.99 pixels on both axes): every frame within 0.05
       pixel, against errors of 0.2 to 0.24 pixel with the old clamp. The ``edges`` case now runs at
       +-1.95 pixels through the bench, and the accumulator's unit bench covers +-511.
   * - DR-18
     - A TDO launched on the falling edge of ``jtag_tck`` has no time left in a 25 ns output budget counted
       from the rising edge, and the constraints had counted it from the falling edge instead.
     - fixed
     - TDO leaves a rising-edge flop that holds the bit of the standard's falling-edge stage, its budget
       counts from the rising edge, and the interface document asks the chip to retime it on the falling
       edge before any pad or TAP.
     - Timing of ``jtag_tdo`` on route_16 with the budget from the rising edge: -2.185 ns (arrival 26.995
       ns against 24.810). The testbench's JTAG host now samples TDO at the falling edge, as the chip's
       retiming flop does, and reads a wrong IDCODE from the old TAP. The new TAP's port is timed by the
       sign-off slack check.
   * - DR-19
     - An ``axil_aresetn`` assertion cleared the AXI4-Lite slave's registers at once while the control
       registers took a reset two edges later, so they could capture a wrong value that the core sampled at
       a frame-0 header. ``rst_n`` did the same to the status registers.
     - fixed
     - Every register of ``clk`` and ``axil_aclk`` takes its reset from a synchronizer that asserts and
       releases it on the clock's edges. The minimum lengths of 8 cycles cover the two edges.
     - ``make reset-sources`` traces every reset pin in the netlist: 16,128 registers of the two clocks were
       reset asynchronously in the synthesized netlist before the fix, none after. The reset tests of the
       bench (``reset_min``, ``reset_traffic``) run with the ports judged from the second edge.

Closure review
--------------

A review of the release run of ``8614d3e`` found the block passing the sign-off command with two own checks
failing and some thin margins. Each finding below was fixed at its cause or answered with a run. The figures
under "Covered by" come from the release run of ``970b22b`` (the same figures as release 1.0, ``cf40328``) unless they name another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-20
     - 66 Metal1 rail segments at the feet of the spines carried up to 0.83 mA/um against 0.60 at 1.25
       times the workload's current.
     - fixed
     - Each spine is fed from one end, so current crosses from a fed end to its neighbours' unfed ends in
       the rows along that edge (5 to 6 mV of difference along the bottom rows). Rails keep no stack to a
       spine within 320 um of its fed end, so that current crosses on the Metal5 straps.
     - ``make supply-em`` and the record ``runs/supply_em.rst``: no item over the limit, thinnest margins 1.5% (Metal5 over an SRAM) and 2.1%
       (VDD rails), against 66 items on ``8614d3e``. The check now also tests the current balance at both ends
       of an item over the limit, since the solver's rail currents broke it at all 25 items of the run w1,
       and gives a bound from the rail's own feeds for such items.
   * - DR-21
     - 5 of 835 clock trunk nets kept default-width segments beside supply pads and other wires.
     - fixed
     - The last ECO round routes narrow trunks again, with their neighbours and the narrow spot blocked from
       the second round and the rail stack beside it taken out from the third.
     - ``make trunk-check``: 724 of 724 trunk nets at double width (PASS); the ECO stage mended 3 in two rounds. ``runs/trunk_width.rst`` has the rounds on the old database.
   * - DR-22
     - clk reached the registers about 1.8 ns after ``axil_aclk``, and the register-bus crossings were held
       by 329 hold cells instead of balanced trees.
     - fixed
     - A chain of buf_4 between the ``axil_aclk`` port and its root, sized at both corners. ``make
       clock-report`` judges the worst launch-to-capture latency difference over the crossing register
       pairs against 0.6 ns and counts the hold cells on those paths.
     - ``make clock-report``: 0.164 ns between the crossing registers (PASS), 93 hold cells left on the crossings. On the routed design of ``8614d3e`` the same check fails with
       1.769 ns (``runs/clock_balance.rst``).
   * - DR-23
     - The clk skew of 0.567 ns left 0.033 ns to the 0.6 ns limit.
     - fixed
     - The capture trees of the macros hung up to two levels short, and a few branches sat behind weak
       trunk buffers. The tree stage now pads early branches and upsizes late ones until every branch lies
       within 0.08 ns of the median, before the trunk rule is assigned.
     - ``make clock-report``: clk skew 0.220 ns over all 16,483 sinks, insertion 2.163 ns (PASS).
   * - DR-24
     - The denser Metal5 straps took 19% of Metal5, and the trial global route's overflow had doubled.
     - answered
     - The EM fix takes no metal. Each grid change's global-route overflow by layer is recorded.
     - ``runs/supply_em.rst``, table of overflow by layer, and the run table: 1,535 on ``8614d3e``, 1,890 on w1, 1,791 on ``970b22b``, each cleared by the detailed router.
   * - DR-25
     - Mutants 7, 14, 90, 95 and 100 survived the bench, and the proofs that they change no output were
       not kept.
     - fixed
     - Unit tests for 90 (the estimator's clock gate closed while idle), 95 (the carry into bit 18 of
       ``ERROR_COUNT`` from a preloaded count) and 100 (the MBIST controller's outputs while it waits),
       and proofs kept as make targets for 7 and 14. The next draw left 110 (the single-port wrapper's
       read enable stuck on), and the wrapper's unit bench now holds read data through a write.
     - ``make unit-tests`` and ``make mutant-proofs``, both in CI. Each test fails on a copy of the RTL
       with its mutation (``tests/mutants/``), and each proof fails on a control mutation.
   * - DR-26
     - The README placed the unit benches' cell models outside the repository and rested claims on runs
       that were not kept.
     - fixed
     - The cell stand-ins are named in ``tb/units/control/cells``. The README names the run of each figure,
       and the runs it cites are recorded in ``runs/``.
     - README, section Open items.
   * - DR-27
     - Seven lanes are within the accepted range and nearer the planned size, but the specification gave
       no figure for them.
     - answered
     - The specification states the tile cycles at seven and six lanes.
     - Bench run ``workload`` with ``LANES`` set in a copy of the top module: 5,637 cycles at seven lanes (363
       cycles, 6%, to spare against 6,000), 6,092 at six, 5,269 at eight.
   * - DR-28
     - ``make ci`` took about an hour, against the 30-minute aim.
     - fixed
     - The function checks run beside synthesis and the layout flow, at pinned core counts (6 and 8).
     - CI trial from a clean checkout of ``adda95f`` with an empty HOME: passed in
       24 minutes. The function part took about 11 of them beside the layout chain, which now sets the time.

Release 1.1 ECO
---------------

The clamp flags went in as a functional ECO on the released layout. The cases below were found while the
ECO was planned and tried, by the trial runs and by working the bench's limits through. Each has its fix and
the test or run that covers it. The figures under "Covered by" come from the runs recorded in the ECO's run
record unless they name another run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-29
     - Every reset leaf and many register outputs already drive eight loads, the library's fanout limit.
       Tied to the nearest copy with room, the new flops hung on reset trunk nets, and their recovery
       checks failed by up to 4.755 ns at the slow corner.
     - fixed
     - Where no copy with room lies within 60 um, a buffer is split off the nearest copy and takes the new
       loads and one of that copy's own loads.
     - Sign-off ``slack`` and ``electrical`` on the ECO: 60 of 60 and 28 of 28 items pass, setup +0.144 ns.
   * - DR-30
     - Random values at the leaves rarely select one register word, so a plan by values alone missed the
       seven read data bits of ``LAST_FLAGS[15:9]``.
     - fixed
     - A sink also counts as changed when its cone reads a new register. The plan stays a plan, and the
       proofs decide.
     - ``make clamp-equiv`` in CI and sign-off ``equiv`` and ``rtl``: the ECO's netlist equals the
       resynthesized netlist and the patched RTL.
   * - DR-31
     - A W1C write to ``IRQ_STATUS[3]`` in the cycle in which a completing tile sets it could be lost
       either way.
     - answered
     - The set wins, as for the other bits (``(status & ~clear) | set``).
     - Bench test ``clamp_race``: writes one cycle before, in and after the setting cycle.
   * - DR-32
     - An abandoned tile after a clamped one could leave its own flags in ``LAST_FLAGS``.
     - answered
     - The flags move through the finished record with the other ``LAST_*`` fields, only at a completed
       tile.
     - Bench test ``clamp_abandon``; every ``LAST_*`` and ``SHIFT_f`` register and ``TILE_COUNT`` hold.
   * - DR-33
     - The bench allows twelve runs, and 1.0 had twelve, so the new tests had no run of their own.
     - fixed
     - The five clamp tests share one run and the two MBIST tests another, each test from a fresh power-up.
     - Sign-off ``bench`` on the patched copy: 17 of 17 items pass.
   * - DR-34
     - A placement change once put 25 rail items over the EM limit, and the 1.0 margins are thin.
     - answered
     - The ECO keeps every start cell in place and adds its cells on free sites.
     - ``make clamp-em-compare``: no item over the limit after the ECO, thinnest margins 1.5%, 2.0% and
       2.9% against 1.5%, 2.1% and 3.0%.

Release 1.2 plan
----------------

The plan review's section Release 1.2 plan gives six cases for the power re-spin, its DR-15 to DR-20. Each is
below under a number of this review, with its outcome and the test or run that covers it. The runs are those
of the re-spin's run record (``runs/power_recovery.rst``) unless another is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-35
     - (plan review DR-15) A gate's clock pin is reached a gate and its subtree before its registers, while
       the register that launches its enable is clocked at full insertion, so a near-critical enable loses
       0.4 to 0.7 ns. A data-comparing gate puts the D path itself into the enable.
     - fixed
     - Gates on stated load enables only (stage valids, record events, access enables), none comparing data.
       Each gate's enable is a register output or a short term of them, and the sets follow the enables.
       The SRAM gates are built as leaf sinks and then hang four levels up, ahead of their capture root.
     - ``make gate-slack`` on the release database (``gated_11``): worst enable slack 0.832 ns placed (with
       the expected gate-to-leaf delay) and 0.128 ns on the tree (an SRAM gate), func at the slow corner;
       mbist and shift more. Sign-off ``slack``.
   * - DR-36
     - (DR-16) Sign-off ``power`` averaged the whole workload run, idle tail included, and the EM check
       scaled that average, so 1.1's 1.5% margin was measured below the peak.
     - fixed; open item of 1.1
     - A fixed window over the sustained tiles (``[power] from_ns``, ``to_ns``) defines power, IR and EM.
       On it 1.1 draws 255.62 mW, 9.2% over its run average, and 17 supply items are over the limit
       (thinnest -7.5%). The 1.2 target is 85% of 1.1 on the window.
     - ``make peak-window``; run ``peak_11`` (sign-off ``power`` and ``ir`` with the window and ``make
       supply-em`` on 1.1); the 1.1 against 1.2 table.
   * - DR-37
     - (DR-17) On the folded tree, applying the clamp-flags patches again fails and stops CI, ``make signoff``
       and the ECO stage.
     - fixed
     - One commit (``1fcbe06``) applied both patches unedited and removed the patch set, its sign-off
       configuration and every make, CI and sign-off step that applied them.
     - On that commit: ``signoff lock`` passed (39 locked files), the model, script and unit tests passed,
       and the layout through the ECO stage passed the route gate. CI on the release commit ``8ed5f56``
       from a clean checkout with an empty HOME: passed in 796 s.
   * - DR-38
     - (DR-18) Gating takes enable multiplexers out, so the netlist might fill the frozen core below the
       floorplan's band and stop the floorplan stage.
     - fixed
     - The guard is an upper bound, with its reason in the floorplan script and the make rule. The fill
       stayed near 1.1's: 65.28% at the floorplan and 67.10% placed (1.1: 65.78% and 67.38%), since the
       lane and fetch data that the gates took over had no multiplexers to lose.
     - The floorplan stage and check on the gated netlist (every gated run); ``make footprint-compare``
       of the 1.2 LEF against 1.1's, which also found the pins moved on ``gated_10``: the floorplan now
       places every signal pin where 1.1 has it.
   * - DR-39
     - (DR-19) ``runs/signoff.csv`` holds 1.1's power within 2%, so the re-spin's release run would fail
       ``record``; ``--release`` allows nothing open.
     - fixed
     - A ``--record`` run on the final working build, committed before the release commit.
     - Sign-off ``record`` on the release run of ``8ed5f56``: 16 of 16 items within 2% of the record
       committed before it.
   * - DR-40
     - (DR-20) The functional ECO scripts copy no clock gate and place no register behind a new gate, and
       have no test on a gated netlist.
     - removed
     - ``flow/func_eco.tcl``, ``scripts/netlist_patch.py`` and their helpers went with the fold; the README
       gives the reason. 1.1 still builds them from its own commit.
     - The README; the release 1.1 checkout.

Release 1.3 plan
----------------

The plan review's section Release 1.3 plan gives five cases for the tapeout base, its DR-21 to DR-25. Each is
below under a number of this review, with its outcome and the test or run that covers it. The outcomes are
those of release 1.3's record run of ``2b9390c`` and its release run of ``91278e0``, which rebuilt the same
layout (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-41
     - (plan review DR-21) The layout equivalence pairs every register one to one, so a spare flip-flop
       without a partner in the synthesized netlist fails it.
     - fixed
     - ``scripts/drop_spares.py`` takes the spares and their tie cells off the layout copy, and only when
       every spare output is open and every input is on its cluster's tie net (clock and reset buffers on
       their trees). The proof then pairs every register.
     - ``make equiv-layout`` and ``make equiv-layout-faults`` in CI (the two broken copies, a spare NAND2
       driving logic, which the removal refuses, and a swapped gate, each fail; passed in the CI trial of
       ``fd4b0bc``); ``tests/scripts/test_drop_spares.py``.
   * - DR-42
     - (DR-22) Reset and clock leaves are full at eight loads, so a metal-only change that adds flops must
       join a full leaf or a trunk net.
     - fixed
     - Each cluster's reset buffer is built into its reset tree beside the leaf buffers, and its clock
       buffer takes the slot of a spare flop on a leaf that the tree builder made for the cluster's spare
       flops. Both drive nothing in the base. scan_en gets no spare buffer, because spare flops do not join
       chains (specification, section Spare cells).
     - ``make layout_check`` (counts of every kind, buffers included); ``make spare-trial`` on the routed
       database: every cluster's spare flops hooked up, 0.04 to 0.25 ns after their neighbours' clock,
       recovery slack 2.61 ns or more, no tree net over eight loads.
   * - DR-43
     - (DR-23) Taking the ECO rounds' extra 0.06 ns mbist margin out on one macro's agreement could leave
       another macro short.
     - cause fixed; margin kept
     - The ECO rounds extracted with the layout tool's own extractor, which reads 4.8% more capacitance on
       signal nets and 11 to 17% more on clock nets than sign-off's extractor from the same rules. The
       finishing stage and every ECO round now time on sign-off's extractor (``flow/rcx_extract.tcl``). On
       the record run's database the last round's timing and sign-off's agree within 0.005 ns at every
       BIST input of the 24 macros at both corners, except five ``A_BIST_MEN`` setup checks that sign-off
       reads up to 0.021 ns worse at the slow corner (the timers' handling of a gate whose other input is
       held by case analysis). That is over the 0.01 ns that taking the margin out needs, so the 0.06 ns
       stays.
     - ``make mbist-compare`` on the record run of ``2b9390c``: MBIST COMPARE FAIL at 0.021 ns (slow) and
       0.008 ns (fast) over 1,308 pins a corner; on 1.2's database before the fix 0.106 and 0.044 ns. Its
       tests in ``tests/scripts``. On release 1.6's record run of ``4007a87``: FAIL at 0.044 ns (slow, the
       ``A_BIST_MEN`` setup of banks 4 and 5, sign-off 2.511 ns against the round's 2.556 ns) and 0.014 ns
       (fast), inside the 0.06 ns margin that the rounds keep.
   * - DR-44
     - (DR-24) Channel cells stand about 1,500 um from open logic area, so a distance over all cells cannot
       fail on a bad pitch.
     - fixed
     - The distance is measured on cells outside the macro channels (tile column with its input strip, the
       bank block) and held to 250 um (234 um measured). Channel cells are printed apart (1,141 um), and the
       specification gives them a statement of their own.
     - ``make layout_check`` and its test with a cell far from every cluster.
   * - DR-45
     - (DR-25) The bench lets three sign-off mutants survive, so an RTL warning fix could change function
       unseen.
     - fixed
     - The only RTL change (``forward_load`` declared ahead of its use) left the synthesized netlist byte for
       byte 1.2's. 1.2's netlist, rebuilt from ``8ed5f56``, is proved equal to 1.3's RTL.
     - ``make equiv-release12``: exit 0 in 40 s. The locked bench passed with 5,269 tile cycles.

Release 1.4 plan
----------------

The plan review's section Release 1.4 plan gives five cases for revision 3 as a metal-only change, its DR-46
to DR-50. Each is below with its outcome and the test or run that covers it, followed by DR-51, which a run
found. The figures are those of the
record run of the working build (run record Release 1.4: revision 3 as a metal-only change).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-46
     - (plan review DR-46) A record flop copied from the revision 3 netlist loads on its gate's clock; on a
       spare flop clocked every cycle it loads every cycle, so ``LAST_FLAGS[23:17]`` follows the working
       record and shows an abandoned tile's marks.
     - fixed
     - Each of the 21 record flops takes a spare ``mux2`` that holds it, selected by its gate's existing
       enable net through a spare ``buf_8`` (the working record's select also takes the frame decode).
       The 22 multiplexers count in the fit.
     - Sign-off ``rtl`` (passes) and ``frozen``; the revision 3 bench on the changed netlist (``make
       bench-netlist``), whose abandon and threshold cases read an abandoned marked tile; ``make
       gate-slack-final`` on the final database; sign-off ``equiv`` against revision 3's ECO netlist, whose
       copied record flops sit behind the RTL's gates, proves the multiplexers as their enables.
   * - DR-47
     - (plan review DR-47) The locked cases hold the expected ``LAST_FLAGS``, so unlocking only the bench
       leaves ``lock`` or the bench failing.
     - fixed
     - ``tb/`` and ``tests/cases/`` changed together. Four expected words changed, only in bits 23:16:
       clamp tile 0 (frames 1 to 7, 0x0000cc00 to 0x00fecc00), contrast tile 0 (frames 2 to 7, 0x00000000
       to 0x00fc0000), edges tile 0 (frame 4, 0x00000000 to 0x00100000) and edges tile 2 (frames 1 to 7,
       0x0000fe01 to 0x00fefe01). A new case, threshold, has no revision 2 version. The bench's removed
       lines are the ID value (0x5753_5202) and the masks and W1C values that treated bit 4 of
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` as reserved; each check stays with the revision 3 value, and the
       CLAMPED race moved into a task shared with bit 4.
     - Sign-off ``lock`` and ``bench`` on revision 3; ``make cases`` reproduces the files.
   * - DR-48
     - (plan review DR-48) A cone copied from the revision 3 netlist rebuilds whole read multiplexers,
       about 50 ``a22oi`` for bits 17 to 23 alone.
     - fixed
     - The change joins each new term at the base net that already carries the needed function, found by
       simulating the base netlist, and builds only the new registers' next-state logic from spares: 110
       spares in all, two ``a22oi``. A first search drew mostly the addresses of interest and took a decode
       that was right only where revision 2 read it; every search now runs through all addresses, words
       and frame counts.
     - The change's record (spares by kind and cluster, joins); sign-off ``frozen`` (no cell added,
       removed, resized or moved) and ``rtl``.
   * - DR-49
     - (plan review DR-49) Correcting the spare mix in the flow's settings alters the rebuilt base, whose
       fingerprint then misses 1.3's release build.
     - fixed
     - The settings and the specification's table keep the base's mix. The change fitted in the six
       register file and sequencer clusters, so no new mix is proposed.
     - ``make base``: FINGERPRINT MATCH against release 1.3's release build.
   * - DR-50
     - (plan review DR-50) The clock report fails on any spare flop that a clock reaches, and the skew limit
       with 0.1 ns kept is 0.5 ns against 1.3's 0.370 ns.
     - fixed
     - The clock report, reset sources, the floorplan check, spare removal, the power profile and spare
       leakage tell spares in use from free ones by the change's list; each was seen to fail on a flop
       clocked from a full leaf, a trunk or another cluster, a reset from the other domain and an unlisted
       spare in use. The clock report read on the changed layout before the first sign-off run: clk skew
       0.370 ns and insertion 2.360 ns, the 21 new clk flops at 2.187 to 2.317 ns; ``axil_aclk`` skew
       0.169 ns, insertion 2.397 ns at a new flop; crossing skew 0.252 ns.
     - ``make checks`` on the final database; the checks' unit tests and the hookup runner on 1.3's
       database.
   * - DR-51
     - (found by the record run of ``3938154``, not in the plan review) Sign-off ``equiv`` of the changed
       layout against revision 3's full resynthesis leaves 22 bits of ``u_solver.product_1`` undecided:
       the layout keeps 1.3's multiplier, and revision 3's synthesis built both products anew, since the
       products follow the whole design's timing aim.
     - fixed
     - ``files.synth`` is revision 3's ECO netlist (``make eco-netlist``): 1.3's synthesized netlist with the
       cones of the 24 new and 10 changed registers copied from revision 3's synthesized netlist. The
       registers are found by simulating both netlists with the addresses, the write word and the frame
       count run through all values.
     - Sign-off ``equiv`` (every item proved) in the record and release runs and in CI; sign-off ``rtl``
       against revision 3's RTL; ``make equiv`` for revision 3's full synthesis; the ECO script's unit
       test, which shows it refusing a register that the new netlist lacks.
