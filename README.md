# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout of release 1.2](doc/layout.png)

## Releases

**Release 1.1 (`c9cf611`) is the signed-off release.** Release 1.2 is in progress: its layout and figures
below come from the re-spin's working runs, and it is not signed off until its release run passes.

- **1.2** (this tree) carries revision 2 of the register interface (`ID` 0x5753_5202, the CLAMPED flags
  of `LAST_FLAGS[15:8]` and `IRQ_STATUS[3]`) in the RTL itself, and spends a new layout in the 1.1 footprint
  on power and supply EM margin: 200 clock gates cut the peak power from 255.6 mW to 180.3 mW. The function
  is that of revision 2, bit for bit; the top-level bench and its vectors are locked.
- **1.1** (`c9cf611`) put revision 2 into the routed 1.0 database as a functional ECO. Its supply EM holds at
  the workload run's average current, not at the specification's peak: at 1.25 times the peak window's
  current a VDD macro strap and 16 rail segments are over 60% of the LEF limit (thinnest -7.5%,
  `runs/power_recovery.rst`). That is an open item of 1.1, which 1.2 fixes.
- **1.0** (`cf40328`), revision 1 of the registers.

1.0 and 1.1 still build from clean checkouts of their commits: `git checkout cf40328` (or `c9cf611`), then
`make signoff` rebuilds that release from its own RTL, flow and sign-off configurations (1.1's run rebuilds
1.0 and then its ECO, and signs off both). Their build folders are their own, so give each checkout its own
`build/` link.

What 1.2 changed:

- The fold: one commit (`1fcbe06`) applied both patches of the 1.1 ECO to `rtl/`, `tb/`, `model/`, `tests/`
  and `design.json` unedited, and removed the patch set, its sign-off configuration and every make and CI
  step that applied it. `signoff lock` then passed against the locked bench.
- The ECO stage of 1.1 is gone with its scripts (`flow/func_eco.tcl`, `scripts/netlist_patch.py`,
  `scripts/frozen_except.py`, `scripts/relocate_copy.py`). They copied a changed register's fan-in cone and
  hung new flops on existing clock leaves, but copy no clock gate and cannot place a register behind a new
  gate, and they have no test on a gated netlist. The timing ECO rounds of `flow/eco.tcl` stay.
- The peak window: power, static IR and supply EM are measured from the first header of the second tile to
  the last output beat of the last tile of the workload run (`[power] from_ns`, `to_ns`, checked by `make
  peak-window`), where 1.0 and 1.1 averaged the whole run, idle tail included.
- Clock gating on stated load enables, in the RTL through `srs_clock_gate` (lane stages, lane sums and sum
  outputs, the solver's adder tree, the fetch's line registers, seven register groups of each bank, the
  sequencer's records, and each SRAM with its capture registers), and synthesis's clock gating for the
  register file's enables. Every gate's test enable is `scan_en`. The specification's section Power and clock
  gating lists them.
- The footprint of 1.1 is kept: outline, pins, macro places, the supply grid and its taps.
  `make footprint-compare FOOTPRINT_REF=<1.1 LEF>` compares the SIZE and PIN sections of the two abstracts.

`runs/power_recovery.rst` records the peak window, 1.1's figures on it, where the power went, each gated
run (the failed ones included) and the 1.1 against 1.2 table.

## Targets and results

Figures of 1.2 from the runs named in `runs/power_recovery.rst` (the database of `gated_6` and its first full
sign-off, `signoff_1v2`); 1.1's from its release run of `c9cf611` and, for power, IR and EM at the peak, from
`peak_11` on that database.

| item | target | 1.2 | 1.1 | source |
|---|---|---|---|---|
| peak power | at most 85% of 1.1 on the peak window: 217.28 mW | 180.29 mW (70.5%) | 255.62 mW (234.08 over the whole run) | sign-off `power`, goal `power_mw` |
| supply EM | 60% of the LEF DC limit at 1.25 x peak, 10% of it kept on every kind | thinnest: VDD rail 16.2%, VDD macro strap 23.2%, VSS rail 24.4% | 17 items over the limit at the peak | `make supply-em` |
| static IR drop | at most 1.6% a rail at the peak (2% at 1.25 x) | worst rail 0.76%; 0.84% and 0.95% at 1.25 x | 1.04%; 1.09% and 1.30% | sign-off `ir`, `make ir-report` |
| core clock | 160 MHz, slow corner 1.08 V 125 C, 5% OCV | all 60 slack items pass | setup +0.144 ns, hold +0.095 ns | sign-off `slack` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, 0.1 ns of each kept | clk 2.497 ns, skew 0.413 ns; crossing skew 0.139 ns | 2.163 ns, 0.220 ns; 0.160 ns | `make clock-report` |
| gate enables | every gate's enable met in every mode | worst 0.490 ns placed (expected tree), 1.225 ns on the tree | 3 gates | `make gate-slack` |
| clock trunks | double width and spacing | 1,167 of 1,167 trunk nets | 724 of 724 | `make trunk-check` |
| footprint | 1.1's outline, pins, macros, grid and taps | outline 2,996.64 x 2,007.18 um, unchanged | | floorplan stage, `make footprint-compare` |
| throughput | a tile within 6,000 cycles | 5,269 cycles | 5,269 | bench `workload`, goal `bench_tile_cycles` |
| size | 164,000-cell ceiling | 101,193 synthesized, 200 clock gates | 105,499 | sign-off `size` |
| function | locked bench on RTL, coverage, mutants | 12 runs pass; coverage and mutants pass | the same | sign-off `bench`, `coverage`, `mutants` |
| scan | 16 chains, every gate open in shift | 16 chains shift clean (longest 1,034) | longest 1,038 | `make scan-shift` |
| reset | no control output unknown after reset; resets on clock edges | pass on RTL, synthesized and routed netlists | the same | `make reset-xprop`, `make reset-sources` |
| equivalence | netlist equal to the RTL | sign-off `equiv` and `rtl` pass | the same | sign-off, `make equiv-layout` (CI) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks on six cores, the unit testbenches, the surviving
mutants that a unit testbench shows (`make mutant-kills`) and the proofs of the others (`make
mutant-proofs`). The other is synthesis, the layout flow at full size through detailed routing and the ECO
stage on eight threads, the early sign-off on the placed design, the floorplan and scan check, a gate on
router DRC violations and negative slack in every mode against `signoff/pending`, and the proof that the
routed netlist equals the RTL. Other targets:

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

- Release 1.2 has no release run yet; until it passes, 1.1 is the signed-off release.
- Release 1.1's supply EM does not hold at the peak window (17 items over the limit at 1.25 times its
  current). It stays an open item of 1.1.
- DRC with the kit's extra rules has not finished on a final layout; sign-off's own DRC leaves them out at
  this size, and the deck's density checks were not run.
- The timing models carry the setup and hold derates in their checks but none in their delay arcs, so the
  chip must apply the same 5% derates. Only the functional mode has models.
- Synthesis's clock gating takes only the register file's enables on this design; the `clk` gates are in the
  RTL.
- The equivalence with the RTL is not a full proof where the checker falls back on random cycles, and both
  equivalence checks compare the design with `scan_en` and `scan_mode` at 0 only.
- No scan test patterns have been generated.
