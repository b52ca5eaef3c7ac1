# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is read once for every walk that needs it, and a treelet that is already resident answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with 53,742 standard cells after synthesis and 16 SRAM macros. It is signed off as designed and again after the late kit update, which it takes by ECO. Release 1.2 adds spare cells in that ECO and makes one functional change on them in metal alone. Release 1.3 adds a 950 MHz core grade of that changed block, `npe_950`, built again on the updated kit with the same top module, outline, pins and abstract. Release 1.4, in progress, adds a derivative of the changed block in a slot turned a quarter, `npe_tall`, 172.80 um wide and 270.81 um tall, with its own floorplan, pins and abstract.

![Routed layout of the derivative in the tall outline, run r28](runs/r28_tall_port_buffers/final.png)

The routed derivative in the tall outline (runs r26 to r28): the staging macros as a stack at the west with the shared-memory pins under it on the south edge, the descriptor and completion pins east of it beside intake and the descriptor queue, the frontier and residency macros in one row on the stack, the tracker and fetch north of that row under the AXI pins on the north edge. The layouts of the earlier blocks are in runs r17 and r24.

## Releases

Release 1.4 is in progress and has no release commit yet. It adds the derivative in the tall outline (`npe_tall`) beside the four blocks of release 1.3, which stay as they are: with the scripts of commit a14a483 the pre-ECO, post-ECO, changed and grade layouts rebuilt bit-identical to run r25's (464f21ebd13f, 0da0032d2bd1, a95d05105e20, 0817ef1e7327). The derivative gave **SIGNOFF PASS** (`make signoff-tall`, run r28, layout 206cc67f64bbde72) with the late extraction rules at every corner, with every own check and bad input passing, its bench in both simulators, seeds 1 to 8 at 500, and its views' checks. Its `make release` of all five blocks, which takes about five hours, has not been run. `doc/integration.rst` (section Derivative in the tall outline) says which die takes it and what differs from the changed block.

Release 1.3 is commit 0927209; the commits after it up to 95c49f6 add only tool notes, records, the README and documents, and those of release 1.4 follow. Its `make release` from a clean checkout with an empty build folder (run r25, 3 h 38 min, uninterrupted) gave **SIGNOFF PASS** under `--release` for all four blocks, two sign-offs at a time, with every own check, every bad input and the mutant proofs passing: the pre-ECO, post-ECO and changed blocks of release 1.2 on layouts bit-identical to r12's and r17's, and the grade on r23's. It is also the first uninterrupted release run that takes in release 1.2's blocks. It adds the 950 MHz grade beside the three blocks of release 1.2, which stay as they are. The cluster's 850 MHz parts take the block after the metal-only change (`views/metal/`) and its 950 MHz parts the grade (`views/950/`); `doc/integration.rst` (section 950 MHz core grade) says what differs. The grade gave **SIGNOFF PASS** (`signoff run signoff/npe_950.toml`, run r24) with the late extraction rules at every corner, every own check, its bench at 1.052 ns in both simulators, eight seeds of the workload, the AXI read bus occupancy, the banned-cell and spare checks, and its views' checks, with its LEF abstract byte-identical to release 1.0's and its pin map equal.

Release 1.2 is commit a00b0ab. Its three blocks gave **SIGNOFF PASS** under the release bars from clean checkouts, in two runs rather than one: the signed-off and post-ECO blocks in `make release` of commit 5dbf9a3 (run r18), and the block after the metal-only change in `make signoff-metal SIGNOFF_FLAGS=--release` of a00b0ab (run r19). Release 1.2 never had one uninterrupted `make release`. The post-ECO block holds 67 spare groups of 21 cells, and the changed block makes a configuration packet whose window runs past the end of the 512 KB shared-memory space malformed (`doc/interface.rst`), with 87 of those spares and 126 rerouted nets on M1 to M7, and no cell added, removed, moved or resized.

Release 1.1 is commit 956e08c (run r14). It took the hold buffers of the block from 13,989 to 2,672. Before you use scan, read the capture protocol in the integration notes (section Scan), which the shift mode's constraints rest on.

Release 1.0 is commit ab33d2e (run r11). The RTL of all releases is the same, frozen at dd3bf37; the changed block's RTL is that RTL with the patch `eco/window_limit_rtl.patch`, and the grade's adds `grade/npe_950_rtl.patch`, which sets its tracker sizing.

## Targets and results

The derivative's figures come from run r28 (`make signoff-tall-run` on the layout that the scripts of commit a14a483 build) and its hold buffers from `make tall-layout-reports` on that layout; it is timed with the late rules at 1.176 ns. The grade's figures come from run r24 (`make signoff-950` at commit 33e0412, on the layout of r23) and its hold buffers from `make grade-layout-reports` on that layout. Those of release 1.2 come from its release runs r18 (commit 5dbf9a3) and r19 (a00b0ab), and the changed block's hold buffers and boundary figures from `make layout-reports` on the layouts of r17 and `make views-check` at a2fb470, on the same layouts. The post-ECO, changed and grade blocks are timed with the late kit update's extraction rules, the grade at its 1.052 ns core period. Every run in the table gave **SIGNOFF PASS** with every own check passing. Release 1.1's figures equal release 1.2's pre-ECO ones, except where runs r12 and r13 say otherwise; release 1.0's are in runs r08, r10 and r11.

| Target | Required | 1.4 tall, 850 MHz (r28) | 1.3 grade, 950 MHz (r24) | 1.2 changed, 850 MHz (r19) | 1.2 post-ECO (r18) | 1.2 pre-ECO (r18) | Source |
|---|---|---|---|---|---|---|---|
| Sustained rate (`bench_nodes_per_1000_cycles`) | at least 500 | 500 (seeds 1 to 8: 500) | 500 (seeds 1 to 8: 500) | 500 | 500 | 500 | sign-off `bench`, `goals`; own `grade-seeds`, `tall-seeds` |
| AXI read data bus busy in the workload window | 95% at 950 MHz | -- | 95.06% | -- | -- | -- | own `axi_read_occupancy` |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 | 10.9 to 11.8 | 10.6 to 11.4 | same (RTL) | same (RTL) | own `return_latency` |
| Tracker entries (`TRACKER_DEPTH` + engine) | rate held for a 56.4 ns L2 round trip | 24 + 13 | 27 + 13 | 24 + 12 | same | same | specification, Sizing |
| Hold buffers (at the input ports) | fewer at the ports than 1.0's 1,078 (grade) | 4,419 (936) | 2,490 (1,014) | 2,672 (1,453) | 2,672 (1,453) | 2,672 (1,453) | `make layout-reports` |
| Standard cells placed | about 50,000 (ceiling 100,000) | 68,601 | 65,630 | 67,771 | 67,771 | 63,331 | sign-off `placement` |
| Standard-cell area | -- | 11,498 um2 | 11,465 um2 | 11,467 um2 | 11,467 um2 | 10,908 um2 | sign-off `placement` |
| Die area | at most 46,800 um2, release 1.0's outline | 46,796 um2, the slot's 172.80 x 270.81 um | 46,796 um2 | 46,796 um2 | 46,796 um2 | 46,796 um2 | sign-off `goals` |
| Setup, func SS / TT / FF | not negative | +44.4 / +140.3 / +197.8 ps | +64.8 / +180.2 / +243.3 ps | +55.6 / +195.0 / +251.5 ps | +75.8 / +195.0 / +251.5 ps | +93.0 / +196.0 / +251.5 ps | sign-off `slack` |
| Hold, func SS / TT / FF | not negative | +31.5 / +19.8 / +12.7 ps | +36.3 / +23.8 / +11.7 ps | +37.4 / +22.5 / +10.5 ps | +37.4 / +22.5 / +10.5 ps | +38.6 / +23.0 / +12.4 ps | sign-off `slack` |
| Setup, shift SS / TT / FF | not negative | +4,819 / +4,874 / +4,902 ps | +4,655 / +4,759 / +4,815 ps | +4,646 / +4,752 / +4,806 ps | +4,646 / +4,752 / +4,806 ps | +4,660 / +4,761 / +4,814 ps | sign-off `slack` |
| Hold, shift SS / TT / FF | not negative | +31.5 / +19.8 / +12.7 ps | +36.3 / +23.8 / +11.7 ps | +37.4 / +22.5 / +10.5 ps | +37.4 / +22.5 / +10.5 ps | +38.6 / +23.0 / +12.4 ps | sign-off `slack` |
| Clock slew at registers (TT) | at most 60 ps | 39.0 ps | 35.5 ps | 38.2 ps | 38.2 ps | 37.5 ps | sign-off `clocks` |
| Skew at port registers (func, SS) | at most 5% of the period | core 33.7 ps, fabric 47.5 ps | core 32.2 ps, fabric 14.0 ps | core 19.6 ps, fabric 6.1 ps | core 19.2 ps, fabric 6.1 ps | core 19.6 ps, fabric 6.2 ps | sign-off `clocks` |
| Static IR drop (estimate) | at most 2% per rail | VDD 1.39%, VSS 1.17% | VDD 0.89%, VSS 1.71% | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | 0 markers judged (sampled windows); LVS pass | 0 markers judged (sampled windows); LVS pass | same | same | same | sign-off `drc`, `lvs` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | M2 to M7, no router violation | same | same | same | sign-off `routing` |
| Coverage | 90% of lines and branches | 98.5% lines, 96.9% branches (derivative's RTL) | 98.5% lines, 96.9% branches (grade's RTL) | 99.3% lines, 97.7% branches | same | same | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 (derivative's RTL) | 27 of 30 and 19 of 20 (grade's RTL) | 27 of 30 and 19 of 20 | same | same | sign-off `mutants` |
| Equivalence with the RTL | proved | proved against the derivative's RTL | proved against the grade's RTL | proved against the patched RTL | proved | proved | sign-off `equiv`, `rtl` |
| Banned cells of the late kit update | none after the update | 0 (never used) | 0 (never used) | 0 | 0 | 5,926 | own `check_banned`, sign-off `structure` |
| Spare cells | at most 2.5% of instances; every cell within the pitch of a group | 1,599 (2.33%) in 74 groups; 19.3 um at most, pitch 20 um | 1,599 (2.44%) in 74 groups; 19.24 um at most, pitch 20.05 um | 87 used | 1,470 (2.17%) in 67 groups; 18.96 um at most | -- | own `spare_cells` |
| Cells changed by the late kit update's ECO beyond the replaced ones | at most 5% | -- | -- | -- | 1,470 of 63,331 (2.32%), all of them spares | -- | own `check_changes` |
| Metal-only change: cells added, removed, moved, resized; nets rerouted | none; at most 126 | -- | -- | 0, 0, 0, 0; 126 | -- | -- | sign-off `goals`, `frozen` |
| LEF abstract and pin map | as in release 1.0 | its own (`views/tall/`), pins on its own edges | byte-identical, ports equal | unchanged | unchanged | unchanged | own `views-check-950`; `git diff ab33d2e -- views/` |
| Scan | 8 chains within one flop | 8 chains of 2,339 to 2,340 flops, 2 lockup latches; 148 spare flops out of the chains | 8 chains of 2,383 to 2,384 flops, 3 lockup latches; 148 spare flops out of the chains | 8 chains of 2,325 flops, 3 lockup latches; 134 spare flops out | same | 8 chains of 2,325 | own `scan_chains` |
| Control outputs after reset | never unknown | 0 unknown of 4,844 | 0 unknown of 4,844 samples (grade's RTL) | 0 unknown of 4,844 | 0 of 4,834 | 0 of 4,834 | own `xcheck_outputs` |
| SLVT share | at most 32% | 1.8% | 1.1% | 2.4% | 2.4% | 2.2% | own `slvt_share` |
| Flops behind clock gates | at least 90% | 99.1% | 99.1% | 99.0% | 99.1% | 99.1% | own `clock_gating` |
| Standard-cell power, sustained and idle (TT) | idle at most 15% of sustained | 14.18 and 1.68 mW (11.9%) | 15.80 and 1.83 mW (11.6%) | 13.68 and 1.78 mW (13.0%) | 13.66 and 1.76 mW (12.9%) | 13.41 and 1.72 mW (12.8%) | own `idle_power` |
| Starting utilization and outline | 52%, about 1.6:1 (grade: reported in release 1.0's outline; tall: reported in its slot) | 52.5% reported; the slot's 172.80 x 270.81 um (0.64) | 52.5%, 270.81 x 172.80 um kept (1.57) | 52.0%; core 266.49 x 168.48 um (1.58) | same | same | own `utilization` |
| Liberty views against flat timing | within 3 ps | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | own `views-check` |

The static drop, power and the paths through the SRAMs rest on the SRAMs' abstract, typical-only models and are estimates. The sign-off gives the drop as a share of the typical 0.7 V. The grade's worst setup path at SS is the completion channel's `cpl_ready` into the completion buffer's count; its dedup compare and allocate has +151.8 ps and the decoder's child-offset arithmetic +143.6 ps at SS, against budgets of 945 ps in the specification (section 950 MHz core grade). The changed block's worst setup path at SS runs through the change (from `u_intake.channel_read` to the enable of `u_intake.u_cfg_gate`).

## RTL freeze

The RTL is frozen at commit dd3bf37. From there on, an RTL change needs a reason from a report, a review or a failing test, and the commit message names it. None was made in `rtl/`: release 1.2's functional change is a patch in `eco/` the 950 MHz grade's sizing a patch in `grade/` and the derivative's a patch in `tall/`, which make applies to a copy. The outline that 52% starting utilization gives at the freeze, which the limits hold as a goal, is:

| | Width | Height | Area |
|---|---|---|---|
| Core | 266.49 um | 168.48 um | 44,898 um2 |
| Die | 270.81 um | 172.80 um | 46,796 um2 |

## Closed and open

Done for release 1.4 and not yet released: the derivative in the tall outline (`make tall-TARGET` runs the flow on it, `make signoff-tall` signs it off). Its RTL is the changed block's with a sizing patch (`tall/npe_tall_rtl.patch`, `TRACKER_ENGINE_ENTRIES` 13, chosen over seeds 1 to 8, where 12 gives 499 on seed 6); its constraints are the 850 MHz block's; it is built on the updated kit with no banned cell; its floorplan (`flow/floorplan_tall.tcl`) stacks staging at the west under the frontier and residency row, with the tracker north of the frontier pair, and places each interface's pins on its own edge and span; the floorplan check reads each block's outline and pin edges from that block's settings and fails on pins moved to another block's edges; its spare groups take the grid origin that needs the fewest (74); its views are its own (`views/tall/`). Review rows DR-21 to DR-24, records r26 to r28. Its input pins each drive a buffer beside them, which brought its views' boundary figures from 3.02 to 0.6 ps at most (r28). CI runs its bench, its flow through placement with the floorplan and equivalence checks and the early sign-off, and the grade's early sign-off on its placed layout.

Closed in release 1.3: the 950 MHz grade (`make grade-TARGET` runs the flow on it, `make signoff-950` signs it off). Its constraints set `core_clk` to 1.052 ns ahead of the 850 MHz block's (`constraints/npe_950_func.sdc`); its tracker is sized again for the same L2 round trip in time (27 + 13 entries, the specification's section 950 MHz core grade), with the workload at 500 on seeds 1 to 8 and the AXI read data bus busy 95.06% (`make grade-seeds`, `make grade-occupancy`); it is built on the updated kit with no banned cell and the late rules in every estimate; its pins are copied from release 1.0's abstract; its flow places the spare groups of release 1.2; the clock gates of its input port registers move up the tree to a lead on the mean arrival, which brought the input-port hold buffers from 1,223 to 1,014; its views (`views/950/`) keep release 1.0's abstract and pin map. Synthesis and repair at the new period on the updated kit closed every path class of the post-ECO block (dedup loop -48.3 ps at 1.052 ns there, run r20) with no RTL change, placement group or macro move. Review rows DR-16 to DR-20 (`doc/design_review.rst`), records r20, r21 and r24.

Closed in release 1.2: the spare groups in the kit update's ECO with their own check (`eco/check_spares.py`) and its three bad layouts, the change count with the spares (2.32% of 63,331 cells), the metal-only change (`make metal`: mapped onto 87 spares, routed alone with every other net held; no cell added, removed, moved or resized; M1 to M7 and V1 to V6 changed, V7 to M9 not), its sign-off configuration and views (`views/metal/`), the patched bench's window runs and their failure on the unpatched RTL, the review rows DR-12 to DR-15, and the release sign-offs of the three blocks (runs r18 and r19).

Closed before: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model, the constraints for both modes, synthesis, the layout flow to GDS (`doc/flow.rst`), the sign-off of the block (r12), the late kit update derived from the kit, its ECO and sign-off (r13), the hand-off views with their boundary check (`views/`), and the integration notes (`doc/integration.rst`). `signoff/pending` holds one row of the project's own, the proof of mutant 25 at full size. Each own check is seen to fail on its bad inputs (`tests/cases/`): `make signoff` and `make signoff-950` run those of the block's checks, `make signoff-eco` those of the kit update, the ECO and the spare check, `make signoff-metal` the patched bench's, and `make views-cases` those of the views. Three of the four surviving mutants are proved equal to the design (`make formal`, the checks document).

Release 1.1 recovered the hold buffers at their causes (run r12): hold margins of the clock tree and routing stages derived from their estimates' error against the sign-off's extraction, scan chains stitched by clock gate, and, in the shift mode, no hold check on `D` pins of paths between the two clocks, under the capture protocol that the integration notes state.

Open:
- Release 1.4's `make release` of all five blocks has not been run; it is to be started at the beginning of a session, with the disk freed of old build folders.
- The derivative's fabric port registers' skew is 47.5 ps against 50 ps, its core tree's skew 52.8 ps in the flow's report, and it holds 4,419 hold buffers against the changed block's 2,672, 2,408 of them at the SRAM inputs, mostly the staging macros' write data (records r27 and r28).
- Release 1.2's own commit a00b0ab never had one uninterrupted `make release` (r18 and r19 ran its parts); its three blocks passed one inside release 1.3's (r25), with the same layouts.
- Mutant 25 survives, also the bench run that fails a read on every AXI ID for a node that a second walk waits on: the tracker's entry 31 loses its error flag when it hands a node on to a second walk. An induction proof of the walk table's read errors passes with 4 tracker entries and 2 walks (`make formal`) under two assumptions that are not proved, and did not finish at full size (checks document, section Mutant 25). The grade's draw leaves the same four survivors.
- The spare flops are not timed while their clock gates are held off, and they are not in the scan chains, in the grade too: a held-off flop in a chain would leave its scan input and the next flop's unconstrained in the functional mode (160 endpoints, record r21), so the test enable of DR-20 is not used.
- The 850 MHz blocks' input ports hold 1,453 hold buffers, 375 more than release 1.0's. In the grade the AXI read beats' registers keep their place in the tree, because the only net above their clock gates lies a 54 ps leaf buffer nearer the root; they hold 669 of its 1,014.
- The 850 MHz block's sizing (12 engine entries at depth 24) gives 499 nodes per 1,000 cycles on seeds 6 and 7 of the workload without the window check and on seed 6 with it, which the grade's and the derivative's probes found; its value was chosen on seeds 1 to 5, and sign-off's own run gives 500. The derivative takes 13. The grade's AXI read bus occupancy of 95.06% sits one beat above its 95% bar.
- The capture cycle of scan is not a sign-off mode. The shift mode's exception on `D` pins between the clocks rests on the capture protocol in the integration notes.
- The DRC deck runs on a sample of the die's windows, and the SRAMs are black boxes with typical timing views, so paths through them, power and the static drop are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make synth` | Synthesizes the RTL into `build/synth/npe.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make gds` | Every stage to `build/layout/final.gds`: clock trees, routing, the timing repair on the routed layout, fill and the GDS merge |
| `make signoff` | The pre-ECO views, the whole sign-off of the GDS, the project's own checks and their bad inputs; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
| `make kit-update` | Derives the banned cells and the late extraction rules from the kit into `build/eco/kit/` and checks them |
| `make eco` | The ECO stages on the signed-off layout into `build/eco/layout/`: replacement, repair and the spare groups, to the GDS |
| `make signoff-eco` | The post-ECO views, the sign-off of the post-ECO layout, the own checks, the three ECO checks and their bad inputs |
| `make metal` | The metal-only change on the post-ECO layout into `build/metal/`, to the GDS and the layer compare |
| `make signoff-metal` | The views of the changed block, its sign-off, the own checks, the patched bench and its bad input |
| `make metal-src`, `make metal-synth` | The patched copy of the sources in `build/metal/src/`, and its synthesis |
| `make grade-TARGET` | Any target above on the 950 MHz grade, in `build/950/` (`grade-gds`, `grade-place`, `grade-layout-reports` and so on) |
| `make signoff-950` | The grade's views, its sign-off, the own checks at 1.052 ns, its bench, seeds and occupancy, the banned-cell and spare checks, the views' checks and the bad inputs |
| `make grade-bench`, `make grade-seeds`, `make grade-occupancy` | The grade's bench in both simulators, its workload on eight seeds, and the AXI read data bus occupancy |
| `make tall-TARGET` | Any target above on the derivative in the tall outline, in `build/tall/` (`tall-gds`, `tall-place`, `tall-layout-reports`, `tall-placement-report`, `tall-congestion-map` and so on) |
| `make signoff-tall` | The derivative's views, its sign-off, the own checks at 1.176 ns with its outline, its bench and seeds, the banned-cell, spare and floorplan checks, the views' checks and the bad inputs |
| `make release` | Every layout and view, then the five sign-offs with `--release`, two at a time and the grade alone, each with its own checks, then the mutant proofs |
| `make views` | The hand-off views of the five blocks into `build/views/`; `make views-check` runs the boundary check |
| `make layout-reports` | Hold buffers by endpoint class, the worst paths and the scan links of the final layout |
| `make hold-margins` | Each repair stage's hold estimate against the sign-off's extraction on a signed-off layout |
| `make formal` | The proofs of the surviving mutants; `make formal-cases` their bad inputs |
| `make layout-check` | Holds the placed design to the floorplan and scan targets |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make model` | Runs the two Murphi models of the walk protocol and pipeline (outside CI) |
| `make ci` | The test command: everything that CI runs |
| `bash tests/run_bench.sh` | The testbench's twelve runs in both simulators |

The test command is `make ci`. It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement, the floorplan check, a check that every constraint names an existing object, the equivalence check of the placed netlist, the early sign-off on the placed layout; beside it, the derivative's `design` and `bench` checks at 1.176 ns, its flow through placement with the floorplan, constraint and equivalence checks and the early sign-off, and the 950 MHz grade's `design` and `bench` checks at its own period with its flow through placement and the early sign-off.

The project needs the machine's `signoff` command, which is its sign-off: only its verdict SIGNOFF PASS counts as signed off. It also needs the ASAP7 platform of the flow scripts (`$FLOW_HOME/platforms/asap7`), Verilator, OpenROAD, and the synthesis, place-and-route, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step that each runs. Results go to `build/`, which you can make a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Top-level testbench, reference model and SRAM models |
| `tests/` | Test runners, own checks, their bad inputs (`tests/cases/`) and the mutant proofs |
| `model/` | Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Layout, ECO, view and report scripts with their make includes |
| `eco/` | Derivation of the late kit update, the ECO checks, the spare check, and the metal-only change: its patches, its scripts and make include |
| `grade/` | The 950 MHz grade's patch and make includes |
| `tall/` | The derivative's sizing patch and make include |
| `views/` | Small hand-off views of the pre-ECO, the post-ECO and the changed block, of the 950 MHz grade and of the derivative |
| `tools/` | Tool command lines, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations of the five blocks, their common part, the feed points of each outline, locked limits and open items |
| `doc/` | Specification, interface, microarchitecture, layout flow, design review, ECO and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
