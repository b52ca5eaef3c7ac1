# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is read once for every walk that needs it, and a treelet that is already resident answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with 53,742 standard cells after synthesis and 16 SRAM macros.

![Routed layout, run r07](runs/r07_freeze_signoff/final.png)

The routed block of run r07: staging macros along the south edge, residency, frontier and descriptor-queue macros along the north edge, SM and shared-memory pins on the west edge, AXI on the east edge.

## Targets and results

The figures come from run r07, a `make signoff` from a clean checkout of commit dd3bf37, unless a row names another source. Every later commit up to this README's leaves the RTL, constraints and layout scripts as they were. That run gave **SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and record had nothing to judge), and every own check passed.

| Target | Required | Measured (r07) | Source |
|---|---|---|---|
| Sustained rate (`bench_nodes_per_1000_cycles`) | at least 500 | 500 | sign-off `bench`, `goals` |
| Cells | about 50,000 (ceiling 100,000) | 53,742 after synthesis, `TRACKER_DEPTH` 24 | sign-off `size` |
| Setup, both modes, SS/TT/FF | not negative | func +85.3 / +209.8 / +256.3 ps; shift +4,748 / +4,816 / +4,857 ps | sign-off `slack` |
| Hold, both modes, SS/TT/FF | not negative | func +37.2 / +21.1 / +8.4 ps; shift +25.0 / +19.8 / +8.4 ps | sign-off `slack` |
| Clock slew at registers (TT) | at most 60 ps | 35.1 ps | sign-off `clocks` |
| Skew at port registers (SS) | at most 5% of the period | core 15.0 ps, fabric 7.4 ps | sign-off `clocks` |
| Static IR drop | at most 2% per rail | VDD 0.80%, VSS 1.53% (estimate: SRAM power from the specification's figures) | sign-off `ir` |
| DRC and LVS | no class beyond a stock block's; clean | 0 markers judged (101 of 504 windows sampled); LVS pass | sign-off `drc`, `lvs` |
| Routing layers | signals on M1 to M7 | M2 to M7, no router violation | sign-off `routing` |
| Crossings | every one listed and of its scheme | 24,958 crossings, all under `[[crossing]]` | sign-off `crossings` |
| Coverage | 90% of lines and branches | 99.3% lines, 97.7% branches | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30 (90%) and 19 of 20 (95%) | sign-off `mutants` |
| Equivalence, routed netlist to RTL | proved | proved | sign-off `equiv`, `rtl` |
| Scan | 8 chains within one flop | 8 chains of 2,325 flops, 3 lockup latches, every bit shifts | own `scan_chains` |
| Control outputs after reset | never unknown | 0 unknown of 4,834 samples | own `xcheck_outputs` |
| SLVT share | at most 32% | 1.9% | own `slvt_share` |
| Flops behind clock gates | at least 90% | 99.1% | own `clock_gating` |
| Idle against sustained power | at most 15% | 11.3% (1.67 of 14.86 mW) | own `idle_power` |
| Starting utilization and outline | 52%, about 1.6:1 | 52.0%; core 266.49 x 168.48 um (1.58) | own `utilization` |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 | own `return_latency` |

## RTL freeze

The RTL is frozen at commit dd3bf37. From there on, an RTL change needs a reason from a report, a review or a failing test, and the commit message names it. The outline that 52% starting utilization gives at the freeze is:

| | Width | Height | Area |
|---|---|---|---|
| Core | 266.49 um | 168.48 um | 44,898 um2 |
| Die | 270.81 um | 172.80 um | 46,796 um2 |

## Closed and open

Closed: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model, the constraints for both modes, synthesis, and the whole layout flow to GDS (floorplan, power grid, scan, placement, clock trees, routing and a timing repair stage on the routed layout). `make signoff` rebuilds every stage from a clean checkout, runs the sign-off command in both modes at every corner and then the project's own checks (`doc/checks.rst`); in run r07 both passed, and its figures stand in `runs/signoff.csv`. `signoff/pending` is empty. CI runs coverage with the function checks.

Open:
- Three mutants survive in the tracker (the error flag handed on with a node copy, the header load and the child mask of a read lost to a fabric reset) and one in the frontier's clock gate enable. Each was applied by hand and left every output identical in all twelve bench runs: the tracker's error and lost-read paths are read only where the header decode already carries the same error, and the gate enable only adds clock edges. No bench case can reach them, so they stay listed here.
- The DRC deck runs on a sample of the die's windows, and the SRAMs are black boxes with typical timing views, so paths through them, power and the static drop are estimates.
- The late kit update by ECO, the hand-off views (LEF, Liberty, timing abstract, pin map) and the release are not started.

## Using the repository

| Command | What it does |
|---|---|
| `make synth` | Synthesizes the RTL into `build/synth/npe.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make gds` | Every stage to `build/layout/final.gds`: clock trees, routing, the timing repair on the routed layout, fill and the GDS merge |
| `make signoff` | The whole sign-off of the GDS, then the project's own checks; `SIGNOFF_RECORD=1` writes `runs/signoff.csv` |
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
| `tests/` | Test runners and unit tests |
| `model/` | Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | Layout scripts and their make include |
| `tools/` | Tool command lines, the synthesis script and the equivalence job |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface, microarchitecture, design review and integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
