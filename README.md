# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout of release 1.1](doc/layout.png)

Release 1.1 carries revision 2 of the register interface (`ID` 0x5753_5202). Each frame whose shift update
was clamped at +-511 is flagged in `LAST_FLAGS[15:8]`, and the new CLAMPED interrupt (`IRQ_STATUS[3]`,
`IRQ_ENABLE[3]`) tells the inspection software to reject or recapture the tile. `doc/interface.rst` gives
the fields, and its section Revisions says what revision 1 lacks. Ports, pins and throughput are those of
revision 1.

1.1 is a functional ECO on the routed database of release 1.0, without a new placement or clock tree. The
RTL, bench and model changes are patches in `eco/clamp_flags/`, which make applies to a copy in
`build/clamp_flags/src`. The copy is synthesized with the 1.0 script, and the ECO stage (`make clamp-eco`)
patches the difference into the 1.0 database `build/route/7_eco.odb` and writes `build/clamp_flags/route/8_eco.odb`: 25 scan flops, 194 gates of the changed cones and 25
split buffers added, 146 dead cells swept, 557 nets routed again, then the 1.0 ECO rounds. Its sign-off
configuration, `signoff/woolly_srs_clamp_flags.toml`, has the same locked limits and a frozen table with the
1.0 database as its start. `runs/eco_clamp_flags.rst` records the ECO and its failed attempts.

Release 1.0 is commit `cf40328`, and it still builds: the RTL, constraints and flow scripts of 1.0 are
unchanged, its make rules gained only variables whose defaults keep them as they were (the views' stage and
the equivalence proofs' netlist), `make eco` rebuilds its routed database, and `signoff/woolly_srs.toml`
signs it off. The release run below did both and gave 1.0's figures again.

Release 1.1 is commit `c9cf611`. Its release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout, rebuilt 1.0 and the ECO and ended in **SIGNOFF PASS** for both configurations, `woolly_srs` and
`woolly_srs_clamp_flags`, with 30 and 31 checks passed, the record comparison in both and `frozen` in the
second. The run took 64 minutes, and its verdict lines are in `runs/signoff_excerpt.txt`. Every own check passed on both routed databases: scan shift, reset X, reset sources, the clock
report with the `clk`/`axil_aclk` skew, the trunk width check, supply EM and IR, and the EM margins of the
two databases compared item by item. The views of both releases were built and passed their read-back
check. `signoff/pending` is empty. In `runs/signoff.csv` the 1.0 rows come from the record run of `970b22b`
and the 1.1 rows from a `--record` run of the ECO's configuration on the working build of `15c178f`, whose
flow and figures are the same.

The RTL of 1.0 was frozen at commit `02e5a66`. A second review of the plan changed it at `d19f1f3` (resets
asserted on clock edges, the MBIST select granted only between tiles, the shift clamp at 2 - 1/256 pixels,
TDO from a rising-edge flop), each change with its case in the design review's section Second review. The
outline of the freeze stays, and the floorplan checks that each netlist still fills it within a point of
66%. From the freeze on, an RTL change needs a reason from a report, a review or a failing test, and after
release it goes in as an ECO.

## Targets and results

Figures from the release run of `c9cf611`: the 1.1 column from the ECO's sign-off and checks, the 1.0 column
from the 1.0 sign-off and checks of the same run, which equal those of the 1.0 release run of `cf40328`.

| item | target | 1.1 (ECO) | 1.0 | source |
|---|---|---|---|---|
| core clock | 160 MHz (6.25 ns), slow corner 1.08 V 125 C, 5% OCV | setup +0.144 ns, hold +0.095 ns | setup +0.144 ns, hold +0.088 ns | sign-off `slack` |
| modes | func, shift at 20 MHz, mbist at 160 MHz, three corners each | 60 of 60 slack items pass | 60 of 60 | sign-off `slack` |
| register clock | 80 MHz from `clk`, synchronous, edges aligned | skew at the crossing registers 0.160 ns against 0.6 | 0.164 ns | sign-off `clocks`, `make clock-report` (PASS) |
| uncertainty, budgets | 0.19 / 0.05 ns; port budgets 2.5 / 2.8 / 6.9 / 25 ns, TDO from the rising edge | in the SDC of every mode, from the mean clock arrival | the same | sign-off `sdc` |
| outline | 3:2 at 66% starting utilization, die at most 6,015,000 um2 | unchanged: die 2,996.64 x 2,007.18 um (6,014,918 um2), 71.9% with the macros | core 65.78% entering placement, 71.9% after the ECO stage | floorplan stage, sign-off `placement`, `goals` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns (0.5 ns kept), macro lead at most 0.1 ns | clk 2.163 ns, skew 0.220 ns over 16,505 sinks; `axil_aclk` 2.155 ns | 2.163 ns, 0.220 ns over 16,483 sinks; 2.152 ns | `make clock-report` (PASS) |
| clock trunks | double width and spacing | 724 of 724 trunk nets | 724 of 724 | `make trunk-check` (PASS) |
| static IR drop | at most 1.6% a rail at the workload's power (2% at 1.25 x peak) | worst rail 0.95%; 1.00% and 1.19% at 1.25 x peak | 0.95%; 1.00% and 1.19% | sign-off `ir` (PASS), `make ir-report` (PASS) |
| supply EM | 60% of the LEF DC limit at 1.25 x peak | no item over; Metal5 over an SRAM 1.5%, VDD rails 2.0%, VSS rails 2.9% | 1.5%, 2.1%, 3.0% | `make supply-em` (PASS), `make clamp-em-compare` |
| power | estimated about 320 mW | 234.1 mW at the typical corner on the `workload` run | 233.9 mW | sign-off `power` |
| routing | no DRC violation, no open or short | router 0 violations; sign-off `routing` PASS | the same | router check, sign-off |
| DRC, LVS | kit decks | DRC and LVS PASS; the kit's extra rules and density not run (see open items) | the same | sign-off `drc`, `lvs` |
| ECO size | goals from the specification's estimate: cells added at most 400, removed 300, nets rerouted 1,500 | 263 added, 146 removed, 1 resized, 0 moved, 928 nets rerouted | | sign-off `frozen`, `goals` |
| frozen | ports, pins, pin order, outline, placement and clock tree of 1.0 | unchanged but for the 146 swept cells and the 25 new flops | | sign-off `frozen` |
| throughput | a tile within 6,000 cycles | 5,269 cycles | 5,269 (5,637 at seven lanes) | bench `workload`, sign-off goal `bench_tile_cycles` |
| size | 164,000-cell ceiling (planned 82,000) | 105,475 synthesized; 139,948 placed cells without fill | 105,244; 139,831 | sign-off `size`, `placement` |
| function | bench on RTL, coverage, mutants | 12 runs pass (the five clamp tests share one); lines 99.2%, branches 96.4%; mutants 28 of 30 and 18 of 20 | 12 runs; 99.2%, 96.4%; 28 of 30 and 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| survivors | a better test for each surviving mutant | 7, 14, 90, 95: none in the new logic | unit tests for 90, 95, 100 and 110, proofs for 7 and 14 | `make unit-tests`, `make mutant-proofs` (CI) |
| gate simulation | bench on both netlists | synthesized and routed netlists pass from 3 random starts and all ones | the same | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | routed ECO = resynthesized patched netlist = patched RTL, register by register | routed = synthesized = RTL | sign-off `equiv`, `rtl`; `make clamp-equiv`, `make equiv-layout` (CI) |
| crossings, resets | every crossing listed; clk and axil_aclk reset on clock edges | 10 of 10; no register of the two clocks reset asynchronously | the same | sign-off `crossings`, `make reset-sources` (PASS) |
| scan | 16 chains, flushed | 16 chains shift clean at their new lengths (longest 1,038) | 16 chains (longest 1,030) | `make scan-shift` (PASS) |
| reset X | no control output unknown after reset | none on patched RTL, synthesized and routed netlists | none | `make reset-xprop` (PASS) |
| views | GDS, LEF, Liberty at three corners, netlists, SPEF, SDC per mode | 13 views from the ECO's database; models within 4.9 ps at the 128 pixel ports (margin 50 ps) | 13 views, 4.9 ps | `make clamp-views`, `make views` (PASS) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, and then two parts side by side. One is the sign-off command's
`lock`, `design`, `bench`, `coverage` and `mutants` checks of 1.0 and of the ECO's patched copy on six cores,
the unit testbenches and the proofs of the surviving mutants. The other is synthesis, the layout flow at full
size through detailed routing and the ECO stage on eight threads, the early sign-off on the placed design,
the floorplan and scan check, a gate on router DRC violations and negative slack in every mode against
`signoff/pending`, and the proof that the routed netlist equals the RTL; then the 1.1 ECO on that database
(synthesis of the patched copy, patch and rounds), the check that its frozen table matches the stage's
report, its router and slack gate, and the proof that its netlist equals the patched RTL. A trial from a
clean checkout of `b7abc9e` with an empty HOME passed in 19 minutes 16 seconds on the machine's fifteen cores,
with the function part (two sign-off function runs of about 6 minutes each, the unit testbenches and the
mutant proofs) beside the layout chain. Other targets:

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
| `make clamp-src`, `make clamp-synth` | the patched copy of the 1.1 ECO in `build/clamp_flags/src`, and its synthesis |
| `make clamp-eco`, `make clamp-gds` | the ECO's patch plan, patch stage and rounds on the 1.0 database, and its GDS, in `build/clamp_flags/route/` |
| `make clamp-equiv`, `make clamp-route-gate`, `make clamp-frozen-check` | the ECO's proofs against the patched RTL, its router and slack gate, and its frozen table against the stage's report |
| `make clamp-checks`, `make clamp-em-compare`, `make clamp-views` | the own checks on the ECO's database, its EM margins item by item against 1.0's, and the 1.1 views |
| `make signoff` | rebuilds 1.0 and the ECO from a clean checkout to GDS, and runs both sign-off configurations, the checks and the views of each |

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
| `signoff/` | the sign-off configurations of 1.0 and of the 1.1 ECO with its frozen table, the locked limits and the pending list |
| `eco/` | the patches of each functional ECO (`clamp_flags/`: RTL, bench, model and cases of revision 2) |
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
- The ECO's patch is planned from simulated values, which can miss a change or take two different nets
  for one. The plan is no proof: the sign-off `equiv` and `rtl` checks and `make clamp-equiv` prove the
  patched layout, and the first plan's miss is recorded in `runs/eco_clamp_flags.rst`. Synthesis rebuilt the
  read multiplexer, so the patch copies about 15 gates for each changed read data bit where a hand patch
  would take two, and 194 gates in all. Where every copy of a net already drove eight loads, the patch split
  a buffer off it and moved one start load onto the buffer, 25 times, 15 of them on reset leaves.
- The bench allows twelve runs, and 1.0 had twelve. In revision 2 the five clamp tests share one run and the
  two MBIST tests another (`+test=mbist,mbist_tile`); each test still runs from a fresh power-up.
- The unit testbenches and the mutant proofs run in CI on the 1.0 tree only. On the patched copy they passed
  when the revision 2 bench was written, and the revision 2 mutation draw left 7, 14, 90 and 95, none in the
  new logic (110 of that draw is another mutant, which the bench catches).
- Surviving mutants of the 1.0 release run: 7, 14, 90, 95 and 110 (100 was set aside in this draw). The bench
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
- CI's last trial from a clean checkout with an empty HOME passed at commit `b7abc9e`. The commits after it
  change only documents, run records and this README.
