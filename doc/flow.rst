Layout flow
===========

The layout flow takes the synthesized netlist to the GDS in eight stages.
Each stage reads the database of the stage before it from ``build/layout/``
and saves its own there, so that ``make`` redoes a stage only when the
content of its inputs changes. The scripts are in ``flow/`` and the
settings of every stage in ``flow/settings.tcl``, followed by the block's
own in ``flow/block_850.tcl``.

========== ==================== ==================================================================
Stage      Script               What it does
========== ==================== ==================================================================
Floorplan  ``floorplan.tcl``    Outline, macros, pins, rows, taps
Scan swap  ``scan_swap.tcl``    Every flop becomes a scan flop
Power grid ``pdn.tcl``          Rails, straps, macro connections, drop on the floorplan
Placement  ``place.tcl``        Global placement, scan stitching, timing-driven placement, repair
Clock tree ``cts.tcl``          Port buffers, clock gates at their registers, trees, setup and
                                hold repair on placement estimates
Routing    ``route.tcl``        Global routing, setup and hold repair on the global routes,
                                detailed routing, fill, extraction
Routed     ``route_repair.tcl`` Hold and setup repair on the extracted wires, rerouting of the
repair                          changed nets, fill, extraction
GDS        ``gds.py``           Merge of the cell and macro layouts
========== ==================== ==================================================================

From the clock tree on, every repair times both modes at SS and FF. The
functional mode leaves ``scan_en`` free, so that the chains get their hold
repair in that mode too.

The block is built on the kit as the late update left it. Its settings in
``flow/block_850.tcl`` hold what differs from the base settings:

========================== ====================================================
Setting                    What it does
========================== ====================================================
Late wire values and rules Every estimate and extraction, synthesis included,
                           takes the late kit update's M1 to M4 capacitance
Banned cells               Left out of synthesis and of every repair
Core                       266.490 x 168.48 um, the outline fixed at RTL freeze
Pins                       Every shape copied from release 1.0's abstract
                           (``views/pre_eco/npe.lef``)
Spare groups               Placed by the placement stage after the chains are
                           stitched, flops held off and out of the chains
Port register clocks       The clock gates of the input port registers move up
                           their branches to a 12 ps lead on the mean at FF
========================== ====================================================

The spare groups have the content, grid rule, ties and ``dont_touch`` of the
late kit update's groups (``flow/spare_groups.tcl`` holds what both share).
They go in just before the timing-driven placement, which then places every
other cell around them. The clock gates of the spare flops take ``core_clk``
and are sinks of the tree.

The port budgets count from the mean clock arrival, while the hold check of
an input sets the reference register's early arrival against the port
register's late one. With both at the mean, the derates of two unshared
branches and the hold uncertainty still call for two to six hold buffers on
every input. ``flow/port_clocks.tcl`` moves the clock gate in front of each
input port register up its branch to the net that brings the register
nearest a 12 ps lead on the mean at FF, where that gains more than 3 ps. The
gates of the AXI read beats have no such net, since the only one above them
lies a 54 ps leaf buffer nearer the root.

Scan stitching
--------------

The chains are stitched after the first global placement, once the flops
have their places. The flops are grouped by clock and by the clock gate that
drives them, or by the clock port for a flop without a gate. The groups run
through the core in columns, up one column and down the next, the
``fab_clk`` groups first. Inside a group the chain always goes on to the
nearest flop that is left. The order is cut into eight chains that differ by
one flop at most. A chain that passes from ``fab_clk`` to ``core_clk`` does
so once, through a lockup latch, and every chain ends on a ``core_clk`` flop
that is not a synchronizer's first stage.

A link between two flops behind one gate sees the clock tree only below the
gate, where the early and late clock arrivals differ little. A link between
two gates sees both gates' branches up to where they part, which is often
near the root, and at FF that spread alone can exceed the clock-to-output
time of the flop that launches. Stitching by place alone, as release 1.0
did, joined flops of different gates on four links in five.

============================================= =============== ===============
Scan links (``make scan-link-reports``)       Release 1.0     Release 1.1
                                              (r08)           (r12)
============================================= =============== ===============
Links between flops                           18,592          18,592
Links between different clock gates           14,847          918
Links between different leaf nets             15,502          2,946
Chain length, clock pin to clock pin          60,112 um       57,580 um
Lockup latches                                3               3
============================================= =============== ===============

Hold margins
------------

Every stage that repairs hold pads each endpoint up to a margin above zero
slack at FF. The margin covers the error of that stage's own estimate of the
wires against the extraction of the sign-off. The errors were measured on
the release 1.0 layout (run r08) with ``make hold-margins``, which times
every endpoint of that one layout four times: with the placement estimate
of the clock tree stage, with the global routes' estimate of the routing
stage, with the flow's own extraction of the routed repair and with the
sign-off's extraction at FF. The table takes the 35,427 endpoint checks in
both modes whose sign-off slack is 30 ps or less. A positive error means
that the stage reads more slack than the sign-off.

============= ================= ====== ====== ======= ======= ======
Stage         Estimate          Median p90    p99     Largest Margin
============= ================= ====== ====== ======= ======= ======
Clock tree    Placement         0.2 ps 1.8 ps 10.1 ps 31.4 ps 2 ps
Routing       Global routes     0.2 ps 2.3 ps 6.8 ps  73.2 ps 3 ps
Routed repair Flow's extraction 0.6 ps 1.3 ps 2.5 ps  5.1 ps  6 ps
============= ================= ====== ====== ======= ======= ======

The routed repair is the last stage that sees the endpoints, so its margin
covers the largest error. A stage ahead of it covers nine endpoints in ten,
rounded up to a whole picosecond. The tenth endpoint is left to the next
stage, which estimates it better, because no stage removes a hold buffer
that a later estimate shows was not needed. The largest errors of the two
early estimates lie on long wires into the SRAM inputs and on paths that
already hold buffers, which keep more than 13 ps at sign-off. Release 1.0
used 12 ps in the clock tree and routing stages. The figures come from
``make hold-margins`` at commit 8178adc, with the shift mode's constraints
of release 1.1, on the layout of run r08.

The 950 MHz grade
-----------------

``make grade-TARGET`` runs any target of the flow on the 950 MHz grade
(``grade-gds``, ``grade-place``, ``grade-equiv`` and so on). The grade's
sources are a copy of the RTL, the testbench and the checks under
``build/950/src``, with the grade's sizing patch
(``grade/npe_950_rtl.patch``) applied. Its stages write ``build/950/``, and
its settings, ``flow/grade_950.tcl``, take those of the 850 MHz block and
set the macro power at the 950 MHz core clock, 6.71 mW for each
``fakeram_256x128`` and 3.36 mW for every other macro.

The derivative in the tall outline
----------------------------------

``make tall-TARGET`` runs any target of the flow on the derivative
(``tall-gds``, ``tall-place``, ``tall-equiv`` and so on). ``make tall-src``
copies the RTL, the testbench, the tests, the tools and the design
description into ``build/tall/src``, with no patch, since the derivative's
function and sizing are the 850 MHz block's. The copy's design description,
``build/tall/design.json``, gives ``core_clk`` 1.176 ns. The derivative's
stages write ``build/tall/`` and take the 850 MHz block's constraints. Its
settings, read after ``flow/settings.tcl``, are in ``flow/tall.tcl``:

================================ ===============================================
Setting                          What it does in the derivative
================================ ===============================================
Updated kit                      ``flow/kit_update.tcl``, as in the grade
Outline (``fixed_core_size``,    Core 168.48 x 266.49 um and die 172.80 x
``die_size``)                    270.81 um, fixed by the slot rather than sized
                                 from the netlist
Arrangement                      ``flow/floorplan_tall.tcl`` arranges the
(``arrangement_script``)         macros and pins instead of the block's rows
Pin edges (``pins_*``)           The edge and span of each interface, which the
                                 arrangement script gives the pin placer and the
                                 floorplan check holds the pins to
Spare groups                     Placed by the placement stage, as in the grade
Port register clocks             Moved to a lead on the mean, as in the grade
Input pin buffers                A buffer beside every input pin whose first
(``port_buffer_reach``)          cell lies more than 10 um inside after
                                 ``buffer_ports``, so that the timing view
                                 models each pin on one buffer's load (run
                                 r27)
Macro power                      That of the 850 MHz block, 6 mW for each
                                 ``fakeram_256x128`` and 3 mW for every other
                                 macro
================================ ===============================================

*Node prefetch engine integration notes*, section Derivative in the tall
outline, lists the spans. ``flow/settings.tcl`` states the die and pin edges
of the 850 MHz block, which the four earlier layouts keep.

``flow/kit_update.tcl`` holds the settings of the updated kit, which the
grade and the derivative both read. It takes the late wire values and
extraction rules from the folder that ``make kit-update`` derives
(``build/eco/kit``, passed as ``KIT_UPDATE_DIR``) and adds every cell of its
ban list to the don't-use list. Synthesis takes the same ban list and wire
values.

The floorplan stage sets the core and finds the macros as for every block.
Where the settings name an arrangement script, the stage runs it in place of
its own macro rows and pin placement, and then adds the rows, taps and the
keep-outs of every channel. ``flow/floorplan_tall.tcl`` arranges the
derivative in three steps:

* Staging becomes a stack 20 um inside the west edge of the core. Group A's
  two pairs (macros 0 to 3) lie along the south edge and group B's two pairs
  directly above them, so that each channel runs from the south edge to the
  top of the stack and holds the write and drain registers of both groups.
* The middle row lies directly on the stack: the frontier pair at its west
  end and the two residency pairs east of it. The tracker is then placed
  north of the row over the frontier pair, where the fetch unit under the
  AXI pins also pulls it (run r26 compares the three orders of the row).
  The stage stops when the row ends less than 14 um from the east edge of
  the core.
* The two descriptor queue macros lie 20 um inside the east edge with their
  pins facing east, from about 30 um above the south edge, one M8 pitch
  apart, so that each spans a strap of either net as in the 850 MHz block.

The pins of each interface are then constrained to its edge and span and
placed on M4 and M6 on the east edge and on M5 and M7 on the south and north
edges, two tracks apart at least and 2 um from the corners. The
shared-memory span must end at the staging stack's east edge, within
0.5 um, or the stage stops, because the ``smem_`` pins belong under the
stack. The log gives the extent of the stack and of the middle row and the
pins on each edge.

The spare groups go in during placement, as in the grade. A group beside a
macro or a keep-out can land a few microns from its grid site, and its
centre then moves away from places at the edge of its reach. After the
groups are put down, the stage measures the distance from every free place
in the rows, on a 1 um lattice, to the centre of the nearest group. It adds
groups for the places farther than the pitch less 0.75 um, in up to three
rounds, and stops with an error when a place is still out of reach.
``spares.rpt`` notes each round. A layout whose groups already reach every
place adds none.

``make placement-report`` (``make tall-placement-report`` for the
derivative) reads the placed database and writes ``reports/placement.txt``
beside the layout. It gives the cell area and the flops of each unit in
strips of 10 um from south to north, and the worst setup path of each
class, named by the units at its start and end, among the 20,000 worst
endpoints. Ports, clock gate enables and the tracker's entries count as
classes of their own. It times at SS with 5% OCV, placement estimates and
ideal clocks. In the derivative the strips show the heights of the three
bands and the classes show the paths between them, among them the return
data from the north band to the staging stack and the intake into the
residency lookup of the middle band.

``make congestion-map`` (``make tall-congestion-map``) routes the placed
layout globally and draws the router's congestion of every gcell, from blue
for none to red for full, with the usage of each layer in
``reports/congestion_layers.txt``. It runs in the layout viewer, because
heat maps fill only there. The macros read high, because their
obstructions take M1 to M4.

Continuous integration and release
----------------------------------

``make ci`` first derives the updated kit, then runs sign-off's ``lock``,
``design``, ``bench``, ``coverage`` and ``mutants`` checks of the block and
the bench's three runs beyond sign-off's twelve in Verilator. It then runs three parts side by side, each with its own threads, its
output in ``build/ci/`` and on the terminal behind its target's name:

============= =================================================================
Part          What it runs
============= =================================================================
``ci-layout`` The block through placement, the floorplan check, the check that
              every constraint names an object, the equivalence check of the
              placed netlist and the early sign-off on the placed layout
``ci-tall``   Sign-off's ``design`` and ``bench`` checks of the derivative at
              1.176 ns, its flow through placement, its floorplan check with
              its own settings, the constraint check, the equivalence check
              and the early sign-off on its placed layout
``ci-grade``  Sign-off's ``design`` and ``bench`` checks of the grade at
              1.052 ns, the bench's other three runs at that period, its
              flow through placement and the early sign-off on
              its placed layout. On the synthesized netlist the scan ports
              drive nothing yet, and the early run finds their exceptions
              matching no path.
============= =================================================================

``make ci`` fails if any part fails.

``make release`` builds and signs off the three released blocks from a
clean checkout. It first builds the inputs of every sign-off one make at a
time, because the stamps are not safe against two makes in one build
folder. The 850 MHz block, the derivative and the grade are each built to
the GDS with their views. The sign-offs then run under ``--release`` in two
rounds:

============ ================================================ ========
Round        Sign-offs                                        Cores
============ ================================================ ========
1            derivative beside the 850 MHz block              7 each
2            950 MHz grade alone                              14
============ ================================================ ========

Two whole sign-offs fit in the machine's memory, and three at once took more
than its 47 GB (run r19). Each sign-off is followed by its block's own
checks and bad inputs and writes its output to ``build/release/``, and the
mutant proofs run last. Every part runs even when an earlier one fails. The
release ends with ``release: pass`` or ``release: FAIL``. Release 1.3's run
of four blocks took 3 h 38 min, about 29 minutes of it in the builds (run
r25), so start a release at the beginning of a session with nothing else on
the machine.
