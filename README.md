# Woolly-SRS

Woolly-SRS is the multi-frame super-resolution stacker of a wafer-inspection camera processor, built as one
flat block, `woolly_srs`, in IHP SG13G2 at 160 MHz. It takes tiles of eight slightly shifted 32 x 24 frames on
a 64-bit AXI4-Stream, estimates each frame's subpixel shift with an inverse-compositional Lucas-Kanade loop
(eight lanes, up to four iterations), splats every frame onto a 64 x 48 grid of twice the resolution in twelve
accumulation banks, and streams the normalized tile out. Registers sit on AXI4-Lite, and a JTAG TAP runs the
memory BIST over all 24 SRAM macros.

![Placed layout](doc/layout.png)

The design is **not signed off**. Synthesis, placement and a trial global route are done at full size and
meet their timing marks; the RTL is whole and its bench passes in the sign-off command. Detailed routing does
not close yet, and the full sign-off has not been run. What is closed and what is open is listed below. The
figures come from the runs at commit `a62ed57` (CI's own run repeats them), and `runs/` records each run that
decided something.

## Targets and results

| item | target | measured | source |
|---|---|---|---|
| core clock | 160 MHz (6.25 ns), slow corner 1.08 V 125 C, 5% OCV | placed setup +0.12 ns, global route 0.00 ns | `place_24` (placement estimate of wires; no extracted parasitics yet) |
| register clock | 80 MHz from `clk`, synchronous | timed with `clk` in every mode | constraints, early sign-off PASS |
| test clock | 20 MHz, asynchronous | bounded crossings | early sign-off `constrained` PASS |
| uncertainty | 0.19 ns setup, 0.05 ns hold | in the SDC of every mode | early sign-off `sdc` PASS (31 of 31) |
| port budgets | 2.5 / 2.8 / 6.9 / 25 ns | in the SDC, from the mean clock arrival | early sign-off `sdc` PASS |
| modes | func, shift at 20 MHz, mbist at 160 MHz | three SDCs | early sign-off PASS in all three; full timing not run |
| outline | 3:2 at 66% starting utilization | die 2,996.64 x 2,007.18 um, 65.99% entering placement, 67.86% placed | `scripts/utilization.py` on `place_24` |
| clock tree | insertion at most 3.0 ns, skew at most 0.6 ns | `place_24`: 2.11 ns and 0.30 ns after the tree, skew 0.49 ns at global route; first floorplan after routing 3.08 ns and 1.2 ns | `diag_02`, `route_02` (placement estimates, not extracted) |
| clock trunks | double width and spacing | rule assigned (2x width and spacing) | `scripts/trunk_check.tcl`: the trunks are not routed yet, FAIL |
| static IR drop | at most 2% a rail at 1.25 x peak | not run | needs the sign-off power and IR run |
| supply EM | 60% of the LEF DC limit at 1.25 x peak | not run | `scripts/supply_em.py` needs that run |
| throughput | a tile within 6,000 cycles | 5,269 cycles | bench `workload`, sign-off `bench_tile_cycles` |
| size | 164,000-cell ceiling (planned 82,000) | 106,136 synthesized, 121,353 placed | synthesis, `place_24` |
| routing | no DRC violation, no overflow | trial global route overflow 75 on `place_24`; on the first floorplan detailed routing stopped at 26,585 violations | `place_24`, `route_02` |
| function | bench on RTL, mutants | 10 runs pass; mutants 27 of 30 and 17 of 20 | sign-off `bench`, `mutants` |
| gate simulation | bench on the netlists | synthesized netlist passes from 3 random starts and all ones | sign-off `gatesim` (routed netlist not run) |
| equivalence | netlist equal to the RTL | synthesized = RTL, placed = synthesized | equivalence checker, exit 0 |
| scan | 16 chains, flushed | 16 chains (15 x 1,029 to 1,030 flops on clk, 170 on axil_aclk) shift clean | `make scan-shift` on the placed netlist |
| reset X | no control output unknown after reset | none unknown on RTL, synthesized and placed netlists | `make reset-xprop` |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks, synthesis,
the layout flow through placement and global routing, equivalence of the last netlist with the RTL, the early
sign-off on the placed design, and the floorplan and scan check. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner, `build/synth/` |
| `make place`, `make groute` | floorplan, scan swap, grid, placement and chains, trial global route, `build/pnr/` |
| `make cts route finish` | clock tree, routing, fill, final database and GDS, `build/route/` |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make checks` | scan shift, reset X propagation, clock tree, trunk width, supply EM and IR |
| `make cases` | regenerates the test vectors from the model |
| `make signoff` | rebuilds everything from a clean checkout and runs the full sign-off |

`build/` is kept outside the repository (make it a link to a cache folder). The project needs the sign-off
command `signoff` and the tools listed in `tools/README.rst`, which also says which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `woolly_srs.sv` on top |
| `tb/` | the self-checking top-level testbench and unit testbenches |
| `model/`, `tests/` | the bit-exact reference model, its tests and the generated test cases |
| `constraints/` | one SDC per mode (`func`, `shift`, `mbist`) and their shared file |
| `flow/` | one Tcl script per layout stage, settings by stage, make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and records of the runs that decided something |
| `tools/` | everything that names a particular tool |

## Open items and known weaknesses

- Detailed routing does not close. On the first floorplan the router stopped at 23,677 violations, most of
  them Metal5 shorts over the bank macros (`runs/route_detailed.rst`). The bank block was then widened
  (`runs/bank_channels.rst`), which brought the global-route overflow from 12,359 to 75; the routing stages
  have not yet been run to the end on that floorplan.
- The full sign-off (`make signoff`) has not been run, so timing with extracted parasitics at the three
  corners, power, IR drop, supply EM, DRC, LVS and antennas are open. The supply grid is sized from the
  plan's estimate, not from a grid solve.
- The core reset is one chain of about 50 large buffers after repair, and its recovery into the far capture
  registers was the worst path after routing (-3.03 ns on `route_02`). It needs a buffer tree.
- The tree builder left the SRAM clock pins on leaf buffers up to 900 um away; the tree stage now gives each
  macro a buffer beside its pins. Global routing dropped the trunk rule from ten clk trunk nets on the
  crowded floorplan.
- clk and axil_aclk arrive about 1.7 ns apart at their registers after the first tree, although they are
  timed as synchronous; the tree must balance them.
- The lane-band fences kept clock buffers out of the bands. On `place_24` that gave 1.21 ns of clk skew and a
  post-tree global-route overflow of 27,141 (`diag_01`). The tree stage now removes the fences before the tree,
  which gave 0.30 ns of skew, WNS -0.05 ns after repair and an overflow of 2,941 (`diag_02`,
  `runs/lane_band_route.rst`). The remaining overflow, mostly Metal3 under `g_bank[9]` and west of the bands,
  is the next work before detailed routing. A macro clock arriving late against its capture registers (about
  0.26 ns at `g_bank[5]`) is not flagged by the clock report.
- Surviving mutants with no port-level test: a solver index changed only after its readout ends (7), the
  splat's forward load for an off-grid column that is never written (19), a redundant synchronous reset of
  STATUS.busy (30), the estimator's clock-gate enable stuck on, which only costs power (90), bit 18 of
  `ERROR_COUNT`, which needs 2^18 abandoned tiles (96), and the read enable of a tile macro during writes,
  whose data nothing uses (109).
- The kit's flip-flop model does not run in Verilator (its delayed nets are driven only from specify
  blocks), so our unit testbenches use small cell models kept outside the repository, and the top-level
  bench relies on the sign-off command's own models.
- The design is larger than planned: 106,136 synthesized cells against 82,000, about 121,000 placed
  instances against 100,000. The specification's section Size says where the difference lies.
