# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout](doc/layout.png)

Release 1.0 is commit `cf40328`. Its release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout, ended in **SIGNOFF PASS** with all 30 applicable checks passed, among them the comparison of its
figures with the record, and no open item. Every own check passed on the same routed database: scan shift,
reset X, reset sources, the clock report with the skew between `clk` and `axil_aclk`, the trunk width
check, supply EM, IR and the utilization check of the floorplan stage. `make views` built the hand-off
views from that database and their read-back check passed. `signoff/pending` is empty. The record in
`runs/signoff.csv` and most verdict lines in `runs/signoff_excerpt.txt` come from the run before it, `make
signoff SIGNOFF_FLAGS=--record` at commit `970b22b`, whose flow and figures are the same.
`runs/closure.rst` says what the closure runs changed and gained.

The RTL was frozen at commit `02e5a66`. A second review of the plan changed it at `d19f1f3` (resets asserted
on clock edges, the MBIST select granted only between tiles, the shift clamp at 2 - 1/256 pixels, TDO from a
rising-edge flop), each change with its case in the design review's section Second review. The outline of
the freeze stays, and the floorplan checks that each netlist still fills it within a point of 66%. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures from the release run of `cf40328` (the same as those of `970b22b`) unless a row says otherwise.

| item | target | measured | source |
|---|---|---|---|
| core clock | 160 MHz (6.25 ns), slow corner 1.08 V 125 C, 5% OCV | setup +0.144 ns and hold +0.088 ns worst over every mode and corner | sign-off `slack` |
| modes | func, shift at 20 MHz, mbist at 160 MHz, three corners each | 60 of 60 slack items pass | sign-off `slack` |
| register clock | 80 MHz from `clk`, synchronous, edges aligned | timed with `clk`; trees balanced, skew at the crossing registers 0.164 ns against 0.6 | sign-off `clocks`, `make clock-report` (PASS) |
| uncertainty, budgets | 0.19 / 0.05 ns; port budgets 2.5 / 2.8 / 6.9 / 25 ns, TDO from the rising edge | in the SDC of every mode, from the mean clock arrival | sign-off `sdc` |
| outline | 3:2 at 66% starting utilization, die at most 6,015,000 um2 | die 2,996.64 x 2,007.18 um (6,014,918 um2), frozen core filled to 65.78% entering placement, 67.38% after it, 71.9% with the macros after the ECO | floorplan stage, sign-off `placement`, `goals` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, macro lead at most 0.1 ns | clk 2.163 ns, skew 0.220 ns over all 16,483 sinks, macro pins 1.943 to 2.113 ns; `axil_aclk` 2.152 ns; 93 hold cells left on the crossings (329 before) | `make clock-report` (PASS) |
| clock trunks | double width and spacing | 724 of 724 trunk nets | `make trunk-check` (PASS) |
| static IR drop | at most 1.6% a rail at the workload's power (2% at 1.25 x peak) | VDD 0.80%, VSS 0.95% at 233.9 mW; 1.00% and 1.19% at 1.25 x peak | sign-off `ir` (PASS), `make ir-report` (PASS) |
| supply EM | 60% of the LEF DC limit at 1.25 x peak | no item over; thinnest margins: Metal5 over an SRAM 1.5%, VDD rails 2.1%, VSS rails 3.0% | `make supply-em` (PASS) |
| power | estimated about 320 mW | 233.9 mW at the typical corner on the `workload` run | sign-off `power` |
| routing | no DRC violation, no open or short | router 0 violations; sign-off `routing` PASS | router check, sign-off |
| DRC, LVS | kit decks | DRC and LVS PASS; the kit's extra rules and density not run (see open items) | sign-off `drc`, `lvs` |
| throughput | a tile within 6,000 cycles | 5,269 cycles (5,637 at seven lanes) | bench `workload`, sign-off goal `bench_tile_cycles` |
| size | 164,000-cell ceiling (planned 82,000) | 105,244 synthesized; 139,855 placed cells without fill | sign-off `size`, `placement` |
| function | bench on RTL, coverage, mutants | 12 runs pass; lines 99.2%, branches 96.4%; mutants 28 of 30 and 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| survivors | a better test for each surviving mutant | unit tests for 90, 95, 100 and 110, proofs for 7 and 14 | `make unit-tests`, `make mutant-proofs` (CI) |
| gate simulation | bench on both netlists | synthesized and routed netlists pass from 3 random starts and all ones, MBIST through the TAP included | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | synthesized = RTL; routed = synthesized, register by register | sign-off `equiv`, `rtl`; `make equiv-layout` (CI) |
| crossings, resets | every crossing listed; clk and axil_aclk reset on clock edges | 10 of 10; no register of the two clocks reset asynchronously | sign-off `crossings`, `make reset-sources` (PASS) |
| scan | 16 chains, flushed | 16 chains shift clean on the routed netlist | `make scan-shift` (PASS) |
| reset X | no control output unknown after reset | none on RTL, synthesized and routed netlists | `make reset-xprop` (PASS) |
| views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode | 13 views built; every port arc present at each corner, the models within 4.9 ps of the routed design at the 128 pixel ports (margin 50 ps) | `make views`, `make views-check` (PASS) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks on six cores, the unit testbenches and the proofs of
the surviving mutants. The other is synthesis, the layout flow at full size through detailed routing and the
ECO stage on eight threads, the early sign-off on the placed design, the floorplan and scan check, a gate on
router DRC violations and negative slack in every mode against `signoff/pending`, and the proof that the
routed netlist equals the RTL. A trial from a clean checkout with an empty HOME took 23 to 24 minutes on
the machine's fifteen cores (commits `adda95f` and `c12ace0`). Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish eco` | clock tree and repair in each mode, routing, fill, ECO rounds, `build/route/` |
| `make gds` | the GDS merge of the ECO stage's DEF (`make eco` builds it too) |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized, and of the last layout, netlist with the RTL |
| `make checks` | scan shift, reset X propagation, reset sources, clock tree and crossing skew, trunk width, supply EM and IR on the routed design |
| `make views` | the hand-off views of the routed design in `build/views/` and their read-back check (`make views-check`) |
| `make unit-tests`, `make mutant-proofs` | the unit testbenches, and the proofs that mutants 7 and 14 change no output |
| `make route-gate` | router DRC and slack of the ECO stage against the open items |
| `make route_picture` | the picture of the routed die |
| `make cases` | regenerates the test vectors from the model |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs the full sign-off, the checks and the views |

`build/` is kept outside the repository (make it a link to a cache folder). A stage is redone when the content
of one of its inputs changes. The project needs the sign-off command `signoff` and the tools listed in
`tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `woolly_srs.sv` on top |
| `tb/` | the self-checking top-level testbench and unit testbenches |
| `model/`, `tests/` | the bit-exact reference model, its tests, the generated test cases and the scripts' tests |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and their shared file |
| `flow/` | one Tcl script per layout stage, settings by stage, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, the layout picture |
| `runs/` | the run table, sign-off excerpts and records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Open items and known weaknesses

`signoff/pending` is empty. What the release run does not show, or shows with little margin:

- DRC ran without the kit's extra rules, as a release run does at this size (the first full run with them
  took 7,565 s, `runs/signoff_first.rst`), and the deck's density checks were not run (sign-off says so in a
  note). No own density check stands in.
- Supply EM passes with thin margins: 1.5% on the Metal5 strap over an SRAM beside the VDD tap at W/2, 2.1% and
  3.0% on the VDD and VSS rails. An item the grid solver reports over the limit is tested for current
  balance, and where the solver's rail breaks it, a bound from the rail's own feeds stands in
  (`runs/supply_em.rst`); on the release run no item was over the limit, so the bound was not needed.
- 93 hold cells remain on the paths between `clk` and `axil_aclk`, 42 of them also on scan paths. No chain
  length of `axil_aclk`'s delay matches both corners, so it ends about 0.1 ns after `clk` at the slow corner
  and 0.1 ns before it at the fast one (`runs/clock_balance.rst`).
- The trial global route after the tree overflows by 1,791 (1,265 on Metal3), which the detailed router
  clears. The trunk rounds of the ECO stage reroute up to a few hundred neighbour nets.
- The timing models carry the setup and hold derates in their checks but none in their delay arcs, so the
  chip must apply the same 5% derates. Only the functional mode has models.
- Surviving mutants of the release run: 7, 14, 90, 95 and 110 (100 was set aside in this draw). The bench
  has no port-level test for them. Unit tests now show 90 (the estimator's clock gate closed while idle), 95
  (the carry into bit 18 of `ERROR_COUNT` from a preloaded count), 110 (the single-port wrapper's read data
  held through a write) and 100 from the earlier draw, each seen to fail on a copy of the RTL with its
  mutation (`tests/mutants/`). Proofs kept as `make mutant-proofs` show that 7 and 14 change no output; 7
  needs the open synthesis tool's equivalence commands, because the equivalence checker did not decide it
  (`tools/README.rst`).
- The kit's flip-flop model does not run in Verilator (its delayed nets are driven only from specify
  blocks), so our unit testbenches use small stand-ins for the flip-flop, multiplexer and clock gate, kept in
  `tb/units/control/cells`, and the top-level bench relies on the sign-off command's own models.
- The design is larger than planned: 105,244 synthesized cells against 82,000 and 139,855 placed cells
  against 100,000 instances. The specification's section Size says where the difference lies, and why eight
  lanes stay (seven would leave 363 cycles, 6%, against the 6,000-cycle target).
- CI's last trial from a clean checkout with an empty HOME passed at commit `c12ace0`; the commits after it
  change only this README and the wording of one run record.
