Release 1.4: revision 3 as a metal-only change
===============================================

Release 1.4 puts revision 3 of the registers (the per-frame UNCONVERGED flags of ``LAST_FLAGS[23:16]`` and
``IRQ_STATUS[4]``, ``ID`` 0x5753_5203) into release 1.3's routed layout on its spare cells. Every cell of
1.3, spares and fill included, keeps its master, name and place, so only metal and via masks change. This
record covers how the change was made and the runs that decided it.

The base
--------

``make base`` copies the checkout's files into ``build/base/tree``, takes revision 3's functional diff of
the RTL (``eco/revision3/rtl.patch``, written once by ``make revision3-patch`` from the history and
committed) out of the copy in reverse, and runs the copy's own flow to its ECO stage. The routed DEF and
netlist are then compared with a fingerprint of release 1.3's release build
(``eco/revision3/base_fingerprint.txt``, sha256 and line count outside the header comments, taken with
``scripts/fingerprint.py`` from the release run of ``91278e0``). The first working build matched:

.. code-block:: text

    def c063a90833d5b97b2bff9146bb75f3db8b63126bc269b7403707dee588641b41 2760838
    netlist d09fc079486af843dabfbb98f500f1479cd567585dbe3f174a6a98f37e224875 607201
    FINGERPRINT MATCH against eco/revision3/base_fingerprint.txt

The spare mix in ``flow/settings.tcl`` and the specification's table are the base's and stay as they are,
since a change there would alter the rebuilt base.

The mapping
-----------

``eco/revision3/change.py`` writes the router's edit script from the base netlist and DEF. It never copies
a cone from the revision 3 netlist. Where a new term joins existing logic it joins at the base net that
already carries the needed function, and that net is found by simulating the base netlist
(``scripts/netlist_function.py``): the chosen source registers and ports get chosen patterns, every other
register and port random ones, and a net that equals the wanted function on all 16,384 patterns is a
candidate. The one with the fewest loads is taken. Address and word decodes are searched over every value of
``s_axil_araddr``, ``write_word`` and ``est_count`` (see the runs below for why).

.. list-table:: Joins in the base
   :header-rows: 1

   * - Function
     - Base net
     - Used for
   * - stop test of the solver (``converged``)
     - ``_036904_``
     - the solver's mark, with iterations = 4 and ``THRESHOLD`` not 0
   * - enables of ``u_estimate_gate``, ``u_finished_gate``, ``u_last_gate``
     - their ``GATE`` nets
     - the hold multiplexers of the three records, each through a spare ``buf_8``
   * - est_frame[2:0] = 1 to 7
     - seven decode nets
     - the working record's frame select
   * - IRQ_ENABLE and IRQ_STATUS writes, the TILE_DONE event
     - ``_003798_``, ``_041240_``, ``_003774_``
     - ``IRQ_ENABLE[4]`` load, ``IRQ_STATUS[4]`` clear and set
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - ``net37839``, ``net24847``
     - the read handshake of the read data terms
   * - read words 0x000, 0x003, 0x004, 0x00C
     - ``net12306``, ``_020791_``, ``_020806_``, ``_020798_``
     - ID bit 0, bit 4, bits 17 to 23

The new logic is:

- Solver: ``est_unconverged`` = iterations = 4 and ``THRESHOLD`` not 0 and not ``converged``, in 11 gates
  (four ``nor2`` and two ``nand2`` for ``THRESHOLD`` = 0, then ``nor2``, ``nand3`` and ``inv``). No register.
- Working record: seven flops. Frame f loads through a ``mux2`` that holds the flop, selected by
  ``nand2(estimate enable, frame f)``.
- Finished and last records: seven flops each, each behind a ``mux2`` selected by its gate's enable.
- Register file: three flops (``unconverged_sampled``, ``IRQ_STATUS[4]``, ``IRQ_ENABLE[4]``) and their
  next-state logic; the OR of the seven last-record marks in six gates.
- ``irq``: the new bit's term ORed into the line's existing next value (``aoi21`` and ``inv``).
- Read data bits 0, 4 and 17 to 23: the new field's term, taken with the read handshake, ORed into the bit's
  existing next value ahead of the register. The read data registers stand behind a clock gate that
  synthesis put on ``s_axil_arvalid`` alone, so their D already holds the register when ``s_axil_arready``
  is low, and a term ORed in there must carry the whole handshake.

Each new cell takes the nearest free spare of its kind to its sources and loads. The four flop banks are
placed together so that the sum of their distances to the base registers that they sit beside is least, each
on one cluster's clock and reset buffers: the working record in c17, the finished record in c18, the last
record in c05 and the register file flops in c06 (on its ``axil_aclk`` buffers). No new net runs beyond a
spare's 250 um reach, and no net passes eight loads. No base cell is left unread: every changed register keeps
its old next value as one input of the new term.

Spares used and left
--------------------

.. list-table:: Spares used (and left) by cluster, from the change's record of the record run
   :header-rows: 1

   * - Kind
     - c04
     - c05
     - c06
     - c16
     - c17
     - c18
     - used
   * - ``flop``
     - 
     - 7 (1)
     - 3 (5)
     - 
     - 7 (1)
     - 7 (1)
     - 24
   * - ``mux2``
     - 
     - 7 (1)
     - 1 (7)
     - 
     - 8 (0)
     - 6 (2)
     - 22
   * - ``nand2``
     - 
     - 3 (5)
     - 1 (7)
     - 7 (1)
     - 
     - 1 (7)
     - 12
   * - ``nor2``
     - 
     - 6 (2)
     - 1 (7)
     - 
     - 1 (7)
     - 5 (3)
     - 13
   * - ``inv``
     - 5 (3)
     - 8 (0)
     - 1 (7)
     - 
     - 
     - 1 (7)
     - 15
   * - ``nand3``
     - 
     - 1 (3)
     - 
     - 
     - 
     - 1 (3)
     - 2
   * - ``aoi21``
     - 4 (0)
     - 4 (0)
     - 1 (3)
     - 
     - 
     - 
     - 9
   * - ``aoi22``
     - 
     - 
     - 2 (2)
     - 
     - 
     - 
     - 2
   * - ``buf``
     - 
     - 1 (3)
     - 
     - 2 (2)
     - 
     - 
     - 3
   * - ``clock``
     - 
     - 1 (0)
     - 
     - 
     - 1 (0)
     - 1 (0)
     - 3
   * - ``axclock``
     - 
     - 
     - 1 (0)
     - 
     - 
     - 
     - 1
   * - ``reset``
     - 
     - 1 (1)
     - 
     - 
     - 1 (1)
     - 1 (1)
     - 3
   * - ``axreset``
     - 
     - 
     - 1 (0)
     - 
     - 
     - 
     - 1

The change fits in the six register file and sequencer clusters alone, as the specification's section Spare
cells requires: 110 spares, 24 of them flip-flops, 22 holding multiplexers, 53 other gates, three ``buf_8``
on the gate enables and four clock and four reset buffers. Every kind keeps spares in those six clusters;
within one cluster the ``aoi21`` of c04 and c05, the inverters of c05 and the multiplexers of c17 are used
up, and so are the clock buffers of c05, c17 and c18 and the ``axil_aclk`` buffers of c06. Taking the spares'
inputs off their tie nets leaves each of the six clusters' 23 tie nets with free slots (20 to 87 a cluster).
No new mix is proposed for a next base.

The router and the masks
------------------------

``flow/metal_eco.tcl`` reads the base's routed database, lifts the ``dont_touch`` of each spare and tie net
while it reconnects it, destroys the wires of every net whose pins changed, and routes them again
incrementally. No cell moves (the stage stops if one does) and no fill is taken out. Antenna violations
would have to be mended in the routing, since no diode can be added; there were none.

On the record run the edit touched 207 nets (the new nets, the tie nets that lost a spare input and the old
next-value nets of the ten moved register inputs), and sign-off's frozen check counts 218 rerouted, so the
router moved 11 neighbours. The stage took 113 s on eight threads.

.. code-block:: text

    nets whose pins changed: 207
    [INFO DRT-0199]   Number of violations = 0.
    antenna violations: 0
    slow setup 0.127 hold 0.274
    fast setup 2.058 hold 0.102

``make mask-diff`` compares the routed DEFs of the base and of the change wire by wire and via by via:

.. code-block:: text

    Metal1     changed  shapes    472494 ->    472592  removed    100 added    198
    Metal2     changed  shapes   1734786 ->   1735408  removed   1111 added   1733
    Metal3     changed  shapes    950131 ->    950948  removed    917 added   1734
    Metal4     changed  shapes    307712 ->    308431  removed    286 added   1005
    Metal5     changed  shapes    140681 ->    141078  removed     47 added    444
    TopMetal1  same     shapes     11281 ->     11281  removed      0 added      0
    TopVia1    same     shapes     11211 ->     11211  removed      0 added      0
    Via1       changed  shapes    471336 ->    471434  removed    100 added    198
    Via2       changed  shapes    442186 ->    442415  removed    357 added    586
    Via3       changed  shapes    113246 ->    113478  removed    144 added    376
    Via4       changed  shapes     72247 ->     72443  removed     25 added    221

    layers with changed shapes: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    MASK DIFF PASS: unchanged TopVia1, TopMetal1

So 1.4 needs new masks for Metal1 to Metal5 and Via1 to Via4, nine in all, on 1.3's base layers and its
TopVia1 and TopMetal1.

Runs
----

``dev1``: the first edit, with each read data bit's new term ORed into the register's D. The routing and
timing were clean, but sign-off ``equiv`` and ``rtl`` failed on ``s_axil_rdata`` bits 0, 4 and 17 to 23. The
read data registers sit behind a synthesis clock gate on ``s_axil_arvalid`` alone, so D holds the register
while ``s_axil_arready`` is low, and the ORed term loaded a new bit there.

``dev2``: the terms carry the read handshake. Only bit 0 still failed, in both checks. A trace from the
equivalence checker showed the ID decode net picked by the search to be a partial decode: it reads 1 for
some addresses other than word 0, whose revision 2 read value of bit 0 was 0 anyway, so synthesis had been
free to share it. The search had drawn mostly the addresses of interest, and so missed those.

``dev3`` and ``dev4`` changed the polarity of that term and built the handshake from its registers instead of
the ``s_axil_arready`` net, on the wrong reading that a net name shared with the revision 3 netlist misled
the checkers. Both still failed on bit 0, and a proof against the RTL reference, whose names are unrelated,
failed there too, which ruled that reading out.

``dev5``: every search runs through every address, word and frame count. The earlier ID decode is rejected
and a full decode (``net12306``) is taken. Sign-off ``rtl`` and ``frozen`` passed. Sign-off ``equiv`` ended with
22 bits of ``u_solver.product_1`` (18 to 39) undecided and no difference: those registers' next state is
1.3's multiplier, kept in metal, against revision 3's resynthesized one (revision 3's synthesis differs from
1.3's throughout, 101,605 cells against 101,169). The check's search stops at 50,000 conflicts at a patience
of 2 and of 8 alike, ``yosys-abc`` on the remaining miter at 2,000,000 conflicts had not ended after 10
minutes, and the layout netlist against revision 3's RTL reference in the equivalence checker had no answer
in 50 minutes. The row stays open in ``signoff/pending`` as a ``tool:`` row; ``rtl`` (whose undecided points
rest on random runs) and the revision 3 bench on the changed netlist (``make bench-netlist``: 12 of 12 runs
passed) stand in.

Equivalence reference (no change of the layout). The 22 bits were traced to synthesis, not to the change:

- The product registers' cones differ between the two syntheses in both multipliers: ``product_1`` has
  2,177 cells in 1.3's netlist and 2,397 in revision 3's, ``product_2`` 2,253 and 2,225 (cells counted back
  to the registers by a scratch script that is not committed). ``product_2`` happened to be decided.
- Synthesis of revision 3 with the solver's text of revision 2 (``est_unconverged`` tied low at the top, a
  probe only) still gave a ``product_1`` cone of 2,384 cells, and moving the new port to the end of the
  solver's port list gave a netlist equal to revision 3's. The products follow the timing aim of the whole
  design (the clock is missed by 5.9% in 1.3's synthesis and by 5.5% in revision 3's, on a path in the
  normalizer), so no edit of the solver's text brings 1.3's multiplier back.
- ``scripts/eco_netlist.py`` (``make eco-netlist``, part of ``make metal``) writes revision 3's ECO netlist:
  1.3's synthesized netlist from the base build, with the cones of the registers whose function revision 3
  adds or changes copied from revision 3's synthesized netlist and renamed, their leaves joined to the base's
  registers, macros and ports of the same name, and the base cells that fed only the replaced registers
  swept. The registers are found by simulating both netlists on 32,768 patterns with the same value at each
  pair of register outputs, macro outputs and input ports (the read and write addresses, the write word and
  the frame count run through all their values) and comparing each register's next state through its clock
  gates, its reset and clock root, each macro input and each output port. It found the 24 new registers and
  10 changed ones (``irq`` and ``s_axil_rdata`` bits 0, 4 and 17 to 23), copied 503 cells and removed 122.
  Its unit test shows it refusing a register of the base that the new netlist lacks and a connection that
  it cannot read.
- Sign-off ``equiv`` of the changed layout against the ECO netlist passed all six items in 53 s: 111
  outputs, 16,797 registers' next states, 16,773 clocks and resets, 6,312 macro inputs.
  ``signoff/woolly_srs.common.toml`` names the ECO netlist as ``files.synth``, and the ``tool:`` row left
  ``signoff/pending``. 1.4's equivalence chain is: the changed layout equals the ECO
  netlist (sign-off ``equiv``, a full proof) and revision 3's RTL (sign-off ``rtl``, with the multipliers on
  random runs as in every release); revision 3's full synthesis equals revision 3's RTL (``make equiv``, in
  CI); the ECO netlist runs the bench in sign-off ``gatesim``.
- Not proved: the ECO netlist against revision 3's RTL in the equivalence checker, with 1.3's synthesis
  hints, ended INCONCLUSIVE (150 reference registers and 18 clock gates without a partner: the hints lead to
  1.3's netlist, not to the copied cones). The equivalence checker's proof of the ECO netlist against
  revision 3's full synthesis ended INCONCLUSIVE on ``product_1`` (the same multipliers), and its layout proof
  of the changed netlist against the ECO netlist ended INCONCLUSIVE on the three sequencer record gates that
  the ECO netlist copies for the new flops, which the layout replaces by hold multiplexers, and on a
  register file gate. CI's layout proof therefore keeps the changed netlist itself as its golden.

The first record run, ``make signoff SIGNOFF_FLAGS=--record`` on the working build of ``3938154``, was made
against revision 3's full synthesis and ended in SIGNOFF OPEN with 29 checks passed and ``equiv`` open:

.. code-block:: text

    SIGNOFF OPEN woolly_srs (not signed off): 29 passed; open: equiv; not applicable: rebuilt, levels, faults, record

The record run of the final working build is ``make signoff SIGNOFF_FLAGS=--record`` on ``3071c11`` (the
commits after it change only documents and run records), with the ECO netlist as ``files.synth``. The layout
is the same as in the first record run (the change's edit, routed DEF and GDS were not rebuilt, their inputs
being unchanged). It ended in SIGNOFF PASS, ``equiv`` and ``gatesim`` (the bench on the ECO netlist) among
the checks, and wrote its figures to ``runs/signoff.csv`` (``synth_cells`` 101,550, the ECO netlist's count):

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 1326 s
    PASS  frozen       10 of 10 items passed, 586 s
    PASS  gatesim      24 of 24 items passed, 428 s
    PASS  slack        60 of 60 items passed, 392 s
    SIGNOFF PASS woolly_srs: 30 passed; not applicable: rebuilt, levels, faults, record

The own checks then passed on the same database: scan shift (16 chains, 3,106 shift cycles), reset X, reset
sources (the new flops on their cluster's reset buffers), the clock report with the new flops as sinks,
the trunk check, supply EM (every kind keeps 23.5% or more at 1.25 x the peak window's current), IR, the gate
slack on the final database (worst +0.504 ns), the floorplan check's spare items and the mask comparison.
The views were rebuilt from the changed database and passed their check, and ``make footprint-compare``
against 1.3's abstract (from its release run) found SIZE and all 288 PIN sections equal (first record run).
Each timing model's session read 3,280 unannotated drivers, all without a load (2,866 open spare outputs, 18
open tie outputs, 384 open macro outputs, 12 unused input ports).

The release run is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of ``8ae96bc`` (the commit
of the record run's figures), 03:04 to 03:53 UTC on 2026-12-25. It rebuilt revision 3's synthesis and the
base (FINGERPRINT MATCH), made the change, and ended in SIGNOFF PASS with 31 checks passed, the record
comparison (16 figures) among them; the own checks and the views' check passed on the same build, and
``make footprint-compare`` against 1.3's abstract passed on its views. Its ECO netlist, change edit and
routed DEF equal the record run's. The verdict lines are in ``runs/signoff_excerpt.txt``, and
``runs/metal_spares.png`` (``make metal-picture``, generated by ``scripts/spare_map.py`` from the release
build) shows the spares in use in the six clusters.

.. code-block:: text

    PASS  equiv        6 of 6 items passed, 280 s
    PASS  frozen       10 of 10 items passed, 591 s
    PASS  rtl          7 of 7 items passed, 1321 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS woolly_srs: 31 passed; not applicable: rebuilt, levels, faults

The revision 3 bench with ``make bench-netlist`` (the top bench on a gate netlist, one seed, from X):

.. list-table::
   :header-rows: 1

   * - Design
     - Runs passed
     - Failures
   * - release 1.3's routed netlist (revision 2)
     - 8 of 12
     - edges (``LAST_FLAGS`` 0x00000000, expected 0x00100000), contrast (expected 0x00fc0000), the
       registers run (``ID`` 0x57535202, expected 0x57535203), clamp (0x0000cc00, expected 0x00fecc00)
   * - revision 3 RTL
     - 12 of 12
     -
   * - revision 3 synthesized netlist
     - 12 of 12
     -
   * - 1.4's changed netlist (``dev5``, the record run's edit)
     - 12 of 12
     -

1.3 against 1.4
---------------

The 1.3 figures are from its release run (``91278e0``), the 1.4 figures from its release run of ``8ae96bc``
(equal to the record run's), with the own checks and views of the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (release run of ``91278e0``)
     - 1.4 (release run of ``8ae96bc``)
   * - function
     - revision 2, ``ID`` 0x5753_5202
     - revision 3, ``ID`` 0x5753_5203
   * - cells added, removed, resized, moved
     - (base)
     - 0, 0, 0, 0 (sign-off ``frozen``); 110 spares in use, 3,802 free
   * - nets rerouted
     - (base)
     - 218 (207 whose pins changed)
   * - sign-off setup, hold
     - +0.128 ns, +0.101 ns
     - +0.128 ns, +0.102 ns
   * - peak power (goal 217.28 mW)
     - 179.87 mW
     - 180.06 mW
   * - wire length
     - 8.42 m
     - 8.44 m
   * - clk insertion, skew; ``axil_aclk`` insertion, skew; crossing skew
     - 2.359, 0.370; 2.318, 0.096; 0.251 ns
     - 2.359, 0.370 (new flops 2.191 to 2.316); 2.397 (at a new flop), 0.170; 0.249 ns
   * - worst gate enable on the final database
     - +0.505 ns
     - +0.504 ns
   * - thinnest supply EM margin at 1.25 x the peak
     - 23.5% (a VDD rail)
     - 23.5% (a VDD rail)
   * - static drop
     - 0.83%
     - 0.83%
   * - scan
     - 16 chains, 3,106 shift cycles
     - the same chains, 3,106 shift cycles; no new flop on a chain
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks with the record comparison (the first record run, against the full
       resynthesis: SIGNOFF OPEN, ``equiv`` open)
   * - footprint
     - 1.2's
     - 1.3's: ``make footprint-compare`` PASS (SIZE and 288 PIN sections)

Not checked or open
-------------------

- Sign-off ``equiv`` proves the changed layout against revision 3's ECO netlist, not against revision 3's
  full synthesis, on which it left 22 multiplier bits undecided. No tool here proved the ECO netlist against
  revision 3's RTL; it rests on sign-off ``rtl`` (the layout against the RTL, multipliers on random runs),
  on ``gatesim`` and on the copied cones being revision 3's synthesis (above).
- The new flops are off the scan chains, as every spare flop is, so their logic is not tested by scan.
- Clearing the working and waiting records on a core reset cannot be seen at the ports, because every tile
  rewrites all seven frames before they are used; only the last record's reset is checked by the bench.
- The mark's ``iterations == 4`` term cannot change an output: when the sequencer samples the mark the frame
  has either converged or run four iterations. A hand mutant that drops it lives; sign-off's own mutant
  draw held no mutant of the new lines.
- The layout proof of the changed netlist against revision 3's synthesized netlist is INCONCLUSIVE on six
  register file clock gates that 1.3's synthesis made and revision 3's did not (``tools/README.rst``); its
  broken copies are proved against the changed netlist itself.
- The power profile script is not run by make; its list handling is covered by its unit tests only.
- 1.0, 1.1 and 1.2 were not rebuilt for 1.4. 1.3's base is rebuilt in every run of 1.4 from the checkout's
  own files.
