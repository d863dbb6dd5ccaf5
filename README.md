# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout of release 1.6 (record run of 4007a87; the pins, macros, grid and core are those of 1.3)](doc/layout.png)

## Releases

**Release 1.6 is commit `8ef45bb`: release 1.5 with every clock trunk at double width, and the views' check
mended.** Its RTL,
register map, `ID` (0x5753_5203), cells, pins and supply grid are 1.5's; 245 of its 141,626 nets are routed
again. The ECO stage's trunk rounds now take every narrow wire of a clock trunk, not only the first, so the
one trunk that 1.5 left partly at default width is routed at double width. The views' check now compares a
timing model's clock-to-output with the latest arrival at the port, found without clock reconvergence
credit; in 1.5 it compared the model with the path of least slack, which had a larger credit, and failed by
11 ps over its margin. Run record `runs/release16_layout.rst`. Its release run, `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of `8ef45bb`, rebuilt it from synthesis and ended in
**SIGNOFF PASS** with 30 checks passed, `lock` and the record comparison (16 figures against the record run
of `4007a87`) among them, in 48 minutes; its layout equals the record run's. Every own check that `make
signoff` runs (`make checks` and the views' check) passed on it, and `signoff/pending` has no row, so 1.6
meets every target. Not closed: `make mbist-compare`, which asks whether the ECO rounds' extra mbist margin
could be taken out, fails by its own limit as it did on 1.3, and the margins are thin (see Open items). The verdict lines are in `runs/signoff_excerpt.txt`; the commits after `8ef45bb`
change documents and run records only.

**Release 1.5 is commit `becaae5`**: release 1.4's function with four RTL faults and one constraint fault
repaired, in a new layout from synthesis in 1.3's footprint (frozen core and pins). The repairs: the MBIST
controller raises done only after fail and the fail map are final and clears them after done falls, so a
TAP capture never shows done with a stale result; a start set before select runs once the grant comes; no
grant is given while a frame-0 header waits in the input; `TILE_DONE` and `TILE_ERROR` survive a core reset
that follows them; and the MBIST select's paths are timed at 160 MHz in the functional mode. Each has a test
that failed on 1.4's RTL (run record `runs/release15_layout.rst`). Its release run ended in SIGNOFF PASS with
30 checks; two own checks failed on it (the trunk and views checks that 1.6 passes).

**Release 1.4 is commit `8ae96bc`**: revision 3 of the registers as a metal-only change on release 1.3's
base layers, signed off by its release run (SIGNOFF PASS, 31 checks, `frozen` among them; run record
`runs/metal_eco_revision3.rst`). The base rebuild and the metal-only stage (`flow/base.mk`,
`flow/metal.mk`, `eco/revision3/` and their scripts) stay in the tree but are no longer included in the
build or CI. They run at commit `f0fffb4` (`make signoff` there rebuilds 1.3's base and 1.4's change), and
their unit tests in `eco/revision3/tests/`.

**Release 1.3 is commit `91278e0`**, the tapeout base of 1.4: release 1.2's function and footprint with
3,912 spare cells in 72 clusters (specification, section Spare cells; `runs/spare_cells.rst`), timing
models of every mode and the ECO rounds timing on sign-off's extraction. Its release run ended in SIGNOFF
PASS with 30 checks.

- **1.2** (`8ed5f56`) carries revision 2 of the register interface (`ID` 0x5753_5202, the CLAMPED flags) in
  the RTL, and 200 clock gates that cut the peak power from 255.6 mW to 177.9 mW.
- **1.1** (`c9cf611`) put revision 2 into the routed 1.0 database as a functional ECO. Its supply EM holds at
  the workload run's average current, not at the specification's peak (`runs/power_recovery.rst`), an open
  item of 1.1 that 1.2 and later replace in the same footprint.
- **1.0** (`cf40328`), revision 1 of the registers.

Each release still builds from a clean checkout of its commit with `make signoff`, in a checkout with a
`build/` link of its own. Releases 1.0 to 1.5 were not rebuilt for 1.6.

## Targets and results of 1.6

Figures of the record run of `4007a87` (`make signoff SIGNOFF_FLAGS=--record` on its working build: sign-off, own checks and views of the same run); the 1.5 column is the record run of `750c7d9`.

| item | target | 1.6 | 1.5 | source |
|---|---|---|---|---|
| function | revision 3 with the repairs | bench (17 items), gate simulation of both netlists, coverage (lines 99.2%, branches 96.7%) and mutants (93.3%) pass; routed = synthesized = RTL | the same | sign-off `bench`, `gatesim`, `coverage`, `mutants`, `equiv`, `rtl` |
| repairs | a test for each fault that fails on 1.4's RTL | 5 of 5 (`runs/release15_layout.rst`) | 5 of 5 | unit benches `mbist` and `mbist_edge`, top-level test `reset_event`, assertions in `srs_mbist`, `make select-paths` |
| peak power | at most 217.28 mW | 184.33 mW: macros 53.7, sequential 67.3, clock 35.4, combinational 28.0 | 184.32 mW | sign-off `power`, goal `power_mw` |
| core clock | 160 MHz, slow corner 1.08 V 125 C, 5% OCV; hold also at fast | setup +0.012 ns, hold +0.067 ns; 60 of 60 slack items | +0.027 ns, +0.067 ns | sign-off `slack` |
| MBIST select | every path timed at 160 MHz in func | 341 endpoints; worst setup +0.642 ns, worst hold +0.215 ns | +0.641 ns, +0.213 ns | `make select-paths` (PASS) |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns | clk 2.597 ns, skew 0.574 ns; `axil_aclk` 2.246 ns, 0.043 ns; crossing skew 0.193 ns | the same | `make clock-report` (PASS), sign-off `clocks` |
| clock trunks | double width and spacing | 1,227 of 1,227 trunk nets | 1,226 of 1,227 | `make trunk-check` (PASS) |
| supply EM, IR | 60% of the LEF DC limit at 1.25 x peak, 10% of it kept; drop at most 2% at 1.25 x | thinnest 20.1% (a VDD rail); 0.78% at the peak, VSS 0.98% at 1.25 x | the same | `make supply-em`, `make ir-report` (PASS), sign-off `ir` |
| gate enables | met on the final database | worst +0.163 ns | +0.163 ns | `make gate-slack-final` (PASS) |
| scan, resets | 16 chains; every register reset from its own clock's synchronizer | 16 chains, 3,112 shift cycles; no register reset from another clock; control outputs known after reset | the same | `make scan-shift`, `make reset-sources`, `make reset-xprop` (PASS) |
| throughput | a tile within 6,000 cycles | 5,269 cycles | 5,269 | bench `workload`, goal `bench_tile_cycles` |
| size, fill | 164,000-cell ceiling | 101,538 synthesized, 143,101 placed; 73.5% of the core with the macros after routing | the same | sign-off `size`, `placement` |
| DRC, LVS, routing | kit decks, no router violation | PASS, 0 router violations | PASS | sign-off `drc`, `lvs`, `routing` |
| views | every view rebuilt and read back | 19 views; the nine timing models within 27.8 ps of the routed block (margin 50 ps) | one figure 61.3 ps off as 1.5's check measured it | `make views` (PASS) |
| footprint | 1.3's outline, pins, macros and grid | 1.5's components, pins and supply grid, equal in the DEF; not compared with an earlier abstract | frozen core and pins | `flow/frozen_pins.tcl`, `make layout_check` |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks on six cores, the unit testbenches, the surviving
mutants that a unit testbench shows (`make mutant-kills`) and the proofs of the others (`make
mutant-proofs`). The other is synthesis, the layout at full size through detailed routing and the ECO stage
on eight threads, the early sign-off on the placed design, the floorplan and scan check that the place stage
runs, a gate on router DRC violations and negative slack against `signoff/pending`, the proof of the routed
netlist against the RTL (`make equiv-layout`) and the same proof failing on two broken copies of it (`make
equiv-layout-faults`). A trial of `.ci/run` from a clean clone of `a3a398f` (1.6's tree with later documents) with an empty HOME
(`env -i` with only `PATH`, `HOME`, `PDK_ROOT`, `FLOW_HOME` and `PYTHON_EXE`) passed in 1,514 s (25 minutes),
`lock` included, on the machine's fifteen cores, with the release run beside it for the trial's first six minutes. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make bench-netlist` | the top bench on a gate netlist or the RTL (`BENCH_NETLIST=`, `BENCH_TEST=`) |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish eco` | clock tree and repair in each mode, routing, fill, ECO rounds, `build/route/` |
| `make gate-slack`, `make gate-slack-final` | every clock gate's enable slack, placed and on the tree; on the final database, failing on a miss |
| `make peak-window` | the workload run that gives the peak window, checked against the sign-off configuration |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized, and of the last layout, netlist with the RTL |
| `make checks` | scan shift, reset X propagation, reset sources, clock tree and crossing skew, trunk width, supply EM, IR, the gates' enables on the final database, and the MBIST select's paths in func (`make select-paths`) |
| `make views`, `make footprint-compare` | the hand-off views in `build/views/` (timing models of every mode) and their read-back check; the footprint against a given LEF |
| `make unit-tests`, `make mutant-kills`, `make mutant-proofs` | the unit testbenches, the mutants that they show, the proofs of mutants 7 and 14 |
| `make route-gate`, `make route_picture` | router DRC and slack against the open items; the picture of the routed die |
| `make spare-trial`, `make spare-leakage`, `make mbist-compare` | a trial metal-only change that clocks and resets every cluster's spare flops; the spares' leakage; the last ECO round's mbist timing against sign-off's at every BIST input |
| `make equiv-release12`, `make equiv-layout-faults` | release 1.2's netlist against the current RTL; the layout proof on two broken copies |
| `make signoff` | everything from a clean checkout: synthesis, the layout to GDS and the ECO stage, then the sign-off, the checks and the views |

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
| `eco/` | the patch, scripts and tests of release 1.4's metal-only change, outside the build and CI (they run at `f0fffb4`) |

## Open items and known weaknesses

`signoff/pending` has no row: every sign-off check, and every own check that `make signoff` runs, passed on
1.6's record run of `4007a87` and its release run of `8ef45bb`. What those runs do not show, or show with
little margin:

- The margins are thin: setup +0.012 ns and hold +0.067 ns (1.4: +0.128 and +0.102 ns), and the `clk` tree's
  skew 0.574 ns of the 0.6 ns allowed (1.4: 0.370 ns). The worst setup path runs from a capture register of
  bank 10 whose clock comes over the trunk that 1.6 routed again; no timing repair runs after the trunk
  rounds. A run of the same flow repeats exactly at a fixed thread count, but a small change of the RTL
  moved the worst slack of 1.5's layout by up to 0.16 ns (`runs/release15_layout.rst`).
- The views' check was mended for 1.6; with its earlier method the mbist model failed it by 11 ps on 1.5.
  Earlier runs' shift models failed it at `s_axil_wready` and `s_axil_awready` by 61 to 202 ps on the early
  side; the same cause is likely but was not confirmed, since those databases were not kept.
- `make footprint-compare` was not run against 1.3's or 1.4's abstract: none was built on this machine. The
  outline, core and pins come from the frozen core in `flow/settings.tcl` and `flow/frozen_pins.tcl`, the
  floorplan check passed, and 1.6's components, pins and supply shapes are equal to 1.5's in the DEF.
- `make mbist-compare` fails on 1.6's record build, as it did on 1.3's: the last ECO round's timing and
  sign-off's differ by up to 0.044 ns (slow; the `A_BIST_MEN` setup of banks 4 and 5, whose slack is
  2.5 ns) against the check's 0.01 ns, inside the 0.06 ns of extra mbist margin that the rounds keep for it
  (design review DR-43). `make spare-trial` and `make spare-leakage` ran on the same build (every cluster's
  spare flops clocked and reset through its buffers: up to 0.383 ns from their neighbours' clock, recovery
  slack 2.580 ns or more, no tree net over eight loads; 3,912 spares, 782.96 nW of leakage).
- `make footprint-compare` against 1.5's abstract (from its release run) passed on 1.6's record build.
- The DRC with the kit's extra rules ran on the GDS of 1.6's record build and passed, with no marker from
  862 rules (`runs/extra_drc.rst`, section Release 1.6). Neither run checked density, and the SRAM macros
  are black boxes to both DRC and LVS.
- The toggles of `TILE_DONE` and `TILE_ERROR` leave the register file's reset two `clk` edges after it, so an
  event accepted at the first `clk` edge after the register file's release is not counted (interface,
  section Resets).
- The mark's `iterations == 4` term changes no output, so a mutant that drops it lives. The reset of the
  working and waiting records cannot be seen at the ports.
- 1.0 to 1.5 were not rebuilt for 1.6. `tb/` and `tests/cases/` are ready to be locked again.
- The mbist ECO round keeps 0.06 ns more setup margin, since five `A_BIST_MEN` setup checks read up to
  0.021 ns apart between the round's timing and sign-off's (design review DR-43).
- A spare flop cannot sit behind a clock gate or join a scan chain, and three of the 78 clock buffers'
  leaves carry two to four loads, not one.
- The func and mbist timing models differ only in a few hold arcs, so the views' check cannot tell them
  apart. The models carry the setup and hold derates in their checks but none in their delay arcs, so the
  chip must apply the same 5% derates to the block's cell delays (and none to its checks).
- `make equiv-release12` on a netlist with one swapped gate ended INCONCLUSIVE (exit 2) after 12 minutes:
  the target fails, but no counterexample was shown.
- Two synthesis warnings stay and are listed with their reasons in `tools/README.rst`.
- The equivalence with the RTL is not a full proof where the checker falls back on random cycles, and both
  equivalence checks compare the design with `scan_en` and `scan_mode` at 0 only.
- The kit's flip-flop and clock gate models do not run in Verilator, so the unit testbenches use small
  stand-ins (`tb/units/control/cells`), and the top-level bench relies on the sign-off command's own models.
- No scan test patterns have been generated. Release 1.1's supply EM does not hold at the peak window, an
  open item of 1.1 that later releases replace in the same footprint.
