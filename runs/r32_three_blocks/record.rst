r32: the three blocks laid out again with the walk slot gate on its gates' enables
==================================================================================

Each walk slot's five clock gates hang behind a slot gate. On the RTL of
runs r29 to r31 its enable was reset, the slot's start or the slot's active
bit, a superset of the five gates' enables only under the walk table's rule
that every other event of a slot comes while it is active. The copy error
proof of ``make formal`` does not hold that rule, and its induction step was
undecided. The slot gate's enable is now the OR of the five gates' enables
(commit c0efce2), and every proof and bad input of ``make -k formal
formal-cases`` passes on that RTL (``copy_errors`` proved in 208 s). That
needs a new layout of every block. The three were laid out again from
synthesis side by side (``make signoff-inputs``, ``signoff-tall-inputs``
and ``signoff-950-inputs``, four threads each, 16 minutes), their views
committed (commit 8ef2ffd), and each block's whole sign-off target run with
``SIGNOFF_RECORD=1`` at commit b69d524 (the 850 MHz block and the derivative) and f031efc (the grade), which differ only in a test case's chain walk: the 850 MHz block and the
derivative side by side with seven cores each, then the grade alone with
fourteen. The bench of every run holds the ``fab_reset`` run's new race
part (commit 8a5bcd3).

.. image:: final_850.png
   :width: 600

The routed 850 MHz block. The derivative and the grade follow.

.. image:: final_tall.png
   :width: 300

.. image:: final_950.png
   :width: 600

Sign-off
--------

::

    SIGNOFF PASS npe: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS npe_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS npe_950: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every own check passed on each block. The grade's result lines::

    RESULT scan_chains PASS 8 chains of 2426 to 2427 flops shift every bit (19415 scan flops, 3 lockup latches), in phase and with either clock 2 ns ahead
    RESULT idle_power PASS idle standard-cell power against sustained: SS 12.4 %, FF 9.4 %, limit 15 % at each
    RESULT return_latency PASS 10.9 to 11.8 core cycles over 420 nodes without contention, limit 12
    RESULT axi_read_occupancy PASS 95.06 % of 3156 fabric cycles carry an R beat, limit 95 %
    RESULT spare_cells PASS 74 groups, 1599 spares (2.38 %), every cell within 19.2 um of a group, inputs tied in their groups, flops on core_clk
    RESULT floorplan PASS all 7 checks
    views: the boundary and SDC checks of the 950 MHz core grade pass
    cases: all 12 passed in 564 s
    grade-seeds: seed 8 500 nodes per 1,000 core cycles

In the 850 MHz block's target the bad input ``scan-lockup`` failed with ``FAIL, no bad netlist``: ``tests/cases/cut_chain.py`` follows a chain through buffers and inverters, and routing repair had put a ``CKINVDCx16_ASAP7_75t_R`` after chain 1's lockup latch, so the walk stopped after 476 of the chain's 2,385 flops and latches. The walk now passes clock inverters too (commit f031efc). ``make -f tests/checks.mk case-scan-lockup`` then passed on the same layout (``scan_chains FAIL fab_clk -2 ns after core_clk: chain 1: data kept after 2383 cycles``), and the derivative's and the grade's targets, which ran after the mend, passed all twelve cases.

Sign-off's mutants check caught 27 of 30 and 19 of 20 in the 850 MHz block and the
derivative (survivors 25, 29, 30, 99, as before) and 28 of 30 and 19 of 20 in the
grade's own draw (survivors 25, 29, 100). Mutant 94 of the grade's
draw, entry 40's ``lost`` flag cut from ``copy_owner && copy_select``,
which survived run r31, is now caught by the ``fab_reset`` run (``test=fab_reset`` in the check's table).

A first ``make release SIGNOFF_RECORD=1`` on these layouts stopped at once
in each sign-off with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, after the own checks of the
pair had started. It was stopped, and the runs above record the figures.
A run of the grade's sign-off at commit 8ef2ffd, with the bench before the
race part and beside the mutant proofs, was stopped after 39 minutes, when
every check up to the drop had passed and its timing audits were running,
to free the machine.

Before and after
----------------

============================= ============================ ============================
850 MHz block                 r29                          r32
============================= ============================ ============================
Setup func SS / TT / FF       +127.8 / +217.3 / +263.2 ps  +116.6 / +214.8 / +260.7 ps
Hold func SS / TT / FF        +29.7 / +19.1 / +11.2 ps     +32.8 / +20.4 / +11.3 ps
Clock slew (TT)               36.5 ps                      37.0 ps
Port-register skew, SS        core 29.6, fabric 13.0 ps    core 30.4 ps, fabric 17.9 ps
Cells after synthesis         56,816                       55,918
Cells placed, area            67,989, 11,554 um2           67,667, 11,521 um2
Idle power SS / FF            13.6% / 10.8%                13.1% / 10.0%
Hold buffers (input ports)    2,772 (1,110)                2,387 (944)
============================= ============================ ============================

============================= ============================ ============================
Derivative                    r30                          r32
============================= ============================ ============================
Setup func SS / TT / FF       +53.8 / +146.7 / +201.5 ps   +61.1 / +176.9 / +229.5 ps
Hold func SS / TT / FF        +28.6 / +16.3 / +2.2 ps      +39.3 / +23.6 / +12.7 ps
Clock slew (TT)               38.4 ps                      36.9 ps
Port-register skew, SS        core 49.7, fabric 48.1 ps    core 33.1 ps, fabric 13.1 ps
Cells placed, area            70,730, 11,711 um2           69,193, 11,699 um2
Idle power SS / FF            13.0% / 9.6%                 14.1% / 10.7%
Hold buffers (input ports)    4,132 (650)                  3,665 (982)
============================= ============================ ============================

============================= ============================ ============================
Grade                         r31                          r32
============================= ============================ ============================
Setup func SS / TT / FF       +25.1 / +150.7 / +224.4 ps   +75.4 / +189.6 / +254.0 ps
Hold func SS / TT / FF        +24.8 / +16.0 / +8.7 ps      +24.9 / +16.0 / +8.9 ps
Clock slew (TT)               not measured                 36.0 ps
Port-register skew, SS        not measured                 core 33.5 ps, fabric 14.7 ps
Cells after synthesis         56,128                       54,265
Cells placed, area            68,605, 11,808 um2           67,296, 11,653 um2
Idle power SS / FF            12.9% / 10.3%                12.4% / 9.4%
AXI read data bus busy        95.06%                       95.06%
Hold buffers (input ports)    3,350 (1,439)                3,224 (1,058)
============================= ============================ ============================

The worst setup path at SS is ``cpl_ready`` to ``u_intake.u_completion.buffer_count[0]$_SDFF_PP0_/D`` (+116.6 ps) in the 850 MHz
block, ``axi_arready`` to ``u_fetch.u_master.outstanding[54]$_SDFF_PP0_/D`` (+61.1 ps) in the derivative and
``dsc_valid`` to ``u_intake.channel_write$_SDFFE_PP0P_/D`` (+75.4 ps) in the grade. The worst hold at FF is
``u_staging.beat1[135]$_DFF_P_/QN`` to ``u_staging.u_stage_b3.u_macro/wd_in[7]`` (+11.3 ps), ``u_decoder.u_walks.g_slot[3].tag_q[12]$_DFF_P_/QN`` to ``u_decoder.u_walks.g_slot[3].tag_q[9]$_DFF_P_/SI`` (+12.7 ps) and
``u_core_reset.stage[2]$_DFF_P_/QN`` to ``u_core_reset.stage[1]$_DFF_P_/SI`` (+8.9 ps). Synthesis gave 898 fewer cells in the 850 MHz block and
1,863 fewer in the grade than on the RTL of runs r29 and r31,
which differs only in the slot gate's enable.

The derivative's pins lie where the pin placement put them on this layout,
inside the spans of its settings: ``axi_`` now x 27.79 to 138.64 um and
``smem_`` x 41.74 to 121.16 um, so its LEF abstract and pin map changed.
The 850 MHz block's and the grade's LEF abstracts stay byte-identical to
release 1.0's.

Not run here: ``make release`` of the three blocks.
