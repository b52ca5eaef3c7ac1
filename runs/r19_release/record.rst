r19: release 1.2
================

Commit a00b0ab, which differs from r18's 5dbf9a3 only in two
prerequisites of the changed block's sign-off and views. The parts of
``make release`` that r18 had not passed, or that the fix could touch,
were run side by side, each from a clean checkout of the commit with an
empty build folder, 4 threads for synthesis and layout:

=============================================================== ===================================
Command                                                         Result
=============================================================== ===================================
``make signoff-metal SIGNOFF_FLAGS=--release SIGNOFF_CORES=14`` pass (1 h 49 min)
``make signoff-eco SIGNOFF_FLAGS=--release SIGNOFF_CORES=5``    pass (1 h 40 min)
``make formal formal-cases``                                    pass (15 min)
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=5``        stopped by the out-of-memory killer
=============================================================== ===================================

Three whole sign-offs at once took more than the machine's 47 GB, and the
kernel stopped the pre-ECO block's sign-off, which had been given the
highest out-of-memory score so that the other two would go on. Its own
checks and their bad inputs then passed. The pre-ECO block's sign-off
under the release bars is r18's: the commits differ in no file that its
build reads but the make rules of the changed block, and its layout is
bit-identical to r12's in both runs.

.. image:: final.png
   :width: 600

The picture is the block after the metal-only change, drawn from r17's
build of the same ``final.def``.

The pre-ECO, post-ECO and changed ``final.def`` of the metal-only run are
bit-identical to r12's (``464f21ebd13f…``), r17's and r18's post-ECO
(``0da0032d2bd1…``) and r17's changed block (``a95d05105e20…``). Every
figure of the changed block's sign-off equals r17's but the simulator's
run time. The change is that of r17: 63 gates, 3 flops and 21 taps on 87
spares, 126 nets changed, no cell added, removed or moved, and the layers
M1 to M7 and V1 to V6 changed.

From the changed block's run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       10 of 10 items passed, 1564 s
    PASS  equiv        6 of 6 items passed, 1950 s
    PASS  record       23 of 23 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS npe_metal: 31 passed; not applicable: antenna, levels, faults
    RESULT xcheck_outputs PASS no control output unknown after reset (2226 core and 2618 fabric samples, 0 unknown)
    RESULT idle_power PASS idle standard-cell power 1.78 mW is 13.0 % of sustained 13.68 mW, limit 15 %
    own-checks: all passed
    24 passed, 0 failed                                             (patched bench, patched RTL)
    metal-bench-cases: 0 passed, 2 failed                          (unpatched RTL, which must fail)

From the post-ECO block's run::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe_eco: 31 passed; not applicable: antenna, levels, faults
    check_changes: 1470 of 63331 pre-ECO standard cells changed beyond the replacements, spares included, 2.32 % against a limit of 5 %
    RESULT spare_cells PASS 67 groups, 1470 spares (2.17 %), every cell within 19.0 um of a group, inputs tied in their groups, flops on core_clk
    spares-cases: all 3 bad layouts failed the check as expected

====================== ================== ================== ==================
Figure                 Pre-ECO (r18)      Post-ECO (r18)     Changed (r19)
====================== ================== ================== ==================
Setup func SS/TT/FF    +93.0 / +196.0 /   +75.8 / +195.0 /   +55.6 / +195.0 /
                       +251.5 ps          +251.5 ps          +251.5 ps
Hold func SS/TT/FF     +38.6 / +23.0 /    +37.4 / +22.5 /    +37.4 / +22.5 /
                       +12.4 ps           +10.5 ps           +10.5 ps
Setup shift SS/TT/FF   +4,659.6 /         +4,646.3 /         +4,646.5 /
                       +4,760.9 /         +4,751.6 /         +4,751.7 /
                       +4,813.9 ps        +4,806.4 ps        +4,806.5 ps
Hold shift SS/TT/FF    +38.6 / +23.0 /    +37.4 / +22.5 /    +37.4 / +22.5 /
                       +12.4 ps           +10.5 ps           +10.5 ps
Static drop VDD / VSS  0.80% / 1.53%      0.80% / 1.53%      0.80% / 1.53%
Workload power         126.29 mW          126.56 mW          126.60 mW
Cell area              10,908 um2         11,467 um2         11,467 um2
Standard cells         63,331             67,771             67,771
Banned instances       5,926              0                  0
====================== ================== ================== ==================

Not checked here: one uninterrupted ``make release`` of a00b0ab, the
spare flops' timing while their clock gates are held off, and scan through
the spare flops that the change uses.
