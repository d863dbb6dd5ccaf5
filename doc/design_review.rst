Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding
below has the case that broke the plan, its severity, the change that followed, and the test or run that covers
it. The last column names what exists in this repository. Where a run has not been made yet, it says so.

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
     - Testbench runs ``reset_traffic`` and ``malformed`` pass. Sign-off gate simulation of the synthesized
       netlist passes every run from three random starts and from all ones. The routed netlist has not been
       simulated yet.
   * - DR-06
     - In shift, ``scan_en`` reaches ``scan_out`` through its gate and the two 25 ns budgets use the whole
       50 ns. In func, ``scan_in`` reaches SCD and is timed against 6.25 ns.
     - minor
     - A static ``scan_mode`` pin gates ``scan_in`` and ``scan_out``.
     - The scan shift simulation passes through all 16 chains on the placed netlist. Sign-off timing in
       the three modes waits for a routed design (not run yet).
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
       overflow is 75 (runs ``place_07`` and ``place_24``).
   * - DR-11
     - The slow-corner read path needs most of a 0.3 ns clock lead, which breaks the 0.6 ns skew limit.
     - serious
     - Plain ``sg13g2_dfrbpq_1`` capture registers outside the chains. The lead is at most 0.1 ns.
     - After the tree on the first floorplan (``route_02``) the macro clock pins led their capture
       registers by -0.110 to +0.061 ns, within the 0.1 ns allowed. On ``place_24`` one bank's clock
       arrives about 0.26 ns after its capture registers and its read path misses by 0.17 ns at global
       route (``diag_02``). Extracted read-path slack has not been measured yet.
   * - DR-12
     - The SRAMs alone take about 173 mW, so a 250 mW estimate is low, and a spine sized for it runs at 82%
       of the LEF limit.
     - serious
     - Power estimated at about 320 mW. Taps, spines and via arrays sized for the busiest tap.
     - Sign-off power and IR runs, and the supply EM script (not run yet).
   * - DR-13
     - At 80 um the tile channels need 1,905 of the 1,910 um core height.
     - minor
     - 65 um channels with the capture registers alone. If they overflow, one buffer moves to a second
       column, decided from a congestion map before RTL freeze.
     - Global-route congestion map of the tile channels: 0 or 1 congested cells a channel at 65 um
       (``place_07``). The channels went to 80 um later for the fenced bank lanes, and the tile column
       stays single (1,930 um of the 1,984.5 um core).
   * - DR-14
     - The rail current was worked at 1.2 V without saying so.
     - minor
     - The estimate is stated at the typical corner's 1.2 V.
     - Supply EM and IR scripts print their corner and voltage (not run yet).
