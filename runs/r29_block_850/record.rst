r29: the 850 MHz block as a new layout on the updated kit, signed off
=====================================================================

The RTL that the three released blocks share changed in three places (the
residency set, 16 engine entries, and the window check of release 1.2 taken
into ``rtl/``), so the 850 MHz block was laid out again. It is no longer the
pre-ECO block with the kit update's ECO and the metal-only change: the flow
builds it like the grade, on the updated kit from synthesis on, in release
1.0's outline with release 1.0's pins, with the spare groups placed during
placement (``flow/block_850.tcl``).

.. image:: final.png
   :width: 600

The routed block: staging's eight macros along the south edge, the
descriptor queue on the west edge, the residency and frontier macros along
the north edge and fetch at the east edge, as in release 1.0.

First layout: idle power at SS
------------------------------

The own check ``idle_power`` now computes both windows at SS and FF. On the
first layout of the new RTL (commit 2f654bd with 16 entries, final DEF
``e80e170938a4``) it failed at SS:

::

    power_ratio: SS Clock                 3.440     1.370
    power_ratio: SS idle 1.78 mW is 15.7 % of sustained 11.36 mW
    power_ratio: FF idle 2.30 mW is 12.9 % of sustained 17.79 mW
    RESULT idle_power FAIL idle standard-cell power against sustained: SS 15.7 %, FF 12.9 %, limit 15 % at each

Per instance at SS in the idle window, 234 clock tree buffers still toggled
and drew 1.18 of the 1.78 mW; the other 1,504 tree buffers were behind
closed gates and leaked 0.11 mW. The toggling top of the core tree ended
on 277 clock gates, 174 flops and the 16 macros. Of those gates, 80 were
the five gates of each of the 16 walk slots (fields, header, pop, copy and
state) and 64 the block pointer gates, each gate near its registers, so the
tree reached every one of them across the die.

Each walk slot's five gates now hang behind a slot gate that opens on reset,
at the slot's start and while the slot is active, and each group's eight
pointer gates behind a group gate that opens for a pointer change in any of
its blocks (commit 7dfdf9c). The top of the tree then ends on 120 fewer
gates. On the second layout (final DEF ``30b458943b86``):

::

    power_ratio: SS idle 1.60 mW is 13.6 % of sustained 11.77 mW
    power_ratio: FF idle 1.98 mW is 10.8 % of sustained 18.43 mW
    RESULT idle_power PASS idle standard-cell power against sustained: SS 13.6 %, FF 10.8 %, limit 15 % at each

The slot gate's enable relies on the walk table's rule that every other
event of a slot comes while it is active, which the bench's assertions
check. The proof ``copy_errors`` of ``make formal`` does not hold that rule,
and its induction step is undecided since this change (``signoff/pending``).
With the slot gate's enable the OR of its five gates' enables the proof
passed in 209 s in a copy outside the tree; that enable needs a new layout
and is not in this run.

============================= ==================== ====================
Flow figure                   First layout         Second layout
============================= ==================== ====================
Cells after synthesis         55,284               56,816
Starting utilization          52.61%               52.90%
Setup at placement, core/fab  +92.6 / +205.7 ps    +85.0 / +209.2 ps
Overflow at placement         none                 none
Setup after repair, SS        +31.9 / +131.5 ps    +120.3 / +129.9 ps
Hold after repair, FF         +9.7 / +13.7 ps      +12.3 / +13.6 ps
Router violations             0                    0
Idle power, SS / FF           15.7% / 12.9%        13.6% / 10.8%
============================= ==================== ====================

Sign-off
--------

``make signoff-run SIGNOFF_CORES=7 SIGNOFF_RECORD=1`` at commit
6b286c7, beside the derivative's (run r30):

::

    PASS  coverage     3 of 3 items passed, 608 s
    PASS  slack        36 of 36 items passed, 958 s
    PASS  ir           2 of 2 items passed, 2806 s
    PASS  mutants      2 of 2 items passed, 4024 s
    PASS  clocks       16 of 16 items passed, 4687 s
    SIGNOFF PASS npe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    RESULT idle_power PASS idle standard-cell power against sustained: SS 13.6 %, FF 10.8 %, limit 15 % at each
    30 passed, 0 failed
    block-seeds: seed 8 500 nodes per 1,000 core cycles
    RESULT spare_cells PASS 74 groups, 1599 spares (2.35 %), every cell within 19.9 um of a group, inputs tied in their groups, flops on core_clk
    RESULT floorplan PASS all 7 checks
    views: the boundary and SDC checks of the 850 MHz block pass
    cases: all 12 passed in 786 s

The whole target ended with exit 0. The bench passed every one of its 15
runs in both simulators and the workload gave 500 on seeds 1 to 8. The
views' LEF abstract is byte-identical to release 1.0's. Sign-off's mutants
check caught 27 of 30 and 18 of 20: the four survivors of release 1.3's
draw and mutant 103, in the group pointer gate's enable, which no run
reaches (checks document, section Mutant survivors).

Beside the changed block of release 1.3 (run r19), which had the ECO and
the metal-only change on the pre-ECO layout:

============================= ============================ ============================
Figure                        r19, 850 MHz changed block   r29
============================= ============================ ============================
Setup func SS / TT / FF       +55.6 / +195.0 / +251.5 ps   +127.8 / +217.3 / +263.2 ps
Hold func SS / TT / FF        +37.4 / +22.5 / +10.5 ps     +29.7 / +19.1 / +11.2 ps
Setup shift SS / TT / FF      +4,646 / +4,752 / +4,806 ps  +4,561 / +4,698 / +4,777 ps
Clock slew at registers (TT)  38.2 ps                      36.5 ps
Port register skew (SS)       core 19.6, fabric 6.1 ps     core 29.6, fabric 13.0 ps
Static drop VDD / VSS         0.80% / 1.53%                0.80% / 1.53%
Cells after synthesis         53,742                       56,816
Cells placed, area            67,771, 11,467 um2           67,989, 11,554 um2
SLVT share                    2.4%                         1.4%
Idle power, SS / FF           not measured                 13.6% / 10.8%
Spares                        1,470 in 67 groups (ECO)     1,599 (2.35%) in 74 groups
Coverage, lines / branches    99.3% / 97.7%                99.3% / 97.7%
Mutants                       27 of 30, 19 of 20           27 of 30, 18 of 20
============================= ============================ ============================

The worst setup path at SS runs from the frontier's ``write_pointer[0]`` to
``u_decoder.u_frontier.req_q[41]``; at TT and FF it is ``axi_rvalid`` to a
fetch entry's clock gate enable. The worst hold is ``dsc_data[3]`` into its
channel register at FF, +11.2 ps.
