r14: release 1.1
================

Commit 956e08c, ``make release`` from a clean checkout, with 4 threads for
synthesis, layout and the ECO and 8 for each sign-off. The target built
every stage from the RTL to the pre-ECO GDS and its views, ran
``signoff run signoff/npe.toml --release`` and the own checks with their
bad inputs, then the kit update, the ECO stages, the post-ECO views,
``signoff run signoff/npe_eco.toml --release``, the own checks, both ECO
checks and the bad inputs of the kit update and the ECO, and last the
mutant proofs with their bad inputs. Both sign-offs gave SIGNOFF PASS
under the release bars, with every figure equal to the record (runs r12
and r13), and everything else passed. The whole target took 2 h 25 min
58 s. A first start of the target in a folder where sign-off found no
locked copy to compare with (its ``lock`` check not applicable) was
stopped in its first sign-off and started again where the lock is read.

The pre-ECO ``final.def`` is bit-identical to r12's (SHA-256
``464f21ebd13f…``). The post-ECO ``final.def`` (``390246ba30ec…``)
could not be compared with r13's, whose layout was not kept, but every
figure of its sign-off, below, equals r13's to the last digit of the
report.

From the sign-offs::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe_eco: 31 passed; not applicable: antenna, levels, faults

===================== ================== ==================
Figure                Pre-ECO            Post-ECO
===================== ================== ==================
Setup func SS/TT/FF   +93.0 / +196.0 /   +75.8 / +195.0 /
                      +251.5 ps          +251.3 ps
Hold func SS/TT/FF    +38.6 / +23.0 /    +37.4 / +22.5 /
                      +12.4 ps           +12.5 ps
Setup shift SS/TT/FF  +4,659.6 /         +4,646.0 /
                      +4,760.9 /         +4,751.4 /
                      +4,813.9 ps        +4,806.2 ps
Hold shift SS/TT/FF   +38.6 / +23.0 /    +37.4 / +22.5 /
                      +12.4 ps           +12.5 ps
Static drop VDD / VSS 0.80% / 1.53%      0.80% / 1.53%
Workload power        126.29 mW          126.53 mW
Cell area             10,908 um2         11,284 um2
Banned instances      5,926              0
Standard cells        63,331             66,301
Hold buffers          2,672              2,672
===================== ================== ==================

The hold buffers come from ``make layout-reports`` and ``make
hold-buffer-reports LAYOUT_DIR=build/eco/layout HOLD_STAGE_DIR=build/layout
ACTIVITY_DIR=build/eco/ownchecks/power``, run on the release's own layouts
after the target. Both blocks hold the same 2,672 buffers, by class as in
r12 (450 on scan paths, none on shift-mode crossings, 1,453 on input
ports, 647 on SRAM inputs, 122 flop to flop), 223.2 um2, and 523.2 uW of
the sustained 13.41 mW before the ECO, 526.3 uW of 13.62 mW after it.
Without ``ACTIVITY_DIR`` the post-ECO report read the pre-ECO block's
activity and stopped on 7,715 pins without it. The scan links are those
of r12 (918 between clock gates, 2,946 between leaf nets, 57,580 um)::

    reports: 2672 hold buffers and 18600 flops in build/layout/final.odb
    reports: all              2672     223.2     523.2    3.90      0.52    0.03
    reports: 2672 hold buffers and 18600 flops in build/eco/layout/final.odb
    reports: all              2672     223.2     526.3    3.86      0.52    0.03
    reports: 18592 scan links, 918 between different clock gates, 2946 between different leaf nets, 57580 um

From the own checks, the same on both blocks but for these lines::

    slvt_share PASS 2.2 % of 63331 standard cells are SLVT, limit 32 %               (pre-ECO)
    slvt_share PASS 2.5 % of 66301 standard cells are SLVT, limit 32 %               (post-ECO)
    idle_power PASS idle standard-cell power 1.72 mW is 12.8 % of sustained 13.41 mW (pre-ECO)
    idle_power PASS idle standard-cell power 1.73 mW is 12.7 % of sustained 13.62 mW (post-ECO)
    utilization PASS 57.6 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57 (pre-ECO)
    utilization PASS 58.5 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57 (post-ECO)
    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), in phase and with either clock 2 ns ahead
    cases: all 9 passed in 121 s
    check_banned: build/eco/layout/final.def: 608336 instances, 0 of banned cells
    check_changes: 0 of 63331 pre-ECO standard cells changed beyond the replacements, 0.00 % against a limit of 5 %
    kit_update cases: 20 of 20 ok
    eco-cases: pass, the replacement stopped on NAND2xp33_ASAP7_75t_R
    RESULT formal_frontier_gate PASS proved in 362 s
    RESULT formal_entry_header PASS proved in 2 s
    RESULT formal_entry_mask PASS proved in 2 s
    RESULT formal_children_error PASS proved in 113 s
    RESULT formal_frontier_reads PASS proved in 357 s
    RESULT formal_copy_errors PASS proved in 90 s
    RESULT formal_copy_errors_bad PASS refuted in 0 s
    RESULT formal_copy_errors_reach PASS refuted in 0 s
    release: pass

.. image:: ../r13_eco_signoff/final.png

Not checked, or estimates: as in r12 and r13. The boundary check of the
views (``make views-check``) and its bad inputs (``make views-cases``) are
not part of ``make release``; they passed on the r12 and r13 layouts
outside it. Mutant 25 stays open (``signoff/pending``): ``make formal``
proves its statement with 4 tracker entries and 2 walks only.
