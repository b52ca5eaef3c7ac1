# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is read once for every walk that needs it, and a treelet that is already resident answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with 53,742 standard cells after synthesis and 16 SRAM macros. It is signed off as designed and again after the late kit update, which it takes by ECO. Release 1.2 adds spare cells in that ECO and makes one functional change on them in metal alone.

![Routed layout after the metal-only change, run r19](runs/r19_release/final.png)

The routed block after the metal-only change of release 1.2 (run r19): staging macros along the south edge, residency, frontier and descriptor-queue macros along the north edge, SM and shared-memory pins on the west edge, AXI on the east edge. The spare groups are too small to see at this scale.

## Releases

Release 1.2 is commit a00b0ab; later commits add only records, the README and documents. Its three blocks gave **SIGNOFF PASS** under the release bars from clean checkouts with empty build folders: the signed-off block (`signoff run signoff/npe.toml --release`) and the post-ECO block with its spare groups (`signoff/npe_eco.toml`) in `make release` of commit 5dbf9a3 (run r18), and the block after the metal-only change (`signoff/npe_metal.toml`) in `make signoff-metal SIGNOFF_FLAGS=--release` of a00b0ab (run r19), each with every own check, the ECO and spare checks, the patched bench and every bad input passing, and the mutant proofs in both runs. r18's `make release` stopped before the changed block's sign-off on a missing make prerequisite, which a00b0ab adds and which is the only difference between the two commits; `make signoff-eco SIGNOFF_FLAGS=--release` of a00b0ab, run beside it, passed again for the post-ECO block (r19). The pre-ECO layout is bit-identical to release 1.1's (r12). The post-ECO block holds 67 spare groups of 21 cells, and the changed block makes a configuration packet whose window runs past the end of the 512 KB shared-memory space malformed (`doc/interface.rst`), with 87 of those spares and 126 rerouted nets on M1 to M7, and no cell added, removed, moved or resized. The cluster takes the changed block: its views are in `views/metal/`, its LEF abstract and pin map equal release 1.0's, and `doc/integration.rst` says how to integrate it and how a later metal change uses the spares.

Release 1.1 is commit 956e08c (run r14). It took the hold buffers of the block from 13,989 to 2,672. Before you use scan, read the capture protocol in the integration notes (section Scan), which the shift mode's constraints rest on.

Release 1.0 is commit ab33d2e (run r11). The RTL of all three releases is the same, frozen at dd3bf37; the changed block's RTL is that RTL with the patch `eco/window_limit_rtl.patch`.

## Targets and results

The figures of release 1.2 come from the release runs r18 (commit 5dbf9a3) and r19 (a00b0ab), those of release 1.1 from runs r12 (`make signoff` at commit 3d986ea) and r13 (`make signoff-eco` at d962054). The post-ECO and changed blocks are timed with the late kit update's extraction rules. Every run in the table gave **SIGNOFF PASS** with every own check passing. Release 1.0's figures are in runs r08, r10 and r11.

| Target | Required | 1.2 pre-ECO (r18) | 1.2 post-ECO (r18) | 1.2 changed (r19) | 1.1 pre-ECO (r12) | 1.1 post-ECO (r13) | Source |
|---|---|---|---|---|---|---|---|
| Sustained rate (`bench_nodes_per_1000_cycles`) | at least 500 | 500 | 500 | 500 | 500 | 500 | sign-off `bench`, `goals` |
| Hold buffers | at most 7,000 from 1.1 | 2,672 | 2,672 | 2,672 | 2,672 | 2,672 | `make layout-reports` |
| Standard cells placed | about 50,000 (ceiling 100,000) | 63,331 | 67,771 | 67,771 | 63,331 | 66,301 | sign-off `placement` |
| Standard-cell area | -- | 10,908 um2 | 11,467 um2 | 11,467 um2 | 10,908 um2 | 11,284 um2 | sign-off `placement` |
| Die area, fixed at RTL freeze | at most 46,800 um2 | 46,796 um2 | 46,796 um2 | 46,796 um2 | 46,796 um2 | 46,796 um2 | sign-off `goals`, `frozen` |
| Setup, func SS / TT / FF | not negative | +93.0 / +196.0 / +251.5 ps | +75.8 / +195.0 / +251.5 ps | +55.6 / +195.0 / +251.5 ps | +93.0 / +196.0 / +251.5 ps | +75.8 / +195.0 / +251.3 ps | sign-off `slack` |
| Hold, func SS / TT / FF | not negative | +38.6 / +23.0 / +12.4 ps | +37.4 / +22.5 / +10.5 ps | +37.4 / +22.5 / +10.5 ps | +38.6 / +23.0 / +12.4 ps | +37.4 / +22.5 / +12.5 ps | sign-off `slack` |
| Setup, shift SS / TT / FF | not negative | +4,660 / +4,761 / +4,814 ps | +4,646 / +4,752 / +4,806 ps | +4,646 / +4,752 / +4,806 ps | +4,660 / +4,761 / +4,814 ps | +4,646 / +4,751 / +4,806 ps | sign-off `slack` |
| Hold, shift SS / TT / FF | not negative | +38.6 / +23.0 / +12.4 ps | +37.4 / +22.5 / +10.5 ps | +37.4 / +22.5 / +10.5 ps | +38.6 / +23.0 / +12.4 ps | +37.4 / +22.5 / +12.5 ps | sign-off `slack` |
| Clock slew at registers (TT) | at most 60 ps | 37.5 ps | 38.2 ps | 38.2 ps | 37.5 ps | 38.2 ps | sign-off `clocks` |
| Skew at port registers (func, SS) | at most 5% of the period | core 19.6 ps, fabric 6.2 ps | core 19.2 ps, fabric 6.1 ps | core 19.6 ps, fabric 6.1 ps | core 19.6 ps, fabric 6.2 ps | core 19.3 ps, fabric 6.1 ps | sign-off `clocks` |
| Static IR drop (estimate) | at most 2% per rail | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | VDD 0.80%, VSS 1.53% | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | 0 markers judged (sampled windows); LVS pass | same | same | same | same | sign-off `drc`, `lvs` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | same | same | same | same | sign-off `routing` |
| Coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | same | same (patched RTL) | same | same | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | same | same (patched RTL) | same | same | sign-off `mutants` |
| Equivalence with the RTL | proved | proved | proved | proved against the patched RTL | proved | proved | sign-off `equiv`, `rtl` |
| Banned cells of the late kit update | none after the ECO | 5,926 | 0 | 0 | 5,926 | 0 | own `check_banned`, sign-off `structure` |
| Cells changed beyond the replaced ones | at most 5% | -- | 1,470 of 63,331 (2.32%), all of them spares | -- | -- | 0 of 63,331 (0.00%) | own `check_changes` |
| Spare cells | at most 2.5% of instances; every cell within the grid's pitch of a group | -- | 1,470 (2.17%) in 67 groups; 18.96 um at most, pitch 20.05 um | 87 used | -- | -- | own `spare_cells` |
| Cells added, removed, moved and resized by the metal-only change | none | -- | -- | 0, 0, 0 and 0 | -- | -- | sign-off `goals` |
| Nets rerouted by the metal-only change | at most the changed nets (126) | -- | -- | 126 | -- | -- | sign-off `goals` |
| Outline, pins, pin order, clock tree, macros | kept by the ECO | -- | unchanged | unchanged, and the base layers and V7 to M9 | -- | unchanged | sign-off `frozen` |
| LEF abstract and pin map | as in release 1.0 | unchanged | unchanged | unchanged | unchanged | unchanged | `git diff ab33d2e -- views/` |
| Scan | 8 chains within one flop | 8 chains of 2,325 flops, 3 lockup latches | same; 134 spare flops out of the chains | same | same | same | own `scan_chains` |
| Control outputs after reset | never unknown | 0 unknown of 4,834 samples | same (RTL) | 0 unknown of 4,844 (patched RTL) | same | same | own `xcheck_outputs` |
| SLVT share | at most 32% | 2.2% | 2.4% | 2.4% | 2.2% | 2.5% | own `slvt_share` |
| Flops behind clock gates | at least 90% | 99.1% | 99.1% | 99.0% | 99.1% | 99.1% | own `clock_gating` |
| Standard-cell power, sustained and idle (TT) | idle at most 15% of sustained | 13.41 and 1.72 mW (12.8%) | 13.66 and 1.76 mW (12.9%) | 13.68 and 1.78 mW (13.0%) | 13.41 and 1.72 mW (12.8%) | 13.62 and 1.73 mW (12.7%) | own `idle_power` |
| Starting utilization and outline | 52%, about 1.6:1 | 52.0%; core 266.49 x 168.48 um (1.58) | same | same | same | same | own `utilization` |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 | same | same (patched RTL) | same | same | own `return_latency` |
| Liberty views against flat timing | within 3 ps | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | 0.6 ps at most | own `views-check` |

The static drop, power and the paths through the SRAMs rest on the SRAMs' abstract, typical-only models and are estimates. The sign-off gives the drop as a share of the typical 0.7 V. The changed block's worst setup path at SS runs through the change (from `u_intake.channel_read` to the enable of `u_intake.u_cfg_gate`). In the flow's own extraction, the changed nets' paths have +26.4 ps of setup at SS and +32.5 ps of hold at FF (run r16). The hold buffers of release 1.2 and the views' boundary figures come from `make layout-reports` on the layouts of r17 and from `make views-check` at commit a2fb470, on the same layouts as r18's and r19's.

## RTL freeze

The RTL is frozen at commit dd3bf37. From there on, an RTL change needs a reason from a report, a review or a failing test, and the commit message names it. None was made in `rtl/`: release 1.2's functional change is a patch in `eco/` that make applies to a copy. The outline that 52% starting utilization gives at the freeze, which the limits hold as a goal, is:

| | Width | Height | Area |
|---|---|---|---|
| Core | 266.49 um | 168.48 um | 44,898 um2 |
| Die | 270.81 um | 172.80 um | 46,796 um2 |

## Closed and open

Closed in release 1.2: the spare groups in the kit update's ECO with their own check (`eco/check_spares.py`) and its three bad layouts, the change count with the spares (2.32% of 63,331 cells), the metal-only change (`make metal`: the change found in the netlist by simulation, mapped onto 87 spares, routed alone with every other net held; no cell added, removed, moved or resized; M1 to M7 and V1 to V6 changed, V7 to M9 not), its sign-off configuration (`signoff/npe_metal.toml`) and views (`views/metal/`), the patched bench's window runs and their failure on the unpatched RTL, the review rows DR-12 to DR-15 (`doc/design_review.rst`), a bench run that fails reads on every tracker entry for a node that a second walk waits on, and the release sign-offs of the three blocks (runs r18 and r19).

Closed before: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model, the constraints for both modes, synthesis, the layout flow to GDS (`doc/flow.rst`), the sign-off of the block (r12), the late kit update derived from the kit, its ECO and sign-off (r13), the hand-off views with their boundary check (`views/`), and the integration notes (`doc/integration.rst`). `signoff/pending` holds one row of the project's own, the proof of mutant 25 at full size. Each own check is seen to fail on its bad inputs (`tests/cases/`): `make signoff` runs those of the block's checks, `make signoff-eco` those of the kit update, the ECO and the spare check, `make signoff-metal` the patched bench's, and `make views-cases` those of the views. Three of the four surviving mutants are proved equal to the design (`make formal`, the checks document).

Release 1.1 recovered the hold buffers at their causes (run r12): hold margins of the clock tree and routing stages derived from their estimates' error against the sign-off's extraction (2 and 3 ps in place of 12), scan chains stitched by clock gate (918 links between gates in place of 14,847), and, in the shift mode, no hold check on `D` pins of paths between the two clocks, under the capture protocol that the integration notes state. Port budgets, minimum delays, uncertainty, OCV and the SRAM views are those of release 1.0.

Open:
- One uninterrupted `make release` of release 1.2's commit has not been run: r18 ran it at 5dbf9a3 up to the changed block's views, and r19 ran the changed block's part at a00b0ab, which adds only the missing prerequisite.
- Mutant 25 survives, also the bench run that fails a read on every AXI ID for a node that a second walk waits on: the tracker's entry 31 loses its error flag when it hands a node on to a second walk. An induction proof that the walk table ends every walk with the same read error whichever copy error reports reach it passes with 4 tracker entries and 2 walks (`make formal`), which have no entry 31, under two assumptions on the frontier and staging that are not proved. At 36 entries and 16 walks its induction step did not finish, neither in 14 minutes under `make formal`'s limit nor in two later runs of 4 hours (checks document, section Mutant 25).
- The spare flops are not timed while their clock gates are held off, and they are not in the scan chains, the three that the change uses included. The changed block's worst setup path runs through the change with +55.6 ps at SS, the least margin of the three blocks.
- The input ports hold 1,453 hold buffers, 375 more than in release 1.0, because the new clock trees bring the AXI and descriptor registers' clock 4.3 ps after the mean arrival that the port budgets count from (r12 record).
- The capture cycle of scan is not a sign-off mode. The shift mode's exception on `D` pins between the clocks rests on the capture protocol in the integration notes and is tested by the scan check's shifts with either clock 2 ns ahead.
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
| `make release` | The three sign-offs with `--release`, each with its own checks, then the mutant proofs |
| `make views` | The hand-off views of the three blocks into `build/views/`; `make views-check` runs the boundary check |
| `make layout-reports` | Hold buffers by endpoint class, the worst paths and the scan links of the final layout |
| `make hold-margins` | Each repair stage's hold estimate against the sign-off's extraction on a signed-off layout |
| `make formal` | The proofs of the surviving mutants; `make formal-cases` their bad inputs |
| `make layout-check` | Holds the placed design to the floorplan and scan targets |
| `make equiv` | Proves the placed netlist equal to the RTL |
| `make model` | Runs the two Murphi models of the walk protocol and pipeline (outside CI) |
| `make ci` | The test command: everything that CI runs |
| `bash tests/run_bench.sh` | The testbench's twelve runs in both simulators |

The test command is `make ci`. It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks, the flow through placement, the floorplan check, a check that every constraint names an existing object, the equivalence check of the placed netlist and the early sign-off on the placed layout.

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
| `views/` | Small hand-off views of the pre-ECO, the post-ECO and the changed block |
| `tools/` | Tool command lines, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations of the three blocks, their common part, locked limits and open items |
| `doc/` | Specification, interface, microarchitecture, layout flow, design review, ECO and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
