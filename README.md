# Node prefetch engine (npe)

The node prefetch engine sits in each ray-tracing cluster of the GPU. SMs send it treelet descriptors; it walks each treelet breadth-first, reads the 64-byte hierarchy nodes from L2 over an AXI4 read port on the fabric clock, and writes them into a window of the cluster's shared memory through a credit-based port, so that traversal finds them there. A node in flight for one walk is read once for every walk that needs it, and a treelet that is already resident answers at once. The block is one flat level, `npe`, on ASAP7 at 850 MHz (core) and 1 GHz (fabric), with about 52,400 standard cells and 16 SRAM macros.

![Placed layout, run r03](runs/r03_final_rtl_placement/place.png)

The placed block of run r03: staging macros along the south edge, residency, frontier and descriptor-queue macros along the north edge, SM and shared-memory pins on the west edge, AXI on the east edge.

## Targets and results

Figures come from the run and commit named in each row. The block has not been through a passing whole sign-off, so nothing below is signed off.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Sustained rate (`bench_nodes_per_1000_cycles`) | at least 500 | 500 | sign-off `bench`, d210233 |
| Cells | about 50,000 (ceiling 100,000) | 52,428 after synthesis, `TRACKER_DEPTH` 24 | r03, d210233 |
| Placed worst slack, `core_clk` (SS, OCV, ideal clocks) | within 5% of 1.176 ns | +91.8 ps | r03, d210233 |
| Placed worst slack, `fab_clk` | within 5% of 1.000 ns | +211.0 ps | r03, d210233 |
| Starting utilization | 52% | 52.00% (56.6% after placement) | r03, d210233 |
| Outline | 1.6:1 | core 269.14 x 166.32 um (1.618) | r03, d210233 |
| Static IR drop | at most 2% per rail | VDD 0.78%, VSS 1.08% (estimate at placement) | r03, d210233 |
| Scan | 8 chains within one flop | 8 chains of 2,325 flops, 1 lockup latch | r03, d210233 |
| Bench runs on the RTL | all pass | 12 of 12 in sign-off's `bench` check | d210233 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 19 of 20 | sign-off `mutants`, d210233 |
| Equivalence, placed netlist to RTL | proved | proved | r03, d210233 |
| Return-to-request latency | at most 12 core cycles | 10.6 to 11.4 (RTL, no contention) | `make own-checks`, e859de1 |
| SLVT share | at most 32% | 1.8% (placed netlist) | `make own-checks`, e859de1 |
| Flops behind clock gates | at least 90% | 99.1% (placed netlist) | `make own-checks`, e859de1 |
| Idle against sustained power | at most 15% | 5.6% (placed netlist, estimate) | `make own-checks`, e859de1 |
| Setup and hold after routing (sign-off, both modes, every corner) | not negative | setup +101.3 ps, hold +4.0 ps | r04, flow 31d15a3, RTL d210233 |
| Clock slew at registers (TT) | at most 60 ps | 35.0 ps | r04 |
| Static IR drop at sign-off | at most 2% per rail | VDD 1.03%, VSS 1.91% | r04 |
| DRC at sign-off | no marker | 700 markers of M6.W.2 on the power grid's via stacks | r04 |

## Closed and open

Closed: the specification (`doc/`), the Murphi models, the RTL of all five units with their wrappers, the self-checking testbench and its reference model (the workload meets 500 nodes per 1,000 cycles), the constraints for both modes, synthesis at the chosen tracker depth, and the layout through timing-driven placement with scan stitching, inside the period on both clocks. The project's own checks (scan shift, unknown outputs, SLVT share, clock gating, utilization, idle power, return-to-request latency) run with `make -f tests/checks.mk own-checks`.

Open:
- `make signoff` builds the clock trees, routing and GDS and runs the whole sign-off. Its run on the committed RTL (r04, 43 minutes) gives SIGNOFF FAIL with 25 checks passed: timing, clocks, electrical, routing, LVS, IR, power, gate simulation and coverage pass; it fails on 700 DRC markers of M6.W.2 from the power grid's M5-to-M8 via stacks, on structure and crossing entries not yet listed in the configuration, and on the missing `runs/signoff.csv` record. These are not yet listed in `signoff/pending`.
- Four mutants survive in dedup (an error flag on a node copy, a reset constant and the header of a lost read); every bench run behaves the same with and without them, and they appear to be redundant logic.
- Coverage is not yet part of CI.

## Using the repository

| Command | What it does |
|---|---|
| `make synth` | Synthesizes the RTL into `build/synth/npe.v` |
| `make place` | Floorplan, power grid, scan swap, placement and scan stitching into `build/layout/` |
| `make layout-check` | Holds the placed design to the floorplan and scan targets |
| `make eqcheck` | Proves the placed netlist equal to the RTL |
| `make model` | Runs the two Murphi models of the walk protocol and pipeline (outside CI) |
| `make ci` | The test command: everything that CI runs |
| `bash tests/run_bench.sh` | The testbench's twelve runs in both simulators |

The test command is `make ci`. It runs sign-off's `lock`, `design`, `bench` and `mutants` checks, the flow through placement, the floorplan check, a check that every constraint names an existing object, the equivalence check of the placed netlist and the early sign-off on the placed layout.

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
| `doc/` | Specification, interface, microarchitecture and design review |
| `runs/` | Table of runs and a record of each run that decided something |
