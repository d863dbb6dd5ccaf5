Release 1.1: clamp flags as a functional ECO
============================================

Revision 2 of the register interface adds a CLAMPED flag per frame to ``LAST_FLAGS[15:8]``, the CLAMPED
interrupt in ``IRQ_STATUS[3]`` and ``IRQ_ENABLE[3]``, and ``ID`` 0x5753_5202. It went into the routed 1.0
database (``build/route/7_eco.odb``) as a functional ECO, without a new placement or clock tree. The
figures below come from the runs in the working build at commit ``15c178f``, where ``make eco`` rebuilt
1.0 from its committed files and both sign-off configurations ran in full. The release run of ``c9cf611``
(``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout) gave the same figures, to the last digit
that the reports print, and SIGNOFF PASS for both configurations.

The patch
---------

``eco/clamp_flags/rtl.patch`` changes four RTL files by 46 lines added and 11 changed. Synthesis of the
patched copy with the 1.0 script gave 105,475 cells against 105,244 and 16,713 registers against 16,688.

``scripts/netlist_patch.py`` plans the patch. It simulates both the new netlist and the routed netlist
(``7_eco.v``) on the same random values at their common leaves (ports, register, macro and clock gate
outputs), with 6,144 patterns in blocks that hold a leaf at 1 with a probability from 0.01 to 0.99. A sink
changed where its values differ or its cone reads a new register. Nets whose values and leaves agree are
taken to be the same, so a changed register's cone is copied only down to the nets that the layout has.
New cells go to free sites near the mean of what they join, with every start cell held. The flow stage
(``flow/func_eco.tcl``) adds them, sweeps what no pin reads any more, and routes the changed nets again.

=================================  ==========================================================
sinks changed                      11: ``s_axil_rdata`` bits 0, 1, 3 and 9 to 15, and ``irq``
new registers                      25 scan flops: 1 in the solver, 21 in the sequencer, 3 in the register file
gates copied from the new netlist  194, mostly the read multiplexer of the changed data bits
buffers split off full nets        25, each taking one start load with it (15 of them on reset leaves)
cells swept                        146 (41 a22oi_1, 41 inverters, 16 buffers, 5 hold cells and the rest)
hold buffers of the ECO rounds     19 (11 in mbist, 7 in shift, 1 in func), and one resize
nets routed again by the stage     557
=================================  ==========================================================

The sign-off command's ``frozen`` check reads the change as ``cells_added=263 cells_removed=146
cells_resized=1 cells_moved=0 nets_rerouted=928``, within the goals of 400, 300 and 1,500 cells and nets
that the specification's section Release 1.1 ECO gives. Ports, pins, pin order and outline are unchanged,
no start cell moved, and the clock tree is the start's with the 25 new flops on existing leaves.

The new flops joined chains 4 to 8 (clk) and 15 (``axil_aclk``), which grew from 1,030 to 1,032, 1,032,
1,036, 1,034 and 1,038, and from 170 to 173 flops.

Before and after
----------------

Both columns come from full sign-off runs and ``make checks`` on the same build.

================================  ========================  ========================
figure                            1.0 (``7_eco``)           1.1 (``8_eco``)
================================  ========================  ========================
sign-off verdict                  SIGNOFF PASS, 30 checks   SIGNOFF PASS, 30 checks
setup, worst mode and corner      +0.144 ns                 +0.144 ns
hold, worst mode and corner       +0.088 ns (shift, fast)   +0.095 ns (shift, fast)
clk insertion, skew               2.163 ns, 0.220 ns        2.163 ns, 0.220 ns
clk/axil_aclk crossing skew       0.164 ns                  0.160 ns
trunk nets at double width        724 of 724                724 of 724
static IR, VDD and VSS            0.998%, 1.193%            0.999%, 1.193%
(at 1.25 x peak)
power, workload run               233.86 mW                 234.08 mW
EM, Metal5 strap over an SRAM     1.5%                      1.5%
EM, VDD rails                     2.1%                      2.0%
EM, VSS rails                     3.0%                      2.9%
EM items over the limit           0                         0
router DRC, sign-off DRC and LVS  0, PASS, PASS             0, PASS, PASS
placed cells without fill         139,831                   139,948
================================  ========================  ========================

From ``build/signoff/woolly_srs_clamp_flags``:

::

   PASS  frozen       7 of 7 items passed, 629 s
   PASS  slack        60 of 60 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 314 s
   PASS  rtl          7 of 7 items passed, 1305 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS woolly_srs_clamp_flags: 30 passed; not applicable: rebuilt, levels, faults, record

``make clamp-em-compare`` pairs 1,177,682 grid items of the two runs. The rails lost the most where new cells
sit on them, near the register file in the south, and none came near its limit there:

::

   VDD rail Metal1 (880.2500 105.8400)-(880.5100 105.8400): 98.4 -> 36.1
   VSS rail Metal1 (1274.2950 79.3800)-(1274.5300 79.3800): 99.3 -> 46.1
   VDD rail Metal1 (1141.8700 30.2400)-(1142.1300 30.2400): 92.7 -> 46.3
   items over the limit after: 0

The thinnest margins stay where 1.0 had them, on the macro strap beside the VDD tap at W/2 and on rails near
the fed spine ends, which the ECO did not touch.

Attempts
--------

The first plan compared nets by simulated values alone and found 4 changed sinks. The bits of
``LAST_FLAGS[15:9]`` were missing, because the read address of that word came up too rarely in random
patterns for the new flags to show. A sink now also counts as changed when its cone reads a new register.
Comparing the leaves of each cone as well flagged three more registers (``u_fetch.issue_group[1]`` and two
of ``u_splat.step``) whose cones synthesis had built with a redundant leaf, so the leaves are used only to
match nets, where a mismatch costs a copied gate and not a wrong patch.

The first layout trial connected each new flop to the copy of its reset net whose driver lay nearest. Those
were trunk nets of the reset trees, because every leaf already drives eight pins, the library's fanout
limit, and the new flops' recovery checks failed by up to 4.755 ns behind buf_1 trunk buffers at the slow
corner. Every other path met timing. The legalizer had also moved new flops up to 314 um, since the
averaged places fell in full rows next to the register file.

The second trial split a buffer off the nearest full copy of a net (moving one start load to it) and placed
the new cells on free sites in the plan. Its site map took one row per level, but the rows beside the
macros come in segments, so the map was wrong and the legalizer still moved cells up to 182 um. With the row
segments read from the DEF, the third trial placed every new cell where the plan put it (0 um moved), met
setup and hold in every mode at the flow's own figures (setup +0.057 ns and hold +0.065 ns before the
rounds, the same as 1.0's +0.057 ns afterwards) and routed with no violation. That is the committed stage.

Not checked
-----------

The unit testbenches and the mutant proofs run on the 1.0 tree in CI, not on the patched copy; they passed
on the patched copy when the revision 2 bench was written. The equivalence of the ECO's netlist with the
patched RTL is proved by ``make clamp-equiv`` in CI and by sign-off's ``equiv`` and ``rtl`` checks.
