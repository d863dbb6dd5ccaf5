# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Routed layout](doc/layout.png)

The design is **not signed off**. The whole flow runs at full size from the RTL to a routed, filled and
merged GDS, and CI runs it through detailed routing with no router violation. The full sign-off run on it
(`signoff_pass3`) passes every check but three: `slack` (one MBIST setup path), `electrical` (six
scan_out port buffers) and `drc` (one Metal5 spacing marker, whose cause the committed flow removes).
What is closed and what is open is listed below. The figures come from the flow at commit `006bdbd` (run
`route_16`, see the open items for its one difference) and the sign-off run `signoff_pass3`, and `runs/`
records each run that decided something; `runs/signoff_excerpt.txt` holds the run's verdict lines.

The RTL is frozen at commit `02e5a66`; the outline computed from it is in the specification's section
Floorplan. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

## Targets and results

| item | target | measured | source |
|---|---|---|---|
| core clock | 160 MHz (6.25 ns), slow corner 1.08 V 125 C, 5% OCV | setup and hold met at the slow, typical and fast corners in func | sign-off `slack`, `signoff_pass3` |
| modes | func, shift at 20 MHz, mbist at 160 MHz, three corners each | 59 of 60 slack items pass; mbist setup at the slow corner misses by 0.482 ns on 2 of 33,551 endpoints (listed) | sign-off `slack`, `signoff_pass3` |
| register clock | 80 MHz from `clk`, synchronous | timed with `clk` in every mode | sign-off `clocks`, `constrained` |
| uncertainty, budgets | 0.19 / 0.05 ns; port budgets 2.5 / 2.8 / 6.9 / 25 ns | in the SDC of every mode, from the mean clock arrival | sign-off `sdc` |
| outline | 3:2 at 66% starting utilization | die 2,996.64 x 2,007.18 um (6.0148 mm2), 65.99% entering placement, 72% after the ECO | floorplan stage, `route_16` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns, macro lead at most 0.1 ns | clk 2.069 ns and 0.399 ns over all sinks, macro pins included; leads 0.014 to 0.038 ns | `make clock-report` (PASS), flow clock report, `route_16` |
| clock trunks | double width and spacing | 806 of 832 trunk nets; 26 have one Metal5 segment at default width | `make trunk-check` (FAIL, listed) |
| static IR drop | at most 1.6% a rail at the workload's power (2% at 1.25 x peak) | VDD 1.02%, VSS 1.11% at 228 mW; 1.28% and 1.39% at 1.25 x peak | sign-off `ir` (PASS), `make ir-report` (PASS) |
| supply EM | 60% of the LEF DC limit at 1.25 x peak | vias, Metal5, TopVia1 and TopMetal1 within; 550 Metal1 rail segments over, worst 1.10 mA/um against 0.60 (listed) | `make supply-em` (FAIL) |
| power | estimated about 320 mW | 228 mW at the typical corner on the `workload` run | sign-off `power` (workload run) |
| routing | no DRC violation, no open or short | 1 router violation on `route_16` (Metal5 spacing beside a spine, removed in the committed flow); sign-off `routing` PASS | router check, sign-off |
| DRC, LVS | kit decks | LVS PASS; DRC one Metal5 spacing marker (M5.b, M5.e) at (1471.68, 1285.03) um on `route_16`, the extra rules left out (listed) | sign-off `drc`, `lvs` |
| throughput | a tile within 6,000 cycles | 5,269 cycles | bench `workload`, sign-off goal `bench_tile_cycles` |
| size | 164,000-cell ceiling (planned 82,000) | 106,136 synthesized; 141,908 placed instances without fill | synthesis, `route_16` |
| function | bench on RTL, coverage, mutants | 10 runs pass; lines 99.2%, branches 96.4%; mutants 27 of 30 and 17 of 20 | sign-off `bench`, `coverage`, `mutants` |
| gate simulation | bench on both netlists | synthesized and routed netlists pass from 3 random starts and all ones, MBIST through the TAP included | sign-off `gatesim` |
| equivalence | netlist equal to the RTL | synthesized = RTL; routed = synthesized, register by register | sign-off `equiv`, `rtl`; `make equiv-layout` |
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
| `make checks` | scan shift, reset X propagation, clock tree, trunk width, supply EM and IR on the routed design |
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
| `doc/` | specification, interface, design review, the layout picture |
| `runs/` | the run table, sign-off excerpts and records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Open items and known weaknesses

Each item below also stands in `signoff/pending` where it is a sign-off or own-check miss.

- MBIST setup at the slow corner misses by 0.482 ns on two endpoints, `u_mbist.bist_addr[7]` to
  `A_BIST_ADDR[7]` of `u_current_b.u_sram_2` (`signoff_pass3`). The flow's own timing of the same
  layout read +0.098 ns in mbist, so its ECO round did not repair it; the flow's test-mode timing has read
  0.1 to 0.5 ns more optimistic than sign-off's in every run so far, and the cause is not known.
- Six `scan_out` ports are driven by their scan gate with no port buffer (sign-off `electrical`), while the
  other ten keep theirs. The cause is not found.
- Supply EM: 550 Metal1 rail segments carry more than 60% of the LEF limit at 1.25 times the workload's
  current (worst 1.10 mA/um against 0.60), on rails under a Metal5 strap that are fed from their ends in the
  input strip and at the spines' feet. Every via, strap and spine is within its limit.
- Clock trunks: 26 of 832 trunk nets keep one Metal5 segment at default width away from any pin.
- DRC ran without the kit's extra rules, as a release run does at this size (the first full run's DRC with
  them took over two hours and found only the spine slits, since fixed). On `route_16` it found one Metal5 spacing marker, the router violation named in the next item.
- The figures are those of `route_16`. The committed flow differs from it only in 14 rail stacks beside the
  macro straps at the W/2 spine, removed whole to clear its one router violation; CI's own run of the
  committed flow (`route_17`) routes with no router violation and meets setup and hold in every mode in the
  flow's timing, with clk skew 0.457 ns. The full sign-off has not been run on `route_17`.
- The register-bus crossings between `clk` and `axil_aclk` are balanced by hold buffers, not by the trees:
  clk arrives about 1.6 ns after axil_aclk at the slow corner.
- Surviving mutants with no port-level test: a solver index changed only after its readout ends (7), the
  splat's forward load for an off-grid column that is never written (19), a redundant synchronous reset of
  STATUS.busy (30), the estimator's clock-gate enable stuck on, which only costs power (90), bit 18 of
  `ERROR_COUNT`, which needs 2^18 abandoned tiles (96), and the read enable of a tile macro during writes,
  whose data nothing uses (109).
- The kit's flip-flop model does not run in Verilator (its delayed nets are driven only from specify
  blocks), so our unit testbenches use small cell models kept outside the repository, and the top-level
  bench relies on the sign-off command's own models.
- The design is larger than planned: 106,136 synthesized cells against 82,000 and 141,908 routed instances
  against 100,000. The specification's section Size says where the difference lies.
