# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout](doc/layout.png)

The sign-off command passes the design: the release run, `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit `8614d3e`, ended in **SIGNOFF PASS** with all 29 applicable checks passed (the verdict
lines are in `runs/signoff_excerpt.txt`). The design does not yet meet every target, though. Two of the
project's own checks fail on the same build and stand in `signoff/pending`: the supply EM limit (66 Metal1
rail segments at the feet of the south spines) and the double-width clock trunks (5 of 835 nets). The
figures below come from that release run unless a row says otherwise, and `runs/second_pass.rst` records
how the runs since the previous pass got there.

The RTL was frozen at commit `02e5a66`. A second review of the plan changed it at `d19f1f3` (resets asserted
on clock edges, the MBIST select granted only between tiles, the shift clamp at 2 - 1/256 pixels, TDO from a
rising-edge flop), each change with its case in the design review's section Second review. The outline of
the freeze stays, and the floorplan checks that each netlist still fills it within a point of 66%. From the
freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| item | target | measured | source |
|---|---|---|---|
| core clock | 160 MHz (6.25 ns), slow corner 1.08 V 125 C, 5% OCV | setup +0.098 ns and hold +0.091 ns worst over every mode and corner | sign-off `slack` |
| modes | func, shift at 20 MHz, mbist at 160 MHz, three corners each | 60 of 60 slack items pass | sign-off `slack` |
| register clock | 80 MHz from `clk`, synchronous | timed with `clk` in every mode | sign-off `clocks`, `constrained` |
| uncertainty, budgets | 0.19 / 0.05 ns; port budgets 2.5 / 2.8 / 6.9 / 25 ns, TDO from the rising edge | in the SDC of every mode, from the mean clock arrival | sign-off `sdc` |
| outline | 3:2 at 66% starting utilization | die 2,996.64 x 2,007.18 um (6.0148 mm2), frozen core filled to 65.78% entering placement, 71.8% after the ECO | floorplan stage, sign-off `placement` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, macro lead at most 0.1 ns | clk 2.450 ns and 0.566 ns over all sinks, macro pins 1.883 to 2.334 ns | `make clock-report` (PASS), flow clock report |
| clock trunks | double width and spacing | 830 of 835 trunk nets; 5 keep one to three segments at default width | `make trunk-check` (FAIL, listed) |
| static IR drop | at most 1.6% a rail at the workload's power (2% at 1.25 x peak) | VDD 0.73%, VSS 0.94% at 232.7 mW; 0.92% and 1.17% at 1.25 x peak | sign-off `ir` (PASS), `make ir-report` (PASS) |
| supply EM | 60% of the LEF DC limit at 1.25 x peak | vias, Metal5, TopVia1 and TopMetal1 within; 66 Metal1 rail segments over, worst 0.83 mA/um against 0.60 (listed) | `make supply-em` (FAIL) |
| power | estimated about 320 mW | 232.7 mW at the typical corner on the `workload` run | sign-off `power` |
| routing | no DRC violation, no open or short | router 0 violations; sign-off `routing` PASS | router check, sign-off |
| DRC, LVS | kit decks | DRC and LVS PASS; the kit's extra rules and density not run (see open items) | sign-off `drc`, `lvs` |
| throughput | a tile within 6,000 cycles | 5,269 cycles | bench `workload`, sign-off goal `bench_tile_cycles` |
| size | 164,000-cell ceiling (planned 82,000) | 105,244 synthesized; 139,709 placed cells without fill | sign-off `size`, `placement` |
| function | bench on RTL, coverage, mutants | 12 runs pass; lines 99.2%, branches 96.4%; mutants 28 of 30 and 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| gate simulation | bench on both netlists | synthesized and routed netlists pass from 3 random starts and all ones, MBIST through the TAP included | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | synthesized = RTL; routed = synthesized, register by register | sign-off `equiv`, `rtl`; `make equiv-layout` (CI) |
| crossings, resets | every crossing listed; clk and axil_aclk reset on clock edges | 10 of 10; no register of the two clocks reset asynchronously | sign-off `crossings`, `make reset-sources` (PASS) |
| scan | 16 chains, flushed | 16 chains shift clean on the routed netlist | `make scan-shift` (PASS) |
| reset X | no control output unknown after reset | none on RTL, synthesized and routed netlists | `make reset-xprop` (PASS) |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's and the scripts' tests, the sign-off command's `lock`, `design`, `bench`, `coverage` and
`mutants` checks, synthesis, the layout flow at full size through detailed routing and the ECO stage, the
early sign-off on the placed design, the floorplan and scan check, a gate on router DRC violations and
negative slack in every mode against `signoff/pending`, and the proof that the routed netlist equals the
RTL. It takes about an hour on eight cores. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish eco` | clock tree and repair in each mode, routing, fill, ECO rounds, `build/route/` |
| `make gds` | the GDS merge of the ECO stage's DEF (`make eco` builds it too) |
| `make equiv`, `make equiv-layout` | equivalence of the synthesized, and of the last layout, netlist with the RTL |
| `make checks` | scan shift, reset X propagation, reset sources, clock tree, trunk width, supply EM and IR on the routed design |
| `make route-gate` | router DRC and slack of the ECO stage against the open items |
| `make route_picture` | the picture of the routed die |
| `make cases` | regenerates the test vectors from the model |
| `make signoff` | rebuilds everything from a clean checkout to GDS, runs the full sign-off and the checks |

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

Each sign-off or own-check miss below also stands in `signoff/pending`.

- Supply EM: 66 Metal1 rail segments carry more than 60% of the LEF limit at 1.25 times the workload's
  current, nearly all within 90 um of the south edge at the feet of the south-fed spines (worst 0.365 mA on
  a 0.44 um VSS rail at (532.25, 18.9) um, 0.83 mA/um against 0.60). Every via, strap and spine is within its
  limit. Two tries at the feet (TopMetal1 bars to the neighbouring straps, a VSS strap on the edge row) made
  it worse and were dropped.
- Clock trunks: 5 of 835 trunk nets keep one to three short segments at default width where they turn
  beside a rail stack that lies on a Metal5 strap, and the Via4 clearances that fixed the others do not
  cover those pads.
- The clk skew over all sinks is 0.566 ns against 0.6, a margin of 0.034 ns.
- The denser Metal5 straps take about 19% of Metal5, and the trial global route's overflow rose from about
  840 to 1,700 before the router cleared it. Routing has less margin than before.
- DRC ran without the kit's extra rules, as a release run does at this size (the first full run with them
  took over two hours), and the deck's density checks were not run (sign-off says so in a note). No own
  density check stands in.
- The register-bus crossings between `clk` and `axil_aclk` are balanced by hold buffers, not by the trees:
  clk arrives about 1.6 ns after axil_aclk at the slow corner.
- Surviving mutants of the release run: 7 (a solver index changed only in cycles its valid bit is low), 14
  (the register file's done sample inverted for both of its readers), 100 (an MBIST element bit changed
  only while no request is active), 90 (the estimator's clock-gate enable stuck on, which only costs power)
  and 95 (bit 18 of `ERROR_COUNT`, which needs 2^18 abandoned tiles). The bench has no port-level test for
  them. 7, 14 and 100 were shown to change no output by module-level equivalence runs, and 90 by comparing
  every output port of all twelve bench runs cycle by cycle with and without it; those runs were made
  outside the repository and are not kept.
- The kit's flip-flop model does not run in Verilator (its delayed nets are driven only from specify
  blocks), so our unit testbenches use small stand-ins for the flip-flop, multiplexer and clock gate, kept in
  `tb/units/control/cells`, and the top-level bench relies on the sign-off command's own models.
- The design is larger than planned: 105,244 synthesized cells against 82,000 and 139,709 placed cells
  against 100,000 instances. The specification's section Size says where the difference lies.
- CI's last trial from a clean checkout with an empty HOME passed at commit `8614d3e`; later commits change
  the own checks' default netlist, the documents and the run records, which CI does not run.
