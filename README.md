# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is read once for every walk that needs it, and a treelet that is already resident answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with 53,742 standard cells after synthesis and 16 SRAM macros. It is signed off as designed and again after the late kit update, which it takes by ECO.

![Routed layout after the ECO, run r10](runs/r10_eco_signoff/final.png)

The routed block after the ECO (run r10): staging macros along the south edge, residency, frontier and descriptor-queue macros along the north edge, SM and shared-memory pins on the west edge, AXI on the east edge.

## Release 1.0

Release 1.0 is commit ab33d2e. `make release` from a clean checkout of that commit (run r11) built every stage from the RTL through the pre-ECO layout, the ECO and both blocks' views, and gave **SIGNOFF PASS** under the release bars for the signed-off block (`signoff run signoff/npe.toml --release`) and for the post-ECO block (`signoff run signoff/npe_eco.toml --release`), with every own check, both ECO checks, the mutant proofs and every bad input passing. Both layouts were bit-identical to those of runs r08 and r10. Commits after ab33d2e add only the records, this README and documents. The cluster takes the post-ECO block: its views are in `views/post_eco/` and `doc/integration.rst` says how to integrate it.

## Targets and results

Pre-ECO figures come from run r08, a `make signoff` from a clean checkout of commit 70b4f59, whose layout is bit-identical to that of the RTL freeze (r07, dd3bf37). Post-ECO figures come from run r10, `make signoff-eco` at commit badc874 on that layout, timed with the late kit update's extraction rules. Both gave **SIGNOFF PASS** with every own check passing. Later commits up to this README's leave the RTL, constraints and layout scripts as they were.

| Target | Required | Pre-ECO (r08) | Post-ECO (r10) | Source |
|---|---|---|---|---|
| Sustained rate (`bench_nodes_per_1000_cycles`) | at least 500 | 500 (1,500 nodes in 3,000 core cycles, floored) | 500 | sign-off `bench`, `goals` |
| Cells | about 50,000 (ceiling 100,000) | 53,742 after synthesis, 75,672 placed | 78,632 placed | sign-off `size`, `placement` |
| Die area, fixed at RTL freeze | at most 46,800 um2 | 46,796 um2 (270.81 x 172.80 um) | 46,796 um2 | sign-off `goals`, `frozen` |
| Setup, func SS / TT / FF | not negative | +85.3 / +209.8 / +256.3 ps | +22.3 / +208.1 / +255.8 ps | sign-off `slack` |
| Hold, func SS / TT / FF | not negative | +37.2 / +21.1 / +8.4 ps | +37.1 / +20.9 / +9.0 ps | sign-off `slack` |
| Setup, shift SS / TT / FF | not negative | +4,748 / +4,816 / +4,857 ps | +4,742 / +4,813 / +4,854 ps | sign-off `slack` |
| Hold, shift SS / TT / FF | not negative | +25.0 / +19.8 / +8.4 ps | +25.9 / +20.4 / +9.0 ps | sign-off `slack` |
| Clock slew at registers (TT) | at most 60 ps | 35.1 ps | 36.1 ps | sign-off `clocks` |
| Skew at port registers (func, SS) | at most 5% of the period | core 15.0 ps, fabric 7.4 ps | core 14.6 ps, fabric 7.5 ps | sign-off `clocks` |
| Static IR drop | at most 2% per rail | VDD 0.80%, VSS 1.53% (estimate) | VDD 0.80%, VSS 1.53% (estimate) | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | 0 markers judged (sampled windows); LVS pass | same | sign-off `drc`, `lvs` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | same | sign-off `routing` |
| Coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | same | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 and 19 of 20 | same | sign-off `mutants` |
| Equivalence with the RTL | proved | proved | proved | sign-off `equiv`, `rtl` |
| Banned cells of the late kit update | none after the ECO | 5,913 (r09) | 0 | own `check_banned` |
| Cells changed beyond the replaced ones | at most 5% | -- | 1 of 75,672 (0.00%) | own `check_changes` |
| Outline, pins, pin order, clock tree, macros | kept by the ECO | -- | unchanged | sign-off `frozen` |
| Scan | 8 chains within one flop | 8 chains of 2,325 flops, 3 lockup latches | same | own `scan_chains` |
| Control outputs after reset | never unknown | 0 unknown of 4,834 samples | same (RTL) | own `xcheck_outputs` |
| SLVT share | at most 32% | 1.9% | 2.1% | own `slvt_share` |
| Flops behind clock gates | at least 90% | 99.1% | 99.1% | own `clock_gating` |
| Idle against sustained power | at most 15% | 11.3% (1.67 of 14.86 mW) | 11.2% (1.69 of 15.08 mW) | own `idle_power` |
| Starting utilization and outline | 52%, about 1.6:1 | 52.0%; core 266.49 x 168.48 um (1.58) | same | own `utilization` |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 | same | own `return_latency` |
| Liberty views against flat timing | within 3 ps | 1.4 ps at most | 1.4 ps at most | own `views-check` |

The static drop, power and the paths through the SRAMs rest on the SRAMs' abstract, typical-only models and are estimates. The sign-off gives the drop as a share of the typical 0.7 V.

## RTL freeze

The RTL is frozen at commit dd3bf37. From there on, an RTL change needs a reason from a report, a review or a failing test, and the commit message names it. None was made. The outline that 52% starting utilization gives at the freeze, which the limits now hold as a goal, is:

| | Width | Height | Area |
|---|---|---|---|
| Core | 266.49 um | 168.48 um | 44,898 um2 |
| Die | 270.81 um | 172.80 um | 46,796 um2 |

## Closed and open

Closed: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model, the constraints for both modes, synthesis, the layout flow to GDS, the sign-off of the block (r08), the late kit update derived from the kit, its ECO and sign-off (r09, r10), the hand-off views of both blocks with their boundary check (`views/`), and the integration notes (`doc/integration.rst`). `signoff/pending` is empty. Each own check is seen to fail on its bad inputs (`tests/cases/`): `make signoff` runs those of the block's checks, `make signoff-eco` those of the kit update and the ECO, and `make views-cases` those of the views. Three of the four surviving mutants are proved equal to the design (`make formal`, the checks document).

Open:
- Mutant 25 survives: the tracker's entry 31 loses its error flag when it hands a node on to a second walk. The same error reaches the walk through the header decode, so it looks redundant, but the proof needs the tracker and the decoder together (about 18,000 flops a copy) and was not attempted.
- The hold buffers (13,989 for 18,600 flops, r08 record) have two causes that a later layout could act on: the 12 ps margin of the clock tree and routing stages on scan links, and the shift-mode crossings into the staging beat registers. Neither change was made, because each would move the signed-off database under the ECO.
- Setup after the ECO keeps 22.3 ps at SS, against 85.3 ps before.
- The DRC deck runs on a sample of the die's windows, and the SRAMs are black boxes with typical timing views, so paths through them, power and the static drop are estimates.

## Using the repository

| Command | What it does |
|---|---|
| `make synth` | Synthesizes the RTL into `build/synth/npe.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make gds` | Every stage to `build/layout/final.gds`: clock trees, routing, the timing repair on the routed layout, fill and the GDS merge |
| `make signoff` | The pre-ECO views, the whole sign-off of the GDS, the project's own checks and their bad inputs; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
| `make kit-update` | Derives the banned cells and the late extraction rules from the kit into `build/eco/kit/` and checks them |
| `make eco` | The ECO stages on the signed-off layout into `build/eco/layout/`, to the GDS |
| `make signoff-eco` | The post-ECO views, the sign-off of the post-ECO layout, the own checks, the two ECO checks and their bad inputs |
| `make release` | Both sign-offs with `--release`, each with its own checks, then the mutant proofs |
| `make views` | The hand-off views of both blocks into `build/views/`; `make views-check` runs the boundary check |
| `make layout-reports` | Hold buffers by endpoint class and the worst paths of the final layout |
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
| `eco/` | Derivation of the late kit update and the two ECO checks |
| `views/` | Small hand-off views of the pre-ECO and post-ECO block |
| `tools/` | Tool command lines, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configurations of both blocks, locked limits and open items |
| `doc/` | Specification, interface, microarchitecture, design review, ECO and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
