r02: first clock tree, route and sign-off
=========================================

Commit d5e9392, ``make signoff`` with 4 threads for the layout and 8 for
the sign-off. The RTL was that of the working tree, which then held
uncommitted changes to ``npe_pkg.sv`` and four decoder files on the way to
r03: ``TRACKER_DEPTH`` 32 with 12 engine entries, 54,860 cells and 19,473
flops after synthesis. The layout took 7 minutes and the sign-off 51, in
58.5 minutes all told.

Each clock got its own tree, rooted at its south-edge pin, after every
clock gate was moved to the middle of its registers (945 gates, median
9.0 um away before). The tree builder takes the SRAM clock pins as sinks
of the register tree. On the r01 netlist, taking the pins off before the
tree and hanging each on a buffer from the tree afterwards gave macros
-32 to +28 ps from the flops' mean, 55 ps of skew and 5,693 hold buffers,
against -17 to +1 ps, 30 ps and 4,393 with the pins left on, so they are
left on. The flow checks each macro's arrival against a 30 ps window.

The first trial route timed the functional mode only, and sign-off's shift
mode then showed 369 hold misses from ``fab_clk`` to ``core_clk`` at the
fast corner, down to -56.8 ps, because the tester clocks both trees in
phase and their insertion delays differ by 68 ps there. The clock tree and
routing stages now repair both modes at both corners, and none is left.

======================== ==================================================
Figure                   Value
======================== ==================================================
Cells                    71,051 placed (54,860 after synthesis), 1,764 of
                         them clock buffers, 8,338 hold buffers
Utilization              59.6% of the core, 11,945 um2 of standard cells
Insertion delay (SS)     ``core_clk`` 306 ps, ``fab_clk`` 214 ps
Register skew (SS)       28.9 ps, port registers within 13.1 ps of the mean
Clock slew (TT)          37.5 ps at the worst register (limit 60 ps)
WNS setup (SS)           ``core_clk`` +112.8 ps, ``fab_clk`` +115.9 ps
WNS hold (FF)            +1.5 ps, ``dsc_release_valid`` to ``release_valid``
Global route             no overflow, before and after repair
Router DRC               0 violations
Sign-off DRC             704 markers of M6.W.2
Static drop              VDD 1.03%, VSS 1.92% (limit 2%)
Power (TT, workload)     128.8 mW, 111.7 mW of it in the SRAMs
======================== ==================================================

From the flow's ``route.rpt``, extracted after detailed routing::

    clock    scene      insertion      skew  earliest    latest      macros     setup      hold
    core_clk slow           301.6      29.0     -14.2      14.8      -15/-9      92.9      18.1
    fab_clk  slow           211.6      13.1      -5.1       8.0          --     111.7      30.6
    core_clk fast           189.0      28.9      -9.7      19.2       -6/+2     353.2       4.4
    fab_clk  fast           127.9       9.6      -4.4       5.2          --     258.1       4.1

From the sign-off::

    FAIL  drc          3 of 4 items passed, 1990 s
            fail rule/M6.W.2: 704 of 'Max. vertical width of M6 : 640nm' at (236.04, 124.41) in npe, ...
    FAIL  electrical   12 of 13 items passed, 673 s
            fail port_buffers: 10 ports meet logic with no buffer or pad between: axi_arready, core_rst_n, ...
    PASS  slack        36 of 36 items passed, 683 s
    PASS  clocks       16 of 16 items passed, 3087 s
    SIGNOFF FAIL npe (not signed off): 22 passed; failed: mutants, structure, crossings, drc, electrical, goals, record

.. image:: final.png

The sign-off failed on these items:

======================= ========================================== ===============================================
Item                    Figure                                     Cause and fix
======================= ========================================== ===============================================
drc rule/M6.W.2         704 markers in 101 of 504 windows          The power grid's via stacks from the M5 to the
                                                                   M8 straps leave M6 pads 1.38 um tall, over the
                                                                   0.64 um limit. Open in the power grid stage.
electrical port_buffers 10 ports meet logic                        Placement repairs rebuilt logic at the ports.
                                                                   The clock tree stage now buffers every port
                                                                   (133454a); on a trial route of the same netlist
                                                                   no port meets logic and electrical passes.
structure               1 lockup latch, 19 constant outputs and    Not listed under ``[[allow]]``.
                        71 unread inputs
crossings               32,258 crossings with no entry             No ``[[crossing]]`` entries yet.
mutants, goals          pending rows under which nothing fails     Remove the rows (90% of mutants caught, 500
                                                                   nodes per 1,000 cycles).
record                  no row in ``runs/signoff.csv``             Run once with ``--record``.
======================= ========================================== ===============================================

Two margins are thin: hold at the fast corner is +1.5 ps on an input port
path, and the VSS drop is 1.92% at the descriptor queue macros, which the
grid reaches through the M8 straps alone. Not checked: the DRC deck ran
on 101 of the 504 windows; the SRAMs are black boxes with typical timing
views only, so paths through them are estimates; the port buffers were
checked by the electrical and slack groups on a trial layout, not by a
whole sign-off run; the project's own checks are not part of this run.
