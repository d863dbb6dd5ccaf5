# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout of release 1.3, whose cells 1.4 keeps in place (record run of 2b9390c; spare cells in runs/spare_clusters.png)](doc/layout.png)

![Release 1.4's change over the six register file and sequencer clusters: the 110 spares in use in green, free spares in red (release run of 8ae96bc; make metal-picture, scripts/spare_map.py)](runs/metal_spares.png)

## Releases

**Release 1.4 is commit `8ae96bc`: revision 3 of the registers (per-frame UNCONVERGED flags, `ID`
0x5753_5203) as a metal-only change on release 1.3's base layers.** Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout, rebuilt 1.3's base from revision 2 sources (its routed DEF and
netlist matched 1.3's release build byte for byte outside their headers), made the change on 110 spare cells
with no cell added, removed, resized or moved, and ended in **SIGNOFF PASS** with 31 checks passed,
`frozen`, `lock`, the power goal and the record comparison among them, in about 49 minutes. Every own check passed
on the same database, and the views were rebuilt from it and passed their check; `make footprint-compare`
against 1.3's abstract found SIZE and every PIN section equal. 1.4 changes the masks of Metal1 to Metal5 and
Via1 to Via4; TopVia1 and TopMetal1 are unchanged, so a chip with 1.3's base layers takes 1.4 with nine new
masks. Sign-off's `equiv` proves the changed layout against revision 3's ECO netlist: 1.3's synthesized
netlist with the cones of the 34 new and changed registers taken from revision 3's synthesis (`make
eco-netlist`), since against revision 3's full resynthesis 22 bits of the solver's multiplier stayed
undecided (design review DR-51). The change, its figures and the runs that decided it are in
`runs/metal_eco_revision3.rst`; the verdict lines are in `runs/signoff_excerpt.txt`. The commits after
`8ae96bc` change documents, run records, the picture script (`make metal-picture`) and the order of two CI
steps, and nothing that `make signoff` runs.

**Release 1.3 is commit `91278e0`, the tapeout base of 1.4's base layers.** Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout, rebuilt it from synthesis to GDS in 43 minutes 30 seconds
and ended in **SIGNOFF PASS** with 30 checks passed, `lock` against the locked bench, the power goal and the record
comparison among them. Every own check passed on the same database (scan shift, reset X, reset sources,
clock report, trunk check, supply EM at the peak window with the 10% margin, IR, and every gate's enable on
the final database), and the views, with timing models of the func, shift and mbist modes at each corner,
were rebuilt and passed their read-back check. `make footprint-compare` against 1.2's abstract (from the
release run of `8ed5f56`) found the SIZE and all 288 PIN sections equal. The verdict lines are in
`runs/signoff_excerpt.txt`. The commits after it change only documents and run records.

- **1.3** (`91278e0`) is the tapeout base: release 1.2's function (revision 2 of the registers) and
  footprint, with 3,912 spare cells in 72 clusters for metal-only changes (specification, section Spare
  cells; `runs/spare_cells.rst`), the clock and reset provision that lets a change clock and reset a spare
  flop within the fanout limit, timing models of every mode, the ECO rounds timing on sign-off's extraction,
  and integration notes (`doc/integration.rst`) that describe this release.
- **1.2** (`8ed5f56`) carries revision 2 of the register interface (`ID` 0x5753_5202, the CLAMPED flags of
  `LAST_FLAGS[15:8]` and `IRQ_STATUS[3]`) in the RTL itself, and spends a new layout in the 1.1 footprint on
  power and supply EM margin: 200 clock gates cut the peak power from 255.6 mW to 177.9 mW (69.6%). It has
  no spare cells and timing models of the func mode only.
- **1.1** (`c9cf611`) put revision 2 into the routed 1.0 database as a functional ECO. Its supply EM holds at
  the workload run's average current, not at the specification's peak: at 1.25 times the peak window's
  current a VDD macro strap and 16 rail segments are over 60% of the LEF limit (thinnest -7.5%,
  `runs/power_recovery.rst`). That stays an open item of 1.1; 1.2 and 1.3 replace it in the same footprint.
- **1.0** (`cf40328`), revision 1 of the registers.

1.0, 1.1, 1.2 and 1.3 still build from clean checkouts of their commits: `git checkout cf40328` (or `c9cf611`,
`8ed5f56` or `91278e0`), then `make signoff` rebuilds that release from its own RTL, flow and sign-off configurations
(1.1's run rebuilds 1.0 and then its ECO, and signs off both). Give each checkout its own `build/` link.
1.3's release run was made so on this machine, and its abstract served 1.4's footprint comparison; every
run of 1.4 also rebuilds 1.3's layout from this checkout's own files (`make base`). 1.0, 1.1 and 1.2 were not
rebuilt for 1.4.

What 1.3 changed against 1.2:

- Spare cells (`flow/spares.tcl`, after global placement and the scan stitch): 72 clusters on a 200 um grid,
  each with four scan flip-flops with reset, 28 gates, two `buf_8`, two delay cells, a clock buffer, a reset
  buffer and tie cells of at most eight loads; the mix twice, and `axil_aclk` clock and reset buffers, in
  the six clusters over the register file and the sequencer, where 1.1's change would fit. 58,961 um2, fill
  from 67.10% to 68.28%, 0.78 uW of leakage.
- The clock and reset provision: each reset buffer is built into its reset tree beside the leaf buffers, and
  each cluster's spare flops are clock sinks while the trees are built, then go back to their ties and
  leave their slot to the cluster's clock buffer (`flow/spare_clock.tcl`). `make spare-trial` hooks every
  cluster's spare flops up in memory: 0.04 to 0.25 ns after their neighbours' clock, recovery slack 2.61 ns
  or more, no tree net over eight loads.
- Checks that count or pair cells handle the spares: the floorplan check (counts of every kind, ties,
  reach), the layout equivalence (spares removed only while unused; `make equiv-layout-faults` in CI shows it
  still fails where a spare drives logic and on a swapped gate), reset sources, the clock report and the
  power profile.
- Timing models of the func, shift and mbist modes at each corner, each in a session of its own;
  `make views-check` compares all nine with the routed block at every port that has a path in its mode.
- The finishing stage and the ECO rounds time on sign-off's extraction (OpenRCX, `flow/rcx_extract.tcl`);
  the router's extractor read 4.8% to 17% more capacitance from the same rules. The mbist round keeps its
  0.06 ns margin, since five `A_BIST_MEN` setup checks still read up to 0.021 ns apart (`make
  mbist-compare`, design review DR-43).
- `forward_load` is declared ahead of its use in `rtl/srs_bank.sv`; the synthesized netlist is byte for byte
  1.2's, and `make equiv-release12` proves 1.2's netlist equal to 1.3's RTL.
- `make gate-slack-final` reads every clock gate's enable on the final database and fails on a miss; it runs
  with the own checks.

## Targets and results of 1.4

Figures of the release run of `8ae96bc` (sign-off, own checks and views of the same `make signoff`); the 1.3
column is its release run of `91278e0`. Every target of 1.3 is met by the changed layout.

| item | target | 1.4 | 1.3 | source |
|---|---|---|---|---|
| base | 1.3's release build, rebuilt from revision 2 sources | routed DEF and netlist match its fingerprint | | `make base` |
| metal only | no cell added, removed, resized or moved; grid layers kept | 0, 0, 0, 0; 110 spares in use; 218 nets rerouted; TopVia1 and TopMetal1 unchanged | | sign-off `frozen`, `make mask-diff` |
| masks | | Metal1 to Metal5, Via1 to Via4 | | `make mask-diff` |
| function | revision 3 | bench, gate simulation (on the ECO netlist and the layout), coverage and mutants pass; layout = ECO netlist (`equiv`), layout = RTL (`rtl`) | revision 2, all pass | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| peak power | at most 217.28 mW | 180.06 mW | 179.87 mW | sign-off `power`, goal `power_mw` |
| core clock | 160 MHz, slow corner, 5% OCV | setup +0.128 ns, hold +0.102 ns | +0.128 ns, +0.101 ns | sign-off `slack` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, 0.1 ns of each kept | clk 2.359 ns, skew 0.370 ns, new flops 2.191 to 2.316 ns; `axil_aclk` 2.397 ns (a new flop), skew 0.170 ns; crossing skew 0.249 ns | clk 2.359, 0.370; `axil_aclk` 2.318, 0.096; 0.251 ns | `make clock-report` (PASS) |
| supply EM, IR | 10% of the derated limit kept at 1.25 x peak; drop at most 2% | thinnest 23.5% (a VDD rail); 0.83% (VSS), 1.04% at 1.25 x | 23.5%; 0.83% | `make supply-em`, `make ir-report` (PASS) |
| gate enables | met on the final database | worst +0.504 ns | +0.505 ns | `make gate-slack-final` (PASS) |
| scan, resets | 16 chains unchanged; reset sources | 16 chains, 3,106 shift cycles; new flops on their clusters' reset buffers | the same chains | `make scan-shift`, `make reset-sources` (PASS) |
| footprint, views | 1.3's; every view rebuilt and checked | `make footprint-compare` against 1.3 PASS; VIEWS CHECK PASS | | `make views` |

## Targets and results of 1.3

Figures of 1.3 from the release run of `91278e0` (sign-off, own checks and views of the same `make signoff`;
`make footprint-compare` on the release build; `make spare-trial`, `make gate-slack` and `make mbist-compare`
on the record run of `2b9390c`, whose routed DEF and netlist equal the release build's byte for byte outside
their headers).
1.2's from its release run of `8ed5f56`.

| item | target | 1.3 | 1.2 | source |
|---|---|---|---|---|
| peak power | at most 85% of 1.1 on the peak window: 217.28 mW | 179.87 mW (70.4%): macros 53.7, sequential 67.4, clock 31.6, combinational 27.2 | 177.87 mW | sign-off `power`, goal `power_mw` |
| supply EM | 60% of the LEF DC limit at 1.25 x peak, 10% of it kept on every kind | thinnest: VDD rail 23.5%, VDD macro strap 23.9%, VSS rail 28.2%, via arrays 44.6%, core straps 49.9% | VDD rail 21.9% | `make supply-em` (PASS) |
| static IR drop | at most 1.6% a rail at the peak (2% at 1.25 x) | worst rail 0.83%; 0.78% and 1.04% at 1.25 x | 0.74%; 0.76% and 0.93% | sign-off `ir`, `make ir-report` (PASS) |
| core clock | 160 MHz, slow corner 1.08 V 125 C, 5% OCV | setup +0.128 ns, hold +0.101 ns; 60 of 60 slack items | +0.069 ns, +0.092 ns | sign-off `slack` |
| MBIST | 160 MHz with the gates in place | passes in every corner; the ECO round keeps 0.06 ns of extra margin | the same | sign-off `slack`, `make mbist-compare` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, 0.1 ns of each kept | clk 2.359 ns, skew 0.370 ns over all sinks with the macro pins; crossing skew 0.251 ns | 2.478, 0.320, 0.156 ns | `make clock-report` (PASS), sign-off `clocks` |
| gate enables | every gate's enable met in every mode | worst +0.505 ns on the final database (func, slow); -0.266 ns on the tree with wires estimated from placement, where the whole design reads -0.437 ns | 0.128 ns on the tree | `make gate-slack-final` (PASS) |
| clock trunks | double width and spacing | 1,248 of 1,248 trunk nets | 1,251 | `make trunk-check` (PASS) |
| footprint | 1.2's outline, pins, macros, grid and taps | 2,996.64 x 2,007.18 um; SIZE and 288 PIN sections equal to 1.2's | 1.1's | `make footprint-compare` (PASS) |
| spare cells | a change of 1.1's size near the register file and sequencer, a few flops and about 30 gates anywhere | 72 clusters, 3,912 cells, 58,961 um2; every cell outside the channels within 234 um of a cluster (limit 250) | none | `make layout_check`, `make spare-trial` |
| throughput | a tile within 6,000 cycles | 5,269 cycles | 5,269 | bench `workload`, goal `bench_tile_cycles` |
| size | 164,000-cell ceiling | 101,169 synthesized (200 clock gates), 140,531 placed | 101,169; 137,261 | sign-off `size`, `placement` |
| fill | the frozen core, guard an upper bound | 68.28% after placement, 72.8% with the macros after routing | 67.10%, 71.8% | floorplan stage, sign-off `placement` |
| function | locked bench on RTL, coverage, mutants | `lock`, bench (17 items), coverage and mutants pass | the same | sign-off `lock`, `bench`, `coverage`, `mutants` |
| survivors | a better test or a proof for each | 3, 90 and 94 shown by unit testbenches on mutated copies; 7 and 14 proved | the same | `make mutant-kills`, `make mutant-proofs` (CI) |
| gate simulation | bench on both netlists | synthesized and routed netlists pass | the same | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | routed = synthesized = RTL; 1.2's netlist = 1.3's RTL | routed = synthesized = RTL | sign-off `equiv`, `rtl`; `make equiv-layout`, `make equiv-layout-faults` (CI); `make equiv-release12` |
| scan | 16 chains, every gate open in shift | 16 chains shift clean (1,033 to 1,034 and 173); spare flops on none | the same | `make scan-shift` (PASS) |
| reset | no control output unknown after reset; resets on clock edges | pass on RTL, synthesized and routed netlists; no asynchronous reset in clk or axil_aclk | the same | `make reset-xprop`, `make reset-sources` (PASS) |
| DRC, LVS, routing | kit decks, no router violation | DRC, LVS and routing PASS; with the kit's extra rules 862 rules, 0 markers (`runs/extra_drc.rst`) | the same | sign-off `drc`, `lvs`, `routing` |
| views | GDS, LEF, Liberty of each mode at three corners, netlists, SPEF, SDC per mode | 19 views, read back; nine models within 4.8 ps of the routed block | 13 views, func models only | `make views` (VIEWS CHECK PASS) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks on six cores, the unit testbenches, the surviving
mutants that a unit testbench shows (`make mutant-kills`) and the proofs of the others (`make
mutant-proofs`). The other is synthesis of revision 3 and its proof against the RTL, the base rebuilt from
revision 2 through its ECO stage on eight threads and compared with release 1.3's fingerprint (`make base`),
the early sign-off on the base's placed design, the metal-only change and revision 3's ECO netlist (`make
metal`), a gate on router DRC violations and negative slack against `signoff/pending`, sign-off's `frozen`,
`equiv` and `rtl` checks on the changed layout, and the layout proof on two broken copies of the changed
netlist with an unchanged control copy (`make equiv-layout-faults`). A trial of `.ci/run` from a clean
checkout of `8668353` with an empty HOME (`env -i` with only `PATH`, `HOME`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`) passed in 33 minutes 22 seconds (2,002 s) on the
machine's fifteen cores, over the 30 minutes aimed at: the base's rebuild and sign-off's `rtl` check (755 s)
set the time. The trial's checkout lay outside the project's usual folder, so its `lock` check had no
locked copy to compare with and was not applicable there. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make base`, `make metal` | 1.3's base rebuilt from revision 2 in `build/base/tree/` and checked against its fingerprint; revision 3 wired into it on the spares, `build/metal/` (record in `build/metal/mapping.txt`, list of spares in use in `build/metal/spares_used.csv`), and revision 3's ECO netlist |
| `make eco-netlist` | revision 3's ECO netlist, `build/metal/eco_netlist.v`: 1.3's synthesized netlist with the changed registers' cones from revision 3's (list in `build/metal/eco_netlist.txt`) |
| `make mask-diff`, `make metal-floorplan` | the layers whose shapes the change touched; the floorplan check's spare items on the changed layout |
| `make bench-netlist` | the top bench on a gate netlist (`BENCH_NETLIST=`) |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish eco` | clock tree and repair in each mode, routing, fill, ECO rounds, `build/route/` |
| `make gate-slack`, `make gate-slack-final` | every clock gate's enable slack, placed and on the tree; on the final database, failing on a miss |
| `make peak-window` | the workload run that gives the peak window, checked against the sign-off configuration |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized, and of the last layout, netlist with the RTL |
| `make checks` | scan shift, reset X propagation, reset sources, clock tree and crossing skew, trunk width, supply EM, IR and the gates' enables on the final database |
| `make views`, `make footprint-compare` | the hand-off views in `build/views/` (timing models of every mode) and their read-back check; the footprint against a given LEF |
| `make unit-tests`, `make mutant-kills`, `make mutant-proofs` | the unit testbenches, the mutants that they show, the proofs of mutants 7 and 14 |
| `make route-gate`, `make route_picture` | router DRC and slack against the open items; the picture of the routed die |
| `make spare-trial`, `make spare-leakage`, `make mbist-compare` | a trial metal-only change that clocks and resets every cluster's spare flops; the spares' leakage; the last ECO round's mbist timing against sign-off's at every BIST input |
| `make equiv-release12`, `make equiv-layout-faults` | release 1.2's netlist against the current RTL; the layout proof on two broken copies |
| `make signoff` | everything from a clean checkout: revision 3's netlist, the base, the change, then the sign-off, the checks and the views |

`build/` is kept outside the repository (make it a link to a cache folder). A stage is redone when the content
of one of its inputs changes. The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst`, which also says which tool runs each step. `signoff/woolly_srs_extra_drc.toml` runs the
DRC with the kit's extra rules (`signoff run signoff/woolly_srs_extra_drc.toml --only drc --out FOLDER`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `woolly_srs.sv` on top |
| `tb/` | the locked top-level testbench and the unit testbenches |
| `model/`, `tests/` | the bit-exact reference model, its tests, the test cases, the scripts' tests, the peak-window wrapper, the mutant lists |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and their shared file |
| `flow/` | one Tcl script per layout stage, settings by stage, make rules |
| `scripts/` | the project's own checks and reports |
| `signoff/` | the sign-off configuration, its common part, the extra-rules DRC configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, the layout picture |
| `runs/` | the run table, sign-off excerpts and records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Open items and known weaknesses

`signoff/pending` is empty. What 1.4's release run does not show:

- Sign-off `equiv` proves the changed layout against revision 3's ECO netlist, not against revision 3's full
  synthesis: there 22 bits of the solver's `product_1` (18 to 39) stayed undecided, since the layout keeps
  1.3's multiplier and revision 3's synthesis built both products anew (the check's search stops at a fixed
  conflict limit at patience 2 and 8 alike). The ECO netlist itself is not proved against revision 3's RTL:
  the equivalence checker ended INCONCLUSIVE on it with 1.3's synthesis hints. The layout's equivalence with
  revision 3's RTL is sign-off's `rtl` check, whose multiplier points rest on random runs as in every release,
  and `make equiv` proves revision 3's full synthesis against its RTL.
- The equivalence checker's layout proof ends INCONCLUSIVE against revision 3's synthesized netlist (six
  register file clock gates that 1.3's synthesis made and revision 3's did not) and against the ECO netlist
  (the sequencer record gates that the layout replaces by hold multiplexers), so CI's layout proof of broken
  copies keeps the changed netlist itself as its golden.
- 1.4's new flops are off the scan chains, and the reset of the working and waiting records cannot be seen
  at the ports. The mark's `iterations == 4` term changes no output, so a mutant that drops it lives.
- 1.0 to 1.2 were not rebuilt for 1.4. `tb/` and `tests/cases/` are at revision 3 and are ready to be locked
  again.

What 1.3's release run does not show, or shows with little margin:

- Release 1.1's supply EM does not hold at the peak window (17 items over the limit at 1.25 times its
  current). It stays an open item of 1.1; 1.2 and 1.3 replace it in the same footprint.
- The DRC with the kit's extra rules ran once on each of the release layouts of 1.2 and 1.3 and found no
  marker (`runs/extra_drc.rst`), outside the release run. The deck's density checks were not run, and the
  SRAM macros are the kit's black boxes to DRC and LVS.
- The mbist ECO round keeps 0.06 ns more setup margin. With the rounds on sign-off's extraction the last
  round's timing and sign-off's agree within 0.005 ns at every BIST input of the 24 macros, but five
  `A_BIST_MEN` setup checks read up to 0.021 ns apart (the timers' handling of a gate whose other input is
  held by case analysis), over the 0.01 ns needed to take the margin out (`make mbist-compare` fails on
  that, design review DR-43).
- A spare flop cannot sit behind a clock gate or join a scan chain, and three of the 78 clock buffers'
  leaves carry two to four loads, not one. 1.4's change was routed on the spares; the hold multiplexers
  stand in for the gates.
- The func and mbist timing models differ only in one hold arc (`m_axis_tready`, 0.024 ns), so the views'
  check cannot tell them apart. The models carry the setup and hold derates in their checks but none in
  their delay arcs, so the chip must apply the same 5% derates to the block's cell delays (and none to its
  checks).
- `make equiv-release12` on a netlist with one swapped gate ended INCONCLUSIVE (exit 2) after 12 minutes:
  the target fails, but no counterexample was shown.
- Read on the clock tree stage with wires estimated from placement (`make gate-slack`), the capture gates'
  enables of the four current-buffer A macros miss by 0.029 to 0.266 ns at the slow corner in func, as the whole design reads -0.437 ns there; the
  routing and ECO stages close them, and on the final database the worst enable has +0.505 ns.
- Two synthesis warnings stay and are listed with their reasons in `tools/README.rst`.
- The fanout mend clones a clock buffer in the ECO rounds; on the release database no net needed it.
- The equivalence with the RTL is not a full proof where the checker falls back on random cycles (1,205 of
  57,168 compare points), and both equivalence checks compare the design with `scan_en` and `scan_mode` at 0
  only.
- The kit's flip-flop and clock gate models do not run in Verilator, so the unit testbenches use small
  stand-ins (`tb/units/control/cells`), and the top-level bench relies on the sign-off command's own models.
- No scan test patterns have been generated.
