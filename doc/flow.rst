Layout flow
===========

The layout flow takes the synthesized netlist to the GDS in eight stages.
Each stage reads the database of the stage before it from ``build/layout/``
and saves its own there, so that ``make`` redoes a stage only when the
content of its inputs changes. The scripts are in ``flow/`` and the
settings of every stage in ``flow/settings.tcl``.

========== ==================== ==================================================================
Stage      Script               What it does
========== ==================== ==================================================================
Floorplan  ``floorplan.tcl``    Outline from the cell area, macros, pins, rows, taps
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
``build/950/src``, with the window check and the grade's own patch
(``grade/npe_950_rtl.patch``) applied. Its stages write ``build/950/``, and
its settings, read after ``flow/settings.tcl``, are in ``flow/grade_950.tcl``:

========================== ====================================================
Setting                    What it does in the grade
========================== ====================================================
Late wire values and rules Every estimate and extraction, synthesis included,
                           takes the late kit update's M1 to M4 capacitance
Banned cells               Left out of synthesis and of every repair
Core                       266.490 x 168.48 um, kept from the 850 MHz block
                           rather than sized from the netlist
Pins                       Every shape copied from release 1.0's abstract
                           (``views/pre_eco/npe.lef``)
Macro power                6.71 mW for each ``fakeram_256x128``, 3.36 mW for
                           every other macro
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
