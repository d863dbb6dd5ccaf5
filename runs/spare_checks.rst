Own checks on the first database with spare cells
=================================================

Release 1.3 adds 72 clusters of spare cells in the place stage (``flow/spares.tcl``). We ran every own check
that counts or pairs cells, registers or chains on the first 1.3 trial, saw which ones the spares broke, and
changed those. The database was the trial's placement (``pnr/results/4_place.{def,v,odb}`` and
``scan_chains.txt``), its routed and ECO'd layout (``route/7_eco.{def,v,odb,spef}``, with ``4_cts.odb`` and
the route stage's copy of the placement for the gate slack) and its synthesized netlist, all copied aside
from the build of ``52a1530`` before the runs. Release 1.2's figures are from its release run.

Each check was run once with the scripts of ``52a1530`` and once with the changed ones, with the make targets
of ``scripts/checks.mk`` and ``tools/tools.mk`` (``CHECK_NETLIST`` and ``LAYOUT_DEF`` at their defaults, which
pick the routed files). The gate slack ran ``flow/gate_slack.tcl`` directly on four cores with the variables
that ``make gate-slack`` sets, since that target would have rebuilt the tree.

What the spares broke
---------------------

Every spare flop is a scan cell (``sg13g2_sdfrbpq_1``) whose clock, data and scan pins sit on a tie-low net
and whose reset sits on a tie-high net. Outputs are open. That is enough to fail three checks and to skew a
fourth.

- The floorplan check counts every scan cell in the DEF against the chain report and found 15,992 scan cells
  for 15,680 chained ones.
- The reset source check follows each register's clock back to a port and found a constant behind 312 of
  them, which it reports as undecided.
- The clock report counts register clock pins that no clock reaches and found 312 of 17,097.
- The power profile listed each spare flop as a register group of its own.

The layout equivalence passed with the spares in, which we had not expected. Its report shows why: 16,949
registers paired and 312 registers of the layout netlist unpaired, because no compare point reads them. The
verdict line does not say so.

Scan shift, reset X propagation and the gate enable slack do not look at the spares. The chains hold none,
the spare flops stay unknown in the four-state run without reaching an output, and no spare hangs behind a
clock gate. Their results did not change with the new scripts.

Fixes
-----

Each check now finds the spares by name (``spare_<cluster>_<kind>_<index>``) and leaves one out only after it
has seen it tied off on the tie nets of its own cluster. A spare that is wired any other way fails the check.

- ``scripts/check_floorplan.py`` checks the spares in full: names and cells, the kinds of each cluster against
  ``spare_mix`` (twice over the register file and sequencer), tie cells and their fanout, every input tied,
  every output open, no spare flop in a chain or on a clock net, and the reach. The macro channels are the
  tile column with the input strip west of it, over the whole core height, and the bank block out to the
  north and east core edges. Cells there are measured apart and printed as information.
- ``scripts/drop_spares.py`` takes the spares and their tie cells off the copy of the layout netlist before
  the layout proof, and refuses a netlist in which one is in use. The proof then has to end with every
  register paired. ``make equiv-layout-faults`` runs the proof on two broken copies, and CI runs it too.
- ``scripts/reset_sources.py``, ``scripts/clock_report.tcl`` and ``scripts/power_profile.py`` count the
  spare flops apart.
- ``make spare-leakage`` (``scripts/spare_leakage.tcl``) reports the spares' leakage by kind.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2
     - 1.3 trial, scripts of 52a1530
     - 1.3 trial, changed scripts
   * - floorplan and scan (``make layout_check``)
     - PASS
     - FAIL, 15,992 scan flops against 15,680 chained
     - PASS, 0 failed; 15,680 scan flops besides 312 spare flops; reach 232.8 um of 250 (111,509 cells);
       channels 1,139.4 um (8,758 cells)
   * - layout equivalence (``make equiv-layout``)
     - EQUIVALENT
     - EQUIVALENT (exit 0), 312 registers unpaired
     - EQUIVALENT (exit 0), 16,949 paired and 0 unpaired; 3,894 spare cells removed; 33 s with the first step
   * - reset sources (``make reset-sources``)
     - PASS
     - FAIL, 312 undecided
     - PASS, 16,644 registers of clk and axil_aclk judged, 312 spare flops left out
   * - clock report (``make clock-report``)
     - PASS, clk 2.478 ns, skew 0.320 ns; 16,785 clock pins
     - FAIL, 312 of 17,097 clock pins reached from no clock port
     - PASS, clk 2.682 ns, skew 0.445 ns; 16,785 clock pins, 312 spare flops left out
   * - scan shift (``make scan-shift``)
     - PASS, 1,033 to 1,034 and 173
     - PASS, 1,033 to 1,034 and 173
     - unchanged script
   * - reset X (``make reset-xprop``)
     - PASS on RTL and both netlists
     - PASS on RTL and both netlists
     - unchanged script
   * - gate enable slack (``flow/gate_slack.tcl``)
     - 0.832 ns placed, 0.128 ns on the tree
     - 0.731 ns placed, 0.156 ns on the tree, 200 gates
     - unchanged script
   * - power profile (``scripts/power_profile.py``)
     - not run
     - 711 groups, 17,061 bits
     - 399 groups, 16,749 bits, 312 spare flops left out; saving estimate 33.58 mW

The clock insertion and skew and the gate slack differ from 1.2 because the layout is new, not because of
the checks. Both are within their limits. The power profile read a sign-off power run of the routed trial
(``signoff run signoff/woolly_srs.toml --only power -j 4 --out build/signoff_power``), which passed with
179.54 mW on the peak window.

Bad inputs
----------

Every change was seen to fail on a bad input. The unit tests in ``tests/scripts`` hold the small cases (15
for the floorplan check, 11 for the spare removal, 5 for the reset sources, 3 for the power profile). On the
full database:

.. code-block:: text

    # routed DEF with spare_c00_flop_0/CLK moved onto clknet_leaf_28_clk and a functional flop's CLK onto
    # spare_c00_tie_lo_0 (tests/scripts/bad_inputs/move_pin.py)
    FAIL: 1 of 16786 register clock pins reached from no clock port, first u_sequencer.error_count[7]$_DFFE_PN0P_/CLK
    FAIL: 1 spare clock pins on a clock, first spare_c00_flop_0/CLK
    FAIL  each spare tie net driven by its own tie cell, with 1 to 8 spare loads of its cluster (1 not)
    FAIL  every spare input tied, RESET_B high and the rest low (1 not)
    FAIL  no spare clock pin on a clock net (1 of 312)

    # make equiv-layout-faults on the routed netlist
    used_spare: spare removal exit 1, equivalence exit 1
    swapped_gate: spare removal exit 0, equivalence exit 1

In ``used_spare`` the output of ``spare_c00_nand2_0`` drives input A of a functional NAND2, so the spare
removal refused it and the copy went to the checker with its spares in. In ``swapped_gate`` that NAND2 is a
NOR2. Both ended NOT-EQUIVALENT with counterexamples at ``m_axis_tdata``. The target also failed, as it
must, when told that the spare removal would accept the first copy, and the paired check failed on the
report of the proof with the spares left in (0 and 312 unpaired).

Spare cells
-----------

Counts and areas are from the placed DEF and the LEF, and leakage is from ``make spare-leakage`` at the
sign-off power corner (typical, 1.2 V, 25 C). The timing session takes the leakage at the library's default
state probabilities. The sign-off power run, which reads the tied pins' activity, gives 0.778 uW for the same
cells.

=======  =======================  =====  =========  ============
kind     cell                     cells  area um2   leakage nW
=======  =======================  =====  =========  ============
flop     sg13g2_sdfrbpq_1         312    19,813.2   212.90
nand2    sg13g2_nand2_1           312    2,264.4    15.31
nor2     sg13g2_nor2_1            312    2,264.4    27.17
inv      sg13g2_inv_2             312    2,264.4    27.17
mux2     sg13g2_mux2_1            312    5,660.9    69.72
nand3    sg13g2_nand3_1           156    1,415.2    10.68
aoi21    sg13g2_a21oi_1           156    1,415.2    14.45
aoi22    sg13g2_a22oi_1           156    1,698.3    15.31
oai21    sg13g2_o21ai_1           156    1,415.2    12.72
xor2     sg13g2_xor2_1            156    2,264.4    30.35
xnor2    sg13g2_xnor2_1           156    2,264.4    18.76
buf      sg13g2_buf_8             156    3,679.6    123.22
delay    sg13g2_dlygate4sd3_1     156    2,547.4    63.93
clock    sg13g2_buf_8             78     1,839.8    61.61
reset    sg13g2_buf_4             78     1,132.2    29.86
tielo    sg13g2_tielo             858    6,227.0    49.63
tiehi    sg13g2_tiehi             72     522.5      4.18
total                             3,894  58,688.6   786.97
=======  =======================  =====  =========  ============

72 clusters hold them, six of them with the mix twice over the register file and sequencer. The spare checks
of the floorplan check also pass on the routed DEF, so the tree, repair and ECO rounds left the spares as
the place stage made them.

Not run
-------

The sign-off command was run for power alone. The supply EM, IR and trunk checks were not run on the trial,
since they do not count cells or registers. The floorplan check's other items fail on a routed DEF (fill
counted in the utilization, and 32 lane registers out of the band, 42 on release 1.2's routed DEF), which is
not its input.
