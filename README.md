# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is not read again for a second walk that wants it, and a treelet whose key the residency table holds answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with 55,918 standard cells after synthesis and 16 SRAM macros, built on the kit as its late update left it.

Three blocks of one RTL are released:

| Block | Core clock | Outline and pins | Views | Taken by |
|---|---|---|---|---|
| 850 MHz block, `npe` | 1.176 ns | 270.81 x 172.80 um, release 1.0's pins and abstract | `views/850/` | the cluster's 850 MHz parts |
| 950 MHz core grade, `npe_950` | 1.052 ns | the same | `views/950/` | the cluster's 950 MHz parts |
| Derivative in the tall outline, `npe_tall` | 1.176 ns | 172.80 x 270.81 um, its own pins and abstract | `views/tall/` | the clusters of the next die |

![Routed layout of the 850 MHz block, run r32](runs/r32_three_blocks/final_850.png)

The routed 850 MHz block (run r32): staging's eight macros in a row along the south edge, the descriptor queue on the west edge beside the crossbar pins, the residency and frontier macros in one row along the north edge, and fetch at the east edge beside the AXI pins. The derivative's and the grade's layouts are in the same run's record.

## Releases

The figures below come from run r32, whose RTL, bench, constraints and flow are this tree's: one whole run of each block's sign-off target (`make signoff-run`, `make signoff-tall-run`, `make signoff-950-run`) on new layouts, at commit b69d524 for the 850 MHz block and the derivative and at commit f031efc for the grade, which differ only in a test case's chain walk. The 850 MHz block, the derivative and the grade each gave **SIGNOFF PASS**, and every own check passed. In the 850 MHz block's target one of the twelve bad inputs, the scan lockup case, could not build its bad netlist: its chain walk stopped at a clock inverter that routing repair had put after a lockup latch. With the walk mended (commit f031efc) that case passes alone on the same layout, and the derivative's and the grade's targets, which ran with the mend, passed all twelve. No `make release` of the three blocks has run: a release run compares each block's figures with `runs/signoff.csv`, which these runs wrote, and its three sign-offs take about four hours, so it is started at the beginning of a session.

Since release 1.3 the three released blocks share one RTL in `rtl/`, which mends three faults found in the blocks of release 1.3, and each is a new layout on the updated kit:

- A treelet key's residency set takes every root bit and the depth, so the depth keys of one root and roots 2^16 nodes apart no longer meet in one set of four ways and push a resident treelet out (bench run `residency`).
- `TRACKER_ENGINE_ENTRIES` is 16, sized by the bench's `bound_rate` runs with L2 at the bound round trip, where 12 gave 494.0 to 495.8 nodes per 1,000 cycles in the slowest window (the specification's section Sizing).
- Idle power is held to 15% of sustained at SS and at FF; at SS the first layout read 15.7%, and the walk slots' and block pointers' clock gates now hang behind slot and group gates. A slot gate opens on the OR of its five gates' enables, which the copy error proof of `make formal` needs.

The 850 MHz block is no longer the pre-ECO block with the late kit update's ECO and the metal-only change: it is built like the grade, on the updated kit from synthesis on, in release 1.0's outline with release 1.0's pins and LEF abstract, and its window check is part of `rtl/`. The scripts and patches of that ECO and of the metal-only change (`flow/eco.mk`, `eco/metal.mk`, `eco/metal_bench.mk`, `eco/window_limit_*.patch`, `signoff/npe_eco.toml`, `signoff/npe_metal.toml`) stay in the tree outside the build and CI, and run at commit 426c83a.

| Release | Commit | Blocks | Record |
|---|---|---|---|
| 1.3 | 0927209 | pre-ECO, post-ECO, metal-only change, 950 MHz grade | run r25, one `make release` |
| 1.2 | a00b0ab | pre-ECO, post-ECO, metal-only change | runs r18, r19 |
| 1.1 | 956e08c | pre-ECO, post-ECO | run r14 |
| 1.0 | ab33d2e | pre-ECO, post-ECO | run r11 |

Release 1.4's derivative in the tall outline was signed off (run r28) at commit 310c8d9 and never released; the derivative here is that floorplan with the shared RTL.

## Targets and results

Each block's figures come from its own sign-off target in run r32 (`make signoff-run`, `make signoff-tall-run`, `make signoff-950-run`, commits b69d524 and f031efc), each timed with the late extraction rules at its own core period, with its hold buffers from `make layout-reports`, `make tall-layout-reports` and `make grade-layout-reports` on the same layout.

| Target | Required | 850 MHz block | 950 MHz grade | Derivative, tall | Source |
|---|---|---|---|---|---|
| Sustained rate in the workload (`bench_nodes_per_1000_cycles`) | at least 500 | 500 (seeds 1 to 8: 500) | 500 (seeds 1 to 8: 500) | 500 (seeds 1 to 8: 500) | sign-off `bench`, `goals`; own `block-seeds`, `grade-seeds`, `tall-seeds` |
| Rate at the bound round trip, slowest 3,000-cycle window | 500 | 500 (fixed and random latency) | 500 (fixed and random latency) | 500 (fixed and random latency) | bench `bound_rate` in `make block-bench`, `grade-bench`, `tall-bench` |
| A resident key answered again at once | every case | pass | pass | pass | bench `residency` |
| AXI read data bus busy in the workload window | 95% at 950 MHz | -- | 95.06% | -- | own `axi_read_occupancy` |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 | 10.9 to 11.8 | 10.6 to 11.4 | own `return_latency` |
| Tracker entries (`TRACKER_DEPTH` + engine) | rate held for L2's round trip of 2 x `TRACKER_DEPTH` cycles | 24 + 16 | 27 + 16 | 24 + 16 | specification, Sizing |
| Hold buffers (at the input ports) | -- | 2,387 (944) | 3,224 (1,058) | 3,665 (982) | `make layout-reports` |
| Standard cells after synthesis, placed | about 50,000 (ceiling 100,000) | 55,918, 67,667 | 54,265, 67,296 | 55,918, 69,193 | sign-off `size`, `placement` |
| Standard-cell area | -- | 11,521 um2 | 11,653 um2 | 11,699 um2 | sign-off `placement` |
| Die area | at most 46,800 um2 | 46,796 um2 | 46,796 um2 | 46,796 um2, the slot's 172.80 x 270.81 um | sign-off `goals` |
| Setup, func SS / TT / FF | not negative | +116.6 / +214.8 / +260.7 ps | +75.4 / +189.6 / +254.0 ps | +61.1 / +176.9 / +229.5 ps | sign-off `slack` |
| Hold, func SS / TT / FF | not negative | +32.8 / +20.4 / +11.3 ps | +24.9 / +16.0 / +8.9 ps | +39.3 / +23.6 / +12.7 ps | sign-off `slack` |
| Setup, shift SS / TT / FF | not negative | +4,709 / +4,791 / +4,834 ps | +4,616 / +4,738 / +4,808 ps | +4,662 / +4,768 / +4,824 ps | sign-off `slack` |
| Hold, shift SS / TT / FF | not negative | +32.8 / +20.4 / +11.3 ps | +24.9 / +16.0 / +8.9 ps | +39.3 / +23.6 / +12.7 ps | sign-off `slack` |
| Clock slew at registers (TT) | at most 60 ps | 37.0 ps | 36.0 ps | 36.9 ps | sign-off `clocks` |
| Skew at port registers (func, SS) | at most 5% of the period | core 30.4 ps, fabric 17.9 ps | core 33.5 ps, fabric 14.7 ps | core 33.1 ps, fabric 13.1 ps | sign-off `clocks` |
| Static IR drop (estimate) | at most 2% per rail | VDD 0.80%, VSS 1.53% | VDD 0.89%, VSS 1.70% | VDD 1.39%, VSS 1.17% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | 0 markers judged (sampled windows); LVS pass | 0 markers judged (sampled windows); LVS pass | 0 markers judged (sampled windows); LVS pass | sign-off `drc`, `lvs` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | M2 to M7, no router violation | M2 to M7, no router violation | sign-off `routing` |
| Coverage | 90% of lines and branches | 99.5% lines, 98.3% branches | 98.7% lines, 97.5% branches | 99.5% lines, 98.3% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | 28 of 30 and 19 of 20 | 27 of 30 and 19 of 20 | sign-off `mutants` |
| Equivalence with the RTL | proved | proved | proved | proved | sign-off `equiv`, `rtl` |
| Banned cells of the late kit update | none | 0 | 0 | 0 | own `check_banned`, sign-off `structure` |
| Spare cells | at most 2.5% of instances; every cell within the pitch of a group | 1,599 (2.36%) in 74 groups; 19.4 um at most, pitch 20 um | 1,599 (2.38%) in 74 groups; 19.2 um at most, pitch 20 um | 1,599 (2.31%) in 74 groups; 19.3 um at most, pitch 20 um | own `spare_cells` |
| LEF abstract and pin map | as in release 1.0 (850 MHz block and grade) | byte-identical, ports equal | byte-identical, ports equal | its own (`views/tall/`), pins on its own edges | own `views-check-850`, `-950`, `-tall` |
| Scan | 8 chains within one flop | 8 chains of 2,383 to 2,384 flops, 3 lockup latches; 148 spare flops out of the chains | 8 chains of 2,426 to 2,427 flops, 3 lockup latches; 148 spare flops out | 8 chains of 2,383 to 2,384 flops, 3 lockup latches; 148 spare flops out | own `scan_chains` |
| Control outputs after reset | never unknown | 0 unknown of 4,844 samples | 0 unknown of 4,844 samples | 0 unknown of 4,844 samples | own `xcheck_outputs` |
| SLVT share | at most 32% | 2.0% | 2.0% | 2.1% | own `slvt_share` |
| Flops behind clock gates | at least 90% | 99.1% | 99.1% | 99.1% | own `clock_gating` |
| Standard-cell power, sustained and idle, SS / FF | idle at most 15% of sustained at each | 11.24 mW and 1.48 mW (13.1%) / 17.51 mW and 1.75 mW (10.0%) | 12.79 mW and 1.58 mW (12.4%) / 19.95 mW and 1.87 mW (9.4%) | 11.58 mW and 1.64 mW (14.1%) / 18.01 mW and 1.93 mW (10.7%) | own `idle_power` |
| Starting utilization and outline | 52%, about 1.6:1, fixed at RTL freeze | 52.8% reported; 270.81 x 172.80 um kept (1.57) | 52.8% reported; 270.81 x 172.80 um kept (1.57) | 52.8% reported; the slot's 172.80 x 270.81 um (0.64) | own `utilization` |
| Liberty views against flat timing | within 3 ps | 1.5 ps at most | 0.6 ps at most | 0.5 ps at most | own `views-check` |

The static drop, power and the paths through the SRAMs rest on the SRAMs' abstract, typical-only models and are estimates. The sign-off gives the drop as a share of the typical 0.7 V.

## RTL freeze

The RTL was frozen at commit dd3bf37. From there on, an RTL change needs a reason from a report, a review or a failing test, and the commit message names it. The changes since are the window check of release 1.2 (from `eco/window_limit_rtl.patch`), the residency set, the engine's entries and the nested decoder gates above, whose slot gate opens on the OR of its gates' enables; the grade's depth is its patch in `grade/`, which make applies to a copy. The outline that 52% starting utilization gave at the freeze, which the limits hold as a goal and every block in today's slot keeps, is:

| | Width | Height | Area |
|---|---|---|---|
| Core | 266.49 um | 168.48 um | 44,898 um2 |
| Die | 270.81 um | 172.80 um | 46,796 um2 |

## Closed and open

Closed since release 1.3, for all three blocks: the residency set from every root bit and the depth, with the bench's `residency` run, which fails on the old set (a walk into block 8, a read of the second root, no answer while eight pins are held); the engine's entries sized at the bound round trip, with the bench's two `bound_rate` runs, which fail with 12 entries; idle power at SS and FF with its bad input at each corner, met after the walk slots' and block pointers' gates were nested (15.7% to 13.6% at SS, record r29); the walk slot gate on the OR of its five gates' enables, so that every mutant proof of `make formal` and every bad input of `make formal-cases` passes (the checks document, section Results); the 850 MHz block as a new layout on the updated kit with release 1.0's outline, pins and abstract (`views/850/`, its LEF byte-identical to release 1.0's); the derivative with the shared RTL and no patch; the grade with only its depth in its patch; a whole passing sign-off of each of the three blocks with every own check (run r32); review rows FR-1 to FR-3 (`doc/design_review.rst`). Mutant 103, new with the nested pointer gates, is caught by the `release` run's part on pointer drops, and the grade's mutant 94 (entry 40 declared lost while its node is copied into staging) by the `fab_reset` run's race part, which fails on a copy of the mutant in both simulators (the checks document, section Mutant survivors). The residency and `bound_rate` runs are the bench script's (`tests/run_bench.sh`), which every block's sign-off target runs in both simulators and CI in Verilator; sign-off's own bench takes the first twelve runs, the most that its design check accepts.

Closed before: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model, the constraints for both modes, synthesis, the layout flow to GDS (`doc/flow.rst`), the late kit update derived from the kit (`eco/`), the spare groups and their check, the hand-off views with their boundary check (`views/`), the integration notes (`doc/integration.rst`), the 950 MHz grade (release 1.3) and the derivative's floorplan in the tall outline (records r26 to r28). Each own check is seen to fail on its bad inputs (`tests/cases/`), which every block's sign-off target runs, and `make views-cases` those of the views. Every surviving mutant of each block's draw but mutant 25 is proved equal to the design (`make formal`, the checks document).

Open:
- No `make release` of the three blocks has run. It compares each block's figures with `runs/signoff.csv`, which run r32 wrote from these layouts, and is started at the beginning of a session.
- Mutant 25 survives in every block's draw, also the bench part that fails a read on every AXI ID for a node that a second walk waits on: the tracker's entry 31 loses its error flag when it hands a node on to a second walk. Its proof passes with 4 tracker entries and did not finish at full size (`signoff/pending`, the checks document, section Mutant 25). The grade's draw also leaves 29 and 100 (30 and 99 here), which `make formal` proves equal to the design.
- The bench's new runs try only the collision patterns that were seen (the eight depth keys of one root, five roots apart above bit 15, a pinned window of 8), not a fifth resident key of one set under the new set function, nor a depth limit below a descriptor's depth field. The `bound_rate` runs use one L2 order (the oldest ready read first), one phase between the clocks and a full queue; their random latency is one seed in the run list, and 15 entries pass on five of eight seeds, so the sizing rests on the sweep over seeds 1 to 8 in the specification's section Sizing, which no make target repeats. The first 3,000 cycles after the first completion and the tail after the last descriptor are not judged.
- The `fab_reset` run's race part reaches only the top four tracker entries, the first cycle of the owner's copy and one phase between the clocks; a lost flag of a lower entry, a copy that staging holds off and the waiter's copy are not raced. Its check that a root written into staging may not complete `READ_ERROR` has not failed on any mutant, since the grade's mutant 94 hangs the walk before it.
- The spare flops are not timed while their clock gates are held off, and they are not in the scan chains: a held-off flop in a chain would leave its scan input and the next flop's unconstrained in the functional mode (160 endpoints, record r21).
- The 850 MHz block holds 2,387 hold buffers, 944 of them at the input ports, against release 1.0's 1,078 there; the derivative holds 3,665 (982 at the ports) and the grade 3,224 (1,058).
- The capture cycle of scan is not a sign-off mode. The shift mode's exception on `D` pins between the clocks rests on the capture protocol in the integration notes.
- The DRC deck runs on a sample of the die's windows, and the SRAMs are black boxes with typical timing views, so paths through them, power and the static drop are estimates.
- The plan's pin counts of the derivative leave out the 7 `dsc_release` pins (171 and 443 placed against its 164 and 436).

## Using the repository

| Command | What it does |
|---|---|
| `make synth` | Synthesizes the RTL of the 850 MHz block on the updated kit into `build/synth/npe.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make gds` | Every stage to `build/layout/final.gds`: clock trees, routing, the timing repair on the routed layout, fill and the GDS merge |
| `make signoff` | The block's views, the whole sign-off of the GDS, the project's own checks, the bench in both simulators and its seeds, the banned-cell, spare and floorplan checks, the views' checks and the bad inputs; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
| `make block-bench`, `make block-seeds` | The bench's fifteen runs in both simulators, and the workload on eight seeds |
| `make kit-update` | Derives the banned cells and the late extraction rules from the kit into `build/eco/kit/` and checks them |
| `make kit-checks` | No banned cell, and the spare groups as the flow placed them, on the final layout |
| `make grade-TARGET` | Any target above on the 950 MHz grade, in `build/950/` (`grade-gds`, `grade-place`, `grade-layout-reports` and so on) |
| `make signoff-950` | The grade's views, its sign-off, the own checks at 1.052 ns, its bench, seeds and occupancy, the banned-cell, spare and floorplan checks, the views' checks and the bad inputs |
| `make grade-bench`, `make grade-seeds`, `make grade-occupancy` | The grade's bench in both simulators, its workload on eight seeds, and the AXI read data bus occupancy |
| `make tall-TARGET` | Any target above on the derivative in the tall outline, in `build/tall/` (`tall-gds`, `tall-place`, `tall-layout-reports`, `tall-placement-report`, `tall-congestion-map` and so on) |
| `make signoff-tall` | The derivative's views, its sign-off, the own checks at 1.176 ns with its outline, its bench and seeds, the banned-cell, spare and floorplan checks, the views' checks and the bad inputs |
| `make release` | Every layout and view, then the three sign-offs with `--release`, the block beside the derivative and the grade alone, each with its own checks, then the mutant proofs; each sign-off compares its figures with `runs/signoff.csv`, so a run with `SIGNOFF_RECORD=1` must have recorded the same layouts first |
| `make views` | The hand-off views of the three blocks into `build/views/`; `make views-check` runs the boundary check |
| `make layout-reports` | Hold buffers by endpoint class, the worst paths and the scan links of the final layout |
| `make hold-margins` | Each repair stage's hold estimate against the sign-off's extraction on a signed-off layout |
| `make formal` | The proofs of the surviving mutants; `make formal-cases` their bad inputs |
| `make layout-check` | Holds the placed design to the floorplan and scan targets |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make model` | Runs the two Murphi models of the walk protocol and pipeline (outside CI) |
| `make ci` | The test command: everything that CI runs |
| `bash tests/run_bench.sh` | The testbench's fifteen runs in both simulators |

The test command is `make ci`. It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks with the bench's first twelve runs, the other three runs in Verilator, the flow through placement, the floorplan check, a check that every constraint names an existing object, the equivalence check of the placed netlist, the early sign-off on the placed layout; beside it, the derivative's `design` and `bench` checks at 1.176 ns, its flow through placement with the floorplan, constraint and equivalence checks and the early sign-off, and the 950 MHz grade's `design` and `bench` checks and the other three runs at its own period, with its flow through placement and the early sign-off.

The project needs the machine's `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the flow scripts (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step that each runs. Results go to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, reference model and SRAM models |
| `tests/` | Test runners, own checks, their bad inputs (`tests/cases/`) and the mutant proofs |
| `model/` | Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Layout, view and report scripts with their make includes, and the ECO's of release 1.3 (`flow/eco.mk`, run at commit 426c83a) |
| `eco/` | Derivation of the late kit update, the banned-cell and spare checks, and the ECO checks and metal-only change of release 1.3 (run at commit 426c83a) |
| `grade/` | The 950 MHz grade's depth patch and make includes |
| `tall/` | The derivative's make include |
| `views/` | Small hand-off views of the 850 MHz block, the 950 MHz grade and the derivative, and release 1.0's abstract and pin map (`pre_eco/`) |
| `tools/` | Tool command lines, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations of the three blocks (and of release 1.3's post-ECO and changed blocks), their common part, the feed points of each outline, locked limits and open items |
| `doc/` | Specification, interface, microarchitecture, layout flow, design review, ECO and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
