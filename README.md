# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout of release 1.2](doc/layout.png)

## Releases

**Release 1.2 is commit `8ed5f56`, and it is the signed-off release.** Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout, rebuilt it from synthesis to GDS in about 40 minutes and ended
in **SIGNOFF PASS** with 30 checks passed, `lock` against the locked bench, the power goal and the record
comparison among them. Every own check passed on the same database (scan shift, reset X, reset sources, clock
report, trunk check, supply EM at the peak window with the 10% margin, IR), and the views were rebuilt and
passed their read-back check. The verdict lines are in `runs/signoff_excerpt.txt`. The commits after it change
only documents and run records.

**Release 1.3 (the tapeout base with spare cells) has had its record run and awaits its release run.** It
adds 3,912 spare cells in 72 clusters (specification, section Spare cells; `runs/spare_cells.rst`), a timing
model for each mode at each corner, the ECO rounds timing on sign-off's extraction, and the declaration of
`forward_load` ahead of its use. Its record run (`make signoff SIGNOFF_FLAGS=--record` on the working build
of `2b9390c`) ended in SIGNOFF PASS with 29 checks passed, setup +0.128 ns, hold +0.101 ns and 179.87 mW on
the peak window; every own check, the views' check of all nine models and `make footprint-compare` against
1.2 passed on the same build. The integration notes describe 1.3 from that run. Until the release run
passes, 1.2 is the signed-off release.

- **1.2** (`8ed5f56`) carries revision 2 of the register interface (`ID` 0x5753_5202, the CLAMPED flags of
  `LAST_FLAGS[15:8]` and `IRQ_STATUS[3]`) in the RTL itself, and spends a new layout in the 1.1 footprint on
  power and supply EM margin: 200 clock gates cut the peak power from 255.6 mW to 177.9 mW (69.6%), and every
  kind of supply item keeps at least 21.9% of its EM limit at 1.25 times the peak. The function is that of
  revision 2, bit for bit; the top-level bench and its vectors are locked.
- **1.1** (`c9cf611`) put revision 2 into the routed 1.0 database as a functional ECO. Its supply EM holds at
  the workload run's average current, not at the specification's peak: at 1.25 times the peak window's
  current a VDD macro strap and 16 rail segments are over 60% of the LEF limit (thinnest -7.5%,
  `runs/power_recovery.rst`). That stays an open item of 1.1; 1.2 replaces it in the same footprint.
- **1.0** (`cf40328`), revision 1 of the registers.

1.0 and 1.1 still build from clean checkouts of their commits: `git checkout cf40328` (or `c9cf611`), then
`make signoff` rebuilds that release from its own RTL, flow and sign-off configurations (1.1's run rebuilds
1.0 and then its ECO, and signs off both). Give each checkout its own `build/` link.

What 1.2 changed:

- The fold: one commit (`1fcbe06`) applied both patches of the 1.1 ECO to `rtl/`, `tb/`, `model/`, `tests/`
  and `design.json` unedited, and removed the patch set, its sign-off configuration and every make and CI
  step that applied it. `signoff lock` then passed against the locked bench.
- The ECO stage of 1.1 is gone with its scripts (`flow/func_eco.tcl`, `scripts/netlist_patch.py`,
  `scripts/frozen_except.py`, `scripts/relocate_copy.py`). They copied a changed register's fan-in cone and
  hung new flops on existing clock leaves, but copy no clock gate and cannot place a register behind a new
  gate, and they have no test on a gated netlist. The timing ECO rounds of `flow/eco.tcl` stay, and now also
  clone a clock driver over the fanout limit.
- The peak window: power, static IR and supply EM are measured from the first header of the second tile to
  the last output beat of the last tile of the workload run (`[power] from_ns`, `to_ns`, checked by `make
  peak-window`), where 1.0 and 1.1 averaged the whole run, idle tail included.
- Clock gating on stated load enables, in the RTL through `srs_clock_gate` (lane stages, lane sums and sum
  outputs, the solver's adder tree, the fetch's line registers, seven register groups of each bank, the
  sequencer's records, and each SRAM with its capture registers), and synthesis's clock gating for the
  register file's enables. Every gate's test enable is `scan_en`. The specification's section Power and clock
  gating lists them.
- The footprint of 1.1 is kept: outline, pin places and order (every signal pin from a table generated from
  1.1's routed DEF), macro places, the supply grid and its taps. `make footprint-compare
  FOOTPRINT_REF=<1.1 LEF>` compared the SIZE and PIN sections of the two abstracts: equal.

`runs/power_recovery.rst` records the peak window, 1.1's figures on it, where the power went, each gated
run (the failed ones included) and the 1.1 against 1.2 table.

## Targets and results

Figures of 1.2 from the release run of `8ed5f56` (sign-off and own checks of the same `make signoff`;
gate slack and the footprint comparison from `make gate-slack` and `make footprint-compare` on the
identical database of its record run). 1.1's from its release run of `c9cf611` and, for power, IR and EM at
the peak, from `peak_11` on that database (`runs/power_recovery.rst`).

| item | target | 1.2 | 1.1 | source |
|---|---|---|---|---|
| peak power | at most 85% of 1.1 on the peak window: 217.28 mW | 177.87 mW (69.6%): macros 53.7, sequential 67.3, clock 30.0, combinational 26.9 | 255.62 mW (234.08 over the whole run) | sign-off `power`, goal `power_mw` |
| supply EM | 60% of the LEF DC limit at 1.25 x peak, 10% of it kept on every kind | thinnest: VDD rail 21.9%, VDD macro strap 24.6%, VSS rail 30.2%, via arrays 45.1%, core straps 50.0% | 17 items over the limit at the peak | `make supply-em` (PASS) |
| static IR drop | at most 1.6% a rail at the peak (2% at 1.25 x) | worst rail 0.74%; 0.76% and 0.93% at 1.25 x | 1.04%; 1.09% and 1.30% | sign-off `ir`, `make ir-report` (PASS) |
| core clock | 160 MHz, slow corner 1.08 V 125 C, 5% OCV | setup +0.069 ns, hold +0.092 ns; 60 of 60 slack items | setup +0.144 ns, hold +0.095 ns | sign-off `slack` |
| MBIST | 160 MHz with the gates in place | mbist setup +0.069 ns, hold +0.123 ns at the fast corner | mbist passes | sign-off `slack` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, 0.1 ns of each kept | clk 2.478 ns, skew 0.320 ns over all sinks with the macro pins; crossing skew 0.156 ns | 2.163 ns, 0.220 ns; 0.160 ns | `make clock-report` (PASS), sign-off `clocks` |
| gate enables | every gate's enable met in every mode | worst 0.832 ns placed (expected tree), 0.128 ns on the tree | 3 gates | `make gate-slack` |
| clock trunks | double width and spacing | 1,251 of 1,251 trunk nets | 724 of 724 | `make trunk-check` (PASS) |
| footprint | 1.1's outline, pins, macros, grid and taps | 2,996.64 x 2,007.18 um; SIZE and 288 PIN sections equal to 1.1's | | `make footprint-compare` (PASS) |
| throughput | a tile within 6,000 cycles | 5,269 cycles | 5,269 | bench `workload`, goal `bench_tile_cycles` |
| size | 164,000-cell ceiling | 101,169 synthesized (200 clock gates), 137,261 placed | 105,475; 139,948 | sign-off `size`, `placement` |
| fill | the frozen core of 1.1, guard an upper bound | 65.28% at the floorplan, 71.8% with the macros after routing | 65.78%, 71.9% | floorplan stage, sign-off `placement` |
| function | locked bench on RTL, coverage, mutants | 12 runs pass; lines 99.2%, branches 96.6%; mutants 27 of 30 and 18 of 20 | 12 runs; 99.2%, 96.4% | sign-off `lock`, `bench`, `coverage`, `mutants` |
| survivors | a better test or a proof for each | 3, 90 and 94 (listed as 95 from an earlier draw) shown by unit testbenches on mutated copies; 7 and 14 proved | | `make mutant-kills`, `make mutant-proofs` (CI) |
| gate simulation | bench on both netlists | synthesized and routed netlists pass from 3 random starts and all ones | the same | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | routed = synthesized = RTL | the same | sign-off `equiv`, `rtl`; `make equiv-layout` (CI) |
| scan | 16 chains, every gate open in shift | 16 chains shift clean (1,033 to 1,034 and 173) | longest 1,038 | `make scan-shift` (PASS) |
| reset | no control output unknown after reset; resets on clock edges | pass on RTL, synthesized and routed netlists; no asynchronous reset in clk or axil_aclk | the same | `make reset-xprop`, `make reset-sources` (PASS) |
| DRC, LVS, routing | kit decks, no router violation | DRC, LVS and routing PASS; with the kit's extra rules 862 rules, 0 markers (`runs/extra_drc.rst`) | extra rules not run | sign-off `drc`, `lvs`, `routing`; `signoff/woolly_srs_extra_drc.toml` |
| views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode | 13 views, read back | 13 views | `make views` (VIEWS CHECK PASS) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks on six cores, the unit testbenches, the surviving
mutants that a unit testbench shows (`make mutant-kills`) and the proofs of the others (`make
mutant-proofs`). The other is synthesis, the layout flow at full size through detailed routing and the ECO
stage on eight threads, the early sign-off on the placed design, the floorplan and scan check, a gate on
router DRC violations and negative slack in every mode against `signoff/pending`, and the proof that the
routed netlist equals the RTL. A trial from a clean checkout of the release commit `8ed5f56` with an empty
HOME (`env -i` with only `PATH`, `HOME`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`, then `.ci/run`) passed in
13 minutes 16 seconds on the machine's fifteen cores. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish eco` | clock tree and repair in each mode, routing, fill, ECO rounds, `build/route/` |
| `make gate-slack` | every clock gate's enable slack, placed and on the tree |
| `make peak-window` | the workload run that gives the peak window, checked against the sign-off configuration |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized, and of the last layout, netlist with the RTL |
| `make checks` | scan shift, reset X propagation, reset sources, clock tree and crossing skew, trunk width, supply EM and IR |
| `make views`, `make footprint-compare` | the hand-off views in `build/views/` and their read-back check; the footprint against a given LEF |
| `make unit-tests`, `make mutant-kills`, `make mutant-proofs` | the unit testbenches, the mutants that they show, the proofs of mutants 7 and 14 |
| `make route-gate`, `make route_picture` | router DRC and slack against the open items; the picture of the routed die |
| `make spare-trial`, `make spare-leakage` | a trial metal-only change that clocks and resets every cluster's spare flops; the spares' leakage |
| `make equiv-release12`, `make equiv-layout-faults` | release 1.2's netlist against the current RTL; the layout proof on two broken copies |
| `make signoff` | everything from a clean checkout to GDS, then the sign-off, the checks and the views |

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

`signoff/pending` is empty. What the release run does not show, or shows with little margin:

- Release 1.1's supply EM does not hold at the peak window (17 items over the limit at 1.25 times its
  current). It stays an open item of 1.1; 1.2 is its replacement in the same footprint.
- The DRC with the kit's extra rules passed once on the release layout (`runs/extra_drc.rst`), but the
  deck's density checks were not run, and the SRAM macros are the kit's black boxes to DRC and LVS.
- Setup at the slow corner has 0.069 ns of margin, against 0.144 ns in 1.1. The worst path, in func and mbist
  alike, is the core reset's recovery into a normalizer divider register. The mbist ECO round keeps 0.06 ns
  more margin, because sign-off read the BIST broadcast into the macros 0.054 ns worse than the router's
  timing did on an earlier build. The cause is the rounds' own extraction, which reads 5 to 17% more
  capacitance than sign-off's (`make mbist-compare` and design review DR-43); the fix is not in the flow yet.
- The SRAM gates hang four levels up the built tree and their enables keep 0.128 ns on the tree, the
  thinnest of the 200 gates.
- Synthesis's clock gating takes only the register file's enables on this design; the `clk` gates are in
  the RTL. Release 1.2's `srs_bank.sv` uses `forward_load` in a gate's port list ahead of its
  declaration; 1.3 declares it first, with the same netlist. Two synthesis warnings stay and are listed
  with their reasons in `tools/README.rst`.
- The fanout mend clones a clock buffer in the ECO rounds; on the release database no net needed it, and it
  was exercised on `gated_9` and `gated_10` only.
- The timing models carry the setup and hold derates in their checks but none in their delay arcs, so the
  chip must apply the same 5% derates to the block's cell delays (and none to its checks). Release 1.2 has
  models of the functional mode only; the working build of 1.3 makes one for each mode and corner.
- The equivalence with the RTL is not a full proof where the checker falls back on random cycles, and both
  equivalence checks compare the design with `scan_en` and `scan_mode` at 0 only.
- The kit's flip-flop and clock gate models do not run in Verilator, so the unit testbenches use small
  stand-ins (`tb/units/control/cells`), and the top-level bench relies on the sign-off command's own models.
- No scan test patterns have been generated.
