Power recovery: release 1.2
===========================

Release 1.2 folds the 1.1 ECO into the RTL and spends a new layout on power and supply EM margin, with the
function of revision 2 unchanged and the 1.1 footprint kept. This record holds the peak window and the
measurement of 1.1 on it, where the power went, each gated run with its figures (the failed ones included),
and the 1.1 against 1.2 table. Every figure names the run that made it. The runs are these:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it is
   * - ``release_c9cf611``
     - the release run of release 1.1 (``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       ``c9cf611``), over the whole workload run
   * - ``peak_11``
     - sign-off ``power`` and ``ir`` with the peak window on that same 1.1 database (``--only``, each with its
       own ``--out``), then ``make supply-em`` on the ``ir`` output with the ``power`` output as its basis
   * - ``gated_1`` to ``gated_8``
     - the re-spin's layouts through the ECO stage (``make eco``), each judged by the route gate, the flow's
       clock report and, where it came that far, sign-off ``power`` and ``ir`` with the window (``--only``)
       and ``make supply-em``
   * - ``signoff_1v2``
     - the first full sign-off of the re-spin (``make signoff``) on the database of ``gated_6``, with the own
       checks
   * - ``gated_9``, ``gated_10``
     - ``gated_6``'s flow rebuilt from the tree on (its database before the ECO rounds came out identical),
       with the fanout mend in the ECO rounds; ``gated_9`` had a trial with the mend in the last round alone
   * - ``gated_11``
     - the whole flow again from the floorplan with 1.1's pin places and the clone's trunk rule; the release
       database

The peak window
---------------

The specification defines the peak as the sustained stacking workload, with estimation and splatting
overlapped and the input stream full. Sign-off ``power`` had averaged the whole workload run: power-up,
programming, four tiles and an idle tail of 2,000 cycles. The window now runs from the clk edge that takes the
first header of the second tile to the edge that takes the last output beat of the last tile. ``make
peak-window`` runs the bench's workload wrapped in ``tests/peak_window/srs_peak_window.sv``, which prints the
cycles that the bench's stream source and sink record, and ``scripts/peak_window.py`` turns them into times
and checks that the sign-off configuration states them:

.. code-block:: text

    header of tile 1 taken at cycle 5368, last beat of tile 3 at cycle 20793
    from_ns = 33553.125
    to_ns = 129959.375
    PEAK WINDOW PASS: signoff/woolly_srs.toml states this window

The window is 96,406 ns of the run's 143,317 ns. Sign-off reports it as ``activity is counted from 33553.1 to
129959 ns of the run's 143317``. From here on the window is part of the workload's definition for power, IR
and EM.

Release 1.1 at the peak
-----------------------

.. list-table:: Release 1.1, whole run against peak window (typical corner, 1.2 V)
   :header-rows: 1

   * - Figure
     - whole run (``release_c9cf611``)
     - peak window (``peak_11``)
   * - power (mW)
     - 234.08
     - 255.62
   * - macros
     - 72.32
     - 80.23
   * - sequential
     - 93.59
     - 101.26
   * - clock
     - 35.28
     - 37.43
   * - combinational
     - 32.90
     - 36.69
   * - static IR, sign-off (worst % of 1.2 V)
     - 0.95
     - 1.04
   * - static IR, VDD / VSS worst (mV, sign-off)
     - 9.6 / 11.5
     - 10.4 / 12.4
   * - static IR at 1.25 x, VDD / VSS worst (%)
     - 0.999 / 1.193
     - 1.085 / 1.296

The peak window draws 9.2% more than the whole run. Supply EM at 1.25 times the windowed current, thinnest
item of each kind against 60% of the technology LEF's DC limit:

.. list-table:: Release 1.1, thinnest EM margin of each kind at 1.25 x
   :header-rows: 1

   * - Kind
     - whole run (``release_c9cf611``)
     - peak window (``peak_11``)
   * - VDD rail (Metal1)
     - 2.0%
     - **-6.9%** at (519.4, 1844.6)
   * - VSS rail (Metal1)
     - 2.9%
     - **-3.9%** at (532.1, 487.6)
   * - VDD macro strap (Metal5)
     - 1.5%
     - **-7.5%** at (1494.5, 1968.1)
   * - VSS macro strap
     - 43.4%
     - 38.2%
   * - VDD / VSS core strap
     - 36.1% / 50.1%
     - 30.9% / 45.7%
   * - via arrays (worst: VDD TopVia1)
     - 33.3%
     - 27.1%
   * - TopMetal1 straps, spines, tap pins (worst)
     - 83.9%
     - 82.5%

At the peak, 17 items of 1.1 are over the limit: the VDD macro strap at (1494.5, 1968.1) (5.16 mA, 1.29
mA/um against 1.2) and 16 rail segments, 4 on VDD and 12 on VSS (``SUPPLY EM FAIL: 17 items over the limit (1
balanced, 16 unbalanced)``; the rail segments' bound from their feeds passes at 11.0%, but the verdict is a
failure). Release 1.1's supply EM holds at the run-average current and not at the specification's peak.
This is an open item of release 1.1; release 1.2 fixes it.

Where the power went
--------------------

``scripts/power_profile.py`` reads a sign-off power run's instance power and activity. For each register
group (a register of the RTL, bits and array rows together) it gives the fraction of the window's cycles in
which the group's clock pins see an edge, the fraction in which its output holds, and the saving that gating
it in the cycles in which it is clocked and holds would give. A register's clock cost per edge comes from
registers that are clocked in 95% of the cycles or more and never change: 7.03 uW for ``sg13g2_sdfrbpq_1`` and
8.55 uW for the plain ``sg13g2_dfrbpq_1`` capture registers at 160 MHz, so a register's power is nearly all
clock. Release 1.1 on the window (``peak_11``), by unit:

.. code-block:: text

    g_bank[*]                      4631 cells   92.91 mW   (the 12 bank SRAMs 67 mW of it)
    (logic without a unit name)  229599 cells   71.49 mW   (synthesis's gates, clock and reset trees)
    g_lane[*]                      5250 cells   36.23 mW
    u_fetch                        2361 cells   17.30 mW
    u_sequencer                    1152 cells    6.94 mW
    u_splat                        1084 cells    6.66 mW
    u_reference, u_current_a, u_current_b   13.94 mW   (their SRAMs 5.6 mW)

The largest register groups by saving (of 60.82 mW if every clocked cycle in which a register holds were
gated):

.. code-block:: text

    saving mW  bits clocked  holds  group
        2.802   384   1.000  0.854  g_bank[*].u_bank.u_sram.g_capture[*].u_capture
        2.613   384   1.000  0.968  g_bank[*].u_bank.forward_data
        2.257   384   1.000  0.836  g_bank[*].u_bank.write_data
        1.575   224   1.000  1.000  u_sequencer.finished_shifts
        1.575   224   1.000  1.000  u_sequencer.last_frame_shifts
        1.276   320   0.660  0.907  g_lane[*].u_lane.sum_c        (sum_a, sum_b alike)
        1.238   320   0.660  0.890  g_lane[*].u_lane.sum_out
        1.207   216   1.000  0.795  g_bank[*].u_bank.update_sum
        1.167  1024   0.166  0.996  u_normalizer.queue[*]
        0.910   384   0.660  0.677  u_fetch.ref_below            (four more line registers alike)

The estimator's clock gate was open 66% of the window, the splat's 66% and the normalizer's 17%; the banks,
the sequencer and the 24 macros with their capture registers had no gate at all. The lanes' valid was high
only 34% of the window, so in half of the estimator's clocked cycles every lane register took data that no
one used, and the line registers of the fetch rotated in the 14% of the window in which no sweep worked. The
SRAMs' clock pins draw energy at every edge, access or not, and their capture registers load every cycle
while the macros are read in well under half of them.

Gating: what changed
--------------------

Synthesis's clock gating of register enables (``set_clock_gating -cells sg13g2_slgcp_1``) was tried first
on the folded RTL. On this design it gates only the ``axil_aclk`` register file: its note reads ``22 clock
gates for 126 bits`` on the folded RTL and ``16 clock gates for 90 bits`` on the final one, and it leaves every
``clk`` enable with its multiplexer. It stays in the synthesis script for those. Everything of ``clk`` is
gated in the RTL through ``srs_clock_gate``, on the load enables that the design states, with ``scan_en`` as
every gate's test enable:

.. list-table::
   :header-rows: 1
   :widths: 30 40 10 20

   * - Group
     - Enable
     - Gates
     - Run
   * - each lane stage's data (stages 1 to 6)
     - ``pixel_valid``, then the stage valids
     - 48
     - ``gated_1``
   * - each lane's sums
     - ``pass_clear | valid_6``
     - 8
     - ``gated_1``
   * - the fetch's hold and line registers
     - ``work_active`` (they are reloaded before use in every sweep)
     - 1
     - ``gated_1``
   * - seven register groups of each bank (read, capture and update addresses, update data, forward,
       sweep address, write address and data)
     - each stage's own enable
     - 84
     - ``gated_1``
   * - the sequencer's tile, coarse, estimate, finished and last records
     - ``accept_tile``, a header, an estimate, ``norm_go``, ``norm_done``
     - 5
     - ``gated_1``
   * - each lane's sum output and the solver's three adder-tree stages
     - the cycles that feed the tree, then each stage's valid
     - 11
     - ``gated_2``
   * - each SRAM with its capture registers
     - an access, the cycle after a read, or the MBIST select
     - 24
     - ``gated_4`` (``gated_3`` gated the captures alone)

No gate compares a register's data with its value. The one-bit valid and enable registers run free.

Runs
----

.. list-table:: Each gated run (figures from the run named; power and EM on the peak window)
   :header-rows: 1
   :widths: 10 34 9 15 14 18

   * - Run
     - What changed
     - power mW
     - route gate: slow setup / hold, mbist slow setup (ns)
     - clk insertion / skew (ns, slow)
     - thinnest EM margin
   * - ``gated_1``
     - the RTL gates above but the solver's and the SRAMs'; synthesis's gates; the floorplan's fill guard an
       upper bound; the scan stage joins synthesis's tied-off test enables to ``scan_en``
     - 215.32
     - 0.002 / 0.288, 0.002
     - not kept
     - VSS rail **-0.9%** (a capture row of ``u_current_b.u_sram_0``), VDD macro strap 5.4%, VDD rail 11.5%
   * - ``gated_2``
     - the solver's readout gates; the scan stage joins only tied-off test enables, not those that reach
       ``scan_en`` through synthesis's buffers
     - 210.86
     - 0.005 / 0.342, **-0.001** (a recovery path from the core reset)
     - 2.644 / 0.361
     - VDD macro strap 6.1%, VDD rail 7.9%, VSS rail 22.3%
   * - ``gated_3``
     - the capture registers of each SRAM behind a gate below their tree's root, driving their leaves;
       the ECO rounds keep 0.02 ns of setup margin
     - 204.32
     - 0.026 / 0.248, 0.026
     - **3.107 / 1.412**: captures 0.87 to 0.90 ns after their macros
     - not run
   * - ``gated_4``
     - one gate for each SRAM and its capture registers, ahead of the capture root, three levels above the
       gate's place in the built tree
     - not run
     - 0.022 / 0.354, 0.022
     - **3.022 / 0.602**
     - not run
   * - ``gated_5``
     - the tree builder sees only the gates, with their loads held off while it builds
     - not run
     - 0.084 / 0.370, 0.084
     - **3.081 / 0.626**
     - not run
   * - ``gated_6``
     - the bank's capture-address gate renamed, since the held-off loads had matched it by name; the SRAM
       gates four levels up
     - 180.29
     - 0.032 / 0.294, 0.032
     - 2.732 / 0.467
     - VDD rail 16.2%, VDD macro strap 23.2%, VSS rail 24.4%
   * - ``gated_7``
     - from ``gated_6``'s placement: a capture gate whose net is full takes the next level down
     - not run
     - 0.044 / 0.292, 0.044
     - 2.874 / **0.589**
     - not run
   * - ``gated_8``
     - the same, the nearest level with room upwards first
     - not run
     - 0.023 / 0.372, **-0.069**
     - 2.829 / **0.553**
     - not run

What each failure showed, and the fix that went into the next run:

- ``gated_1``: the rails are thinnest under rows of capture registers, which load every cycle; a VSS rail
  stretch of 150 um under 13 capture registers of ``u_current_b.u_sram_0`` and their root buffer carried
  0.267 mA. The capture registers were not gated yet.
- ``gated_2``: mbist missed by 1 ps on the router's own timing, because the ECO rounds repaired to a margin
  of 0. With 0.02 ns kept they end above it (``gated_3`` onwards). Release 1.0 had closed at 0.001 ns there.
  The VDD macro strap at (1494.5, 1968.1) is the Metal5 strap that joins the spine at the tap at x = 1482 to
  the bank column; it feeds the bank SRAMs and their capture rows, whose power gating had not touched.
- ``gated_3``: the gate under the root drove six leaf buffers across half a macro's width, so the capture
  registers came 0.87 to 0.90 ns after their macros, and the paths out of them lost that time. The macro and
  its capture registers then went behind one gate ahead of the root, so both keep their relation; the
  macro's clock is needed only at an access, and its output changes only then.
- ``gated_4``: the builder balanced the gates' subtrees before the flow rebuilt them, which raised the
  insertion to 3.022 ns, and the rebuilt capture branches came early. Their loads were held off the
  builder in ``gated_5``.
- ``gated_5``: the latest sinks (3.08 ns) were the bank's capture-address registers, whose gate's name
  (``u_capture_gate``) had matched the held-off loads and which were left behind it without a tree; and with
  the gate three levels up, the capture registers still came 0.05 to 0.38 ns after the median register
  (2.59 ns). The bank's gate is ``u_capture_addr_gate`` now, the hold-off finds the gates through the macros,
  and the gates hang four levels up, about 0.2 ns earlier.
- ``gated_6``: the first full sign-off (``signoff_1v2``) failed ``electrical`` alone, besides the ``record``
  comparison with 1.1's figures: the gates of banks 0 to 3 had all taken one tree net four levels up, and its
  buffer drove ten loads against the library's eight. Its own checks (scan shift, reset X, reset sources,
  clock report with 2.497 ns insertion and 0.413 ns skew, trunk check, supply EM with every kind at 16.2% or
  more, IR) all passed.
- ``gated_7`` and ``gated_8`` chose another level for a gate whose net was full. Two banks' capture registers
  then came 0.2 to 0.3 ns after the others, or mbist missed by 0.069 ns, a new tree each time. The tree of
  ``gated_6`` stays, and the last ECO round clones the driver of a clock net over the fanout limit: a buffer
  of the same cell beside it, on the same net, takes half of the loads. Moving loads onto other nets of the
  tree was tried first: no net with room lay within 0.03 ns of arrival closer than 1,000 um, and the nearest
  nets in time were behind other clock gates, where a load would change the function.
- The trial of ``gated_9`` mended the fanout in the last ECO round alone, which repaired the clone's nets on estimates: a
  removal path of ``axil_aclk`` came out 0.045 ns short at the fast corner on the router's timing. The mend
  runs in every round since (the first round finds the net, the later ones find none).
- ``gated_9`` passed the route gate, and its record run failed sign-off ``slack`` in mbist alone: the BIST
  address broadcast from ``u_mbist.bist_addr[6]`` into ``u_current_b.u_sram_2``'s ``A_BIST_ADDR[6]``, a
  chain of weak slew buffers, missed by 0.022 ns where the round's own timing read +0.032 ns. The mbist round
  keeps 0.06 ns more setup margin since, and ``gated_10`` read +0.080 ns there and passed sign-off ``slack``
  (setup +0.142 ns, hold +0.066 ns) and ``electrical``. Its record run then passed sign-off (29 checks, peak
  power 180.37 mW), but two own findings stopped it: the trunk check found the clone's net without the
  trunk rule, and the footprint comparison with 1.1's abstract found 252 of the 286 signal pins moved, since
  the floorplan had left their places to the pin placer, which followed the gated netlist.
- ``gated_11`` places every signal pin where 1.1 has it (a table generated from 1.1's routed DEF), and the
  clone takes its trunk's rule. The placement that followed came out with clk insertion 2.710 ns and skew
  0.353 ns on the flow's report, no net over the fanout limit, and the route gate passed (slow setup +0.084 ns,
  mbist +0.084 ns).

Gate enable slack
-----------------

``make gate-slack`` reports every gate's enable slack in each mode and corner, on the placed design with the
expected gate-to-leaf delay taken off (the gate's own 0.30 ns and 0.30 ns a level at the slow corner, 0.12 and
0.12 at the fast one, fitted to ``gated_2``, whose enables lost 0.67, 0.73, 1.16 and 2.13 ns at the slow corner
from placement to the tree with one to four levels), and again on the built tree. On ``gated_6`` and on the
release database, ``gated_11``:

.. code-block:: text

    gated_6   placed, expected delay   func slow 0.490 (u_current_a.u_sram_3.u_capture_gate)   mbist slow 1.098   shift slow 41.203
    gated_6   built tree               func slow 1.225 (g_lane[6].u_lane.u_sums_gate)          mbist slow 1.225   shift slow 41.196
    gated_11  placed, expected delay   func slow 0.832 (g_lane[0].u_lane.u_sums_gate)          mbist slow 0.832   shift slow 41.840
    gated_11  built tree               func slow 0.128 (u_current_a.u_sram_0.u_capture_gate)   mbist slow 0.785   shift slow 40.982
    fast corner, either run, either point: 2.647 or more

Every gate meets its enable's setup in every mode and corner, so no set behind a gate had to be split or
shrunk for its enable's slack. The thinnest on the release database is an SRAM gate: it hangs four levels
above its place in the built tree, so its enable (the tile buffer's access term) loses those levels too, and
keeps 0.128 ns. The sets follow the enables: a lane stage's 43 to 106 data bits behind one valid bit, a bank
group's 8 to 40 bits behind its stage enable, the fetch's 2,304 line and hold bits behind ``work_active``,
whose register output reaches the gate early, and each SRAM gate's macro clock pins and 32 or 48 capture
registers behind an enable that passes the tile buffer's or the bank's access logic.

Cells, area and fill
--------------------

.. list-table:: 1.1 (its ECO's synthesis and routed database) against 1.2 (``gated_6``; ``gated_11`` has the same netlist)
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - synthesized cells
     - 105,499
     - 101,193
   * - synthesized area incl. macros (um2, synthesis's estimate)
     - 3,662,227
     - 3,628,002
   * - flip-flops
     - 16,713
     - 16,749
   * - clock gates
     - 3
     - 200 (184 in the RTL, 16 from synthesis)
   * - clock tree buffers (routed)
     - 3,732
     - 4,688
   * - routed cells without fill
     - 139,972
     - 136,637
   * - fill of the frozen core at the floorplan / after placement
     - 65.78% / 67.38% (1.0, which 1.1 kept)
     - 65.28% / 67.10%

Gating took 4,306 cells out of the synthesized netlist, mostly the enable multiplexers of registers that now
load behind a gate, and added 197 gates, 24 flops of the SRAM gates' enables and 12 of the banks' capture
enables. The tree added about 950 buffers below the gates.

1.1 against 1.2
---------------

Release 1.2's figures come from the record run of its release database (``gated_11``, ``make signoff
SIGNOFF_FLAGS=--record`` on the tree of ``85521f5``, its views checked again with the fix of ``17a7a23``), whose figures the release run
compares to 2%; 1.1's from ``peak_11``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``peak_11``)
     - 1.2 (``gated_11``)
   * - peak power (mW)
     - 255.62
     - 177.87 (69.6%; goal 217.28)
   * - macros / sequential / clock / combinational
     - 80.23 / 101.26 / 37.43 / 36.69
     - 53.66 / 67.31 / 30.00 / 26.90
   * - static IR, sign-off (worst %; VDD / VSS mV)
     - 1.04; 10.4 / 12.4
     - 0.74; 7.3 / 8.9
   * - static IR at 1.25 x, VDD / VSS worst (%)
     - 1.085 / 1.296
     - 0.761 / 0.927
   * - EM, VDD rail / VSS rail
     - -6.9% / -3.9%
     - 21.9% / 30.2%
   * - EM, VDD macro strap / VSS macro strap
     - -7.5% / 38.2%
     - 24.6% / 56.7%
   * - EM, VDD core strap / VSS core strap
     - 30.9% / 45.7%
     - 50.0% / 60.7%
   * - EM, via arrays (worst)
     - 27.1% (VDD TopVia1)
     - 45.1% (VDD TopVia1)
   * - EM, TopMetal1 straps, spines, tap pins (worst)
     - 82.5%
     - 87.6%
   * - setup / hold, sign-off (ns)
     - +0.144 / +0.095 (``release_c9cf611``)
     - +0.069 / +0.092
   * - clk insertion / skew / crossing skew (ns, ``make clock-report``)
     - 2.163 / 0.220 / 0.160 (``release_c9cf611``)
     - 2.478 / 0.320 / 0.156
