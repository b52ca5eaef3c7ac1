r11: release 1.0
================

Commit ab33d2e, ``make release`` from a clean checkout, with 4 threads for
synthesis, layout and the ECO and 8 for each sign-off. The target built
every stage from the RTL to the pre-ECO GDS and its views, ran
``signoff run signoff/npe.toml --release`` and the own checks with their
bad inputs, then the kit update, the ECO stages, the post-ECO views,
``signoff run signoff/npe_eco.toml --release``, the own checks, both ECO
checks and the bad inputs of the kit update and the ECO, and last the
mutant proofs with their bad inputs. Both sign-offs gave SIGNOFF PASS
under the release bars, with their figures within 2% of the record
(runs r08 and r10), and everything else passed. ``signoff/pending`` is
empty.

Both layouts are bit-identical to the signed-off ones: the pre-ECO
``final.def`` to r07's and r08's (SHA-256 ``d3cbafe76bce…``), and the
post-ECO ``final.def`` to r10's (``3952d1d6fb78…``), so every figure of
the r08 and r10 records holds for the release.

From the sign-offs::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe_eco: 31 passed; not applicable: antenna, levels, faults

===================== ================== ==================
Figure                Pre-ECO            Post-ECO
===================== ================== ==================
Setup func SS/TT/FF   +85.3 / +209.8 /   +22.3 / +208.1 /
                      +256.3 ps          +255.8 ps
Hold func SS/TT/FF    +37.2 / +21.1 /    +37.1 / +20.9 /
                      +8.4 ps            +9.0 ps
Setup shift SS/TT/FF  +4,748.1 /         +4,742.0 /
                      +4,816.3 /         +4,812.7 /
                      +4,856.9 ps        +4,854.0 ps
Hold shift SS/TT/FF   +25.0 / +19.8 /    +25.9 / +20.4 /
                      +8.4 ps            +9.0 ps
Static drop VDD / VSS 0.80% / 1.53%      0.80% / 1.53%
Workload power        127.7 mW           128.0 mW
Banned instances      5,913              0
Standard cells        75,672             78,632
===================== ================== ==================

From the own checks, the same on both blocks but for these lines::

    slvt_share PASS 1.9 % of 75672 standard cells are SLVT, limit 32 %               (pre-ECO)
    slvt_share PASS 2.1 % of 78632 standard cells are SLVT, limit 32 %               (post-ECO)
    idle_power PASS idle standard-cell power 1.67 mW is 11.3 % of sustained 14.86 mW (pre-ECO)
    idle_power PASS idle standard-cell power 1.69 mW is 11.2 % of sustained 15.08 mW (post-ECO)
    utilization PASS 60.1 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57 (pre-ECO)
    utilization PASS 61.0 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57 (post-ECO)
    cases: all 9 passed in 103 s
    check_changes: 1 of 75672 pre-ECO standard cells changed beyond the replacements, 0.00 % against a limit of 5 %
    kit_update cases: 20 of 20 ok
    eco-cases: pass, the replacement stopped on NAND2xp33_ASAP7_75t_R
    RESULT formal_frontier_gate PASS proved in 287 s
    RESULT formal_entry_header PASS proved in 2 s
    RESULT formal_entry_mask PASS proved in 2 s
    RESULT formal_children_error PASS proved in 116 s
    RESULT formal_frontier_reads PASS proved in 278 s
    RESULT formal_frontier_gate_bad PASS refuted in 51 s
    RESULT formal_frontier_reads_bad PASS refuted in 9 s
    release: pass

The whole target took 1 h 42 min 32 s.

.. image:: ../r10_eco_signoff/final.png

Not checked, or estimates: as in r08 and r10. The boundary check of the
views (``make views-check``) and its bad inputs (``make views-cases``) are
not part of ``make release``; they passed on the same layouts outside it.
