r03: placement at the chosen tracker depth
==========================================

Commit d210233, ``TRACKER_DEPTH`` 24 and ``TRACKER_ENGINE_ENTRIES`` 12
(36 tracker entries), ``make synth place layout-check sdc-matched`` and the equivalence target (then named after its tool, now ``make equiv``)
with 4 threads.

Between r01 and this run the frontier gained a priority queue for roots and
their children, a walk's frontier room shrinks with its pops, the fabric side
issues one AR per fabric cycle, and the engine entries rose from 6 to 12.
The bench's workload run went from 467 to 500 nodes per 1,000 cycles. The
twelve extra entries cost about 2,500 cells at a depth of 32 (54,748 cells),
so the depth was set to 24, the value in the range 24 to 48 that comes
nearest 50,000 cells.

======================= =========== ===========
Figure                  r01         r03
======================= =========== ===========
Tracker entries         38          36
Cells after synthesis   52,267      52,428
Registers               18,614      18,600
WNS, ``core_clk``       +124.6 ps   +91.8 ps
WNS, ``fab_clk``        +197.3 ps   +211.0 ps
TNS                     0           0
Utilization, placed     56.8%       56.6%
Core                    269.24 x    269.14 x
                        166.32 um   166.32 um
Global route            no overflow no overflow
Scan chains             2,326-2,327 2,325 each
Workload rate           467         500
======================= =========== ===========

Slack is at the slow corner with 5% OCV, uncertainty and ideal clocks. The
worst ``core_clk`` paths now run through dedup's selection logic over the
tracker entries. The placed netlist with its scan chains was proved equal to
the RTL (scan_en held at 0).

From ``place.rpt``::

    core_clk: worst slack 91.804321 ps, total negative slack 0.0 ps, 0 failing endpoints
    fab_clk: worst slack 210.951721 ps, total negative slack 0.0 ps, 0 failing endpoints
    overflow: none, global route completed

.. image:: place.png

Not run in this record: the clock tree, routing and a whole sign-off.
