r31: the 950 MHz grade with the shared RTL
==========================================

The grade takes the 850 MHz block's RTL with its depth patch alone
(``TRACKER_DEPTH`` 27, 16 engine entries, 43 tracker entries), so it was
laid out again with its settings and constraints of release 1.3 (``make
grade-gds``, final DEF ``3041c0794aca``), its views built and committed, and
``make signoff-950-run SIGNOFF_CORES=10 SIGNOFF_RECORD=1`` run on it at
commit 89d923f, beside the own checks of runs r29 and r30.

.. image:: final.png
   :width: 600

The routed grade, in release 1.0's outline and floorplan.

Whole run
---------

The whole run failed on a time-out. The slow corner's timing audit of each
mode runs on one thread, and with the machine loaded by the other blocks'
own checks and this run's other checks it passed the 60-minute time-out of
patience 1:

::

    ERROR sdc          0 of 1 items passed, 4775 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../signoff/npe_950/timing/func/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 4775 s
    ERROR constrained  0 of 1 items passed, 4775 s
    ERROR clocks       0 of 1 items passed, 4775 s
    SIGNOFF FAIL npe_950 (not signed off): 25 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, levels, faults, record

Every other check passed, slack among them. The configurations now set
patience 3 (commit 4b84c6b), and the four checks were started again alone on
the same layout. That run had not finished when this record was written,
so the grade's clock slew, port-register skew and clock arrivals are not
given here.

A whole run with patience 3 has not been made, so the grade is not signed
off by one run.

The rest of the target, the own checks at 1.052 ns on the grade's copy:

::

    PASS  coverage     3 of 3 items passed, 539 s
    PASS  slack        36 of 36 items passed, 914 s
    PASS  ir           2 of 2 items passed, 2070 s
    PASS  mutants      2 of 2 items passed, 2711 s
    RESULT idle_power PASS idle standard-cell power against sustained: SS 12.9 %, FF 10.3 %, limit 15 % at each
    30 passed, 0 failed
    grade-seeds: seed 8 500 nodes per 1,000 core cycles
    RESULT axi_read_occupancy PASS 95.06 % of 3156 fabric cycles carry an R beat, limit 95 %
    RESULT spare_cells PASS 74 groups, 1599 spares (2.33 %), every cell within 19.3 um of a group, inputs tied in their groups, flops on core_clk
    RESULT floorplan PASS all 7 checks
    views: the boundary and SDC checks of the 950 MHz core grade pass
    cases: all 12 passed in 667 s

Sign-off's mutants check caught 28 of 30 and 17 of 20 in the grade's own
draw. Its survivors are 25, 29 and 100 (the block's 25, 30 and 99), 104
(the block's 103, drawn before the ``release`` run's pointer part) and 94,
entry 40's ``lost`` flag cut from ``copy_owner && copy_select``, an entry
that only the grade's 43-entry tracker has.

Beside r24, the grade of release 1.3:

============================= ============================ ============================
Figure                        r24                          r31
============================= ============================ ============================
Setup func SS / TT / FF       +64.8 / +180.2 / +243.3 ps   +25.1 / +150.7 / +224.4 ps
Hold func SS / TT / FF        +36.3 / +23.8 / +11.7 ps     +24.8 / +16.0 / +8.7 ps
Setup shift SS / TT / FF      +4,655 / +4,759 / +4,815 ps  +4,576 / +4,713 / +4,793 ps
Static drop VDD / VSS         0.89% / 1.71%                0.89% / 1.71%
Cells after synthesis         53,645                       56,128
Cells placed, area            65,630, 11,465 um2           68,605, 11,808 um2
SLVT share                    1.1%                         1.2%
Idle power                    11.6% (TT)                   12.9% (SS), 10.3% (FF)
Tracker entries               27 + 13                      27 + 16
AXI read data bus busy        95.06%                       95.06%
Hold buffers (input ports)    2,490 (1,014)                3,350 (1,439)
============================= ============================ ============================

The worst setup path at SS is still the completion channel's ``cpl_ready``
into ``u_intake.u_completion.buffer_write``, now +25.1 ps. The worst hold
at FF is a scan link in child generation, +8.7 ps.
