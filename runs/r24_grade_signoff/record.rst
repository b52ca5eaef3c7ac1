r24: whole sign-off of the 950 MHz grade
========================================

``make signoff-950 SIGNOFF_RECORD=1 SIGNOFF_CORES=12`` at commit 33e0412,
on r23's layout (final DEF 0817ef1e7327) and the views committed with it.
The sign-off gave SIGNOFF PASS with the late rules at every corner and the
grade's constraints, and wrote the grade's figures to ``runs/signoff.csv``.
It took 68 minutes, 45 of them in the ``clocks`` check. The own checks,
the grade's bench, seeds and occupancy, the kit checks and the views'
checks that follow it passed. The bad inputs stopped part way, when the
machine's disk filled: the three cases left (``idle-swapped``,
``latency-sync`` and ``occupancy-850``) were run again by hand on the same
layout and with the grade's variables, and the release run r25 runs all of
them again.

.. image:: final.png
   :width: 600

From the sign-off::

    PASS  slack        36 of 36 items passed, 780 s
    PASS  clocks       16 of 16 items passed, 4058 s
    PASS  equiv        6 of 6 items passed, 384 s
    PASS  mutants      2 of 2 items passed, 1711 s
    SIGNOFF PASS npe_950: 29 passed; not applicable: frozen, antenna, levels, faults, record
    setup/func/SS : 0.064777 ns (at least 0), cpl_ready to u_intake.u_completion.buffer_count[1]$_SDFF_PP0_/D
    port_skew/func/SS/core_clk: 0.032237 ns (at most 0.0526), 0 of 434 port registers over
    slew/func/TT : 35.468 ps (at most 60), 0 of 19070 pins over
    drop/VDD : 0.88814 % (at most 2); drop/VSS : 1.706 % (at most 2)

From the own checks and the grade's checks::

    RESULT scan_chains PASS 8 chains of 2383 to 2384 flops shift every bit (19067 scan flops, 3 lockup latches)
    RESULT xcheck_outputs PASS no control output unknown after reset (2226 core and 2618 fabric samples, 0 unknown)
    RESULT slvt_share PASS 1.1 % of 65630 standard cells are SLVT, limit 32 %
    RESULT clock_gating PASS 99.1 % of 19215 flip-flops are behind clock gates, at least 90 % needed
    RESULT utilization PASS 58.9 % in the layout, 52.5 % at the floorplan against 52 % (outline 270.81 x 172.80 um kept)
    RESULT idle_power PASS idle standard-cell power 1.83 mW is 11.6 % of sustained 15.80 mW, limit 15 %
    RESULT return_latency PASS 10.9 to 11.8 core cycles over 420 nodes without contention, limit 12
    grade-bench: 24 passed, 0 failed
    grade-seeds: seed 1 to 8, 500 nodes per 1,000 core cycles each
    RESULT axi_read_occupancy PASS 95.06 % of 3156 fabric cycles carry an R beat, limit 95 %
    check_banned: build/950/layout/final.def: 601367 instances, 0 of banned cells
    RESULT spare_cells PASS 74 groups, 1599 spares (2.44 %), every cell within 19.2 um of a group
    release_check: pass, the LEF abstract and the pin map are those of views/pre_eco, byte for byte in the abstract

Figures
-------

The worst setup path at SS is now a core input (``cpl_ready`` into the
completion buffer's count), and the classes of r20 follow it. The loop and
the arithmetic are given against their budgets in the specification
(section 950 MHz core grade). Hold buffers come from ``make
grade-layout-reports`` on this layout.

============================= ===================================
Figure                        950 MHz grade (r24)
============================= ===================================
Setup func SS / TT / FF       +64.8 / +180.2 / +243.3 ps (core);
                              +113.1 / +209.9 / +259.0 ps (fabric)
Hold func SS / TT / FF        +36.3 / +23.8 / +11.7 ps
Setup shift SS / TT / FF      +4,654.9 / +4,758.9 / +4,815.3 ps
Hold shift SS / TT / FF       +36.3 / +23.8 / +11.7 ps
Dedup loop, SS                +151.8 ps (793 ps of 945)
Child-offset arithmetic, SS   +143.6 ps (806 ps of 945)
``dsc_ready`` from the type   +76.9 ps
field, SS
Clock slew (TT)               35.5 ps
Skew at port registers, SS    core 32.2 ps, fabric 14.0 ps
Standard cells placed         65,630 (11,465 um2), 53,629 after
                              synthesis
SLVT share                    1.1%
Hold buffers                  2,490, of them 1,014 at the input
                              ports
Spare cells                   1,599 in 74 groups (2.44%)
Standard-cell power (TT)      15.80 mW sustained, 1.83 mW idle
                              (11.6%)
Static drop VDD / VSS         0.89% / 1.71% (estimate)
Coverage                      98.5% of lines, 96.9% of branches
Mutants                       27 of 30 and 19 of 20
============================= ===================================

The four surviving mutants (25, 29, 30 and 99) are those of the 850 MHz
block, on files that the grade's patches leave as they are. The core's
worst setup at TT and FF and the fabric's figures are read from the
sign-off's reports of each corner.
