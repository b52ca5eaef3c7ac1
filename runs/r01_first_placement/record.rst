r01: first synthesis and placement
==================================

Commit 905eeef, ``TRACKER_DEPTH`` 32 (38 tracker entries), ``make synth
place layout-check`` with 4 threads.

The first synthesis of the whole RTL gives 52,267 cells, of which 18,614
are registers, and 8,315 um2 of standard cells beside 14,970 um2 of macros.
Synthesis estimates the core clock 102 ps short with its own wire model, on
a path from the decoder's walk-start pin check into the block pin counters;
placement with repair closes it.

======================= ============================================
Figure                  Value
======================= ============================================
Cells after synthesis   52,267 (RVT 93.7%, LVT 4.2%, SLVT 2.2%)
Core                    269.24 x 166.32 um, ratio 1.619
Utilization             52.00% at the floorplan, 56.8% after placement
Scan                    8 chains of 2,326 to 2,327 flops, 1 lockup latch
WNS, ``core_clk``       +124.6 ps, TNS 0 (ideal clocks)
WNS, ``fab_clk``        +197.3 ps, TNS 0 (ideal clocks)
Global route            no overflow
Static drop, floorplan  VDD 0.64%, VSS 1.02% (macros only, 72 mW)
Static drop, placement  VDD 0.77%, VSS 1.09% (estimate, default activity)
======================= ============================================

From ``place.rpt``::

    Placement at the slow corner, OCV 5 %, ideal clocks
    core_clk: worst slack 124.612976 ps, total negative slack 0.0 ps, 0 failing endpoints
    fab_clk: worst slack 197.340393 ps, total negative slack 0.0 ps, 0 failing endpoints
    overflow: none, global route completed

.. image:: place.png

Not run: the clock tree, hold repair, routing and the whole sign-off. The
drop figures come from the flow's own analysis with the feed points on the
M9 straps across each bump's pad footprint, not from sign-off's ``ir``
check, and the cell currents use the timer's default activity, so they are
estimates. The bench's workload gave 470 nodes per 1,000 cycles on this
commit, short of the goal of 500.
