r13: the late kit update on release 1.1's block
===============================================

``make eco`` and then, at commit d962054, ``make signoff-eco
SIGNOFF_RECORD=1`` in the working checkout of run r12, on its signed-off
layout, with 4 threads for the layout and 8 for the sign-off. The ECO
stages ran with the same inputs by content as at d962054, and their
scripts are those of release 1.0. They derived the kit update, replaced
the banned cells and repaired on the late extraction rules in 3 min. ``make signoff-eco``
took 54 min. The sign-off gave SIGNOFF PASS with 30 checks passed, among
them ``frozen`` against r12's layout and the rebuilt check of
``views/post_eco/``. Every own check, both ECO checks, the 20 bad inputs
of the kit update and the ECO's bad input passed.

.. image:: final.png
   :width: 600

The ECO
-------

r12's layout holds 5,926 banned instances of 44 cells, 13 more than
release 1.0's 5,913 on a layout whose repairs went differently: 2,937 xp inverters, 19 ``HB1xp67`` and 2,970 compound gates.
The replacement stage swapped them all at their places, which took 8,896
cells (3,215 of them new, 245 removed and 5,681 resized), moved 2,096 twins
to legal places and rerouted 16,558 nets with no violation left. By the
flow's timing with the late rules the replacements took setup at SS from
+86.1 to +60.7 ps and left hold at FF at +12.9 ps. The repair stage found
no setup or hold end under its margins and changed nothing.

==================================================== ========== ==========
Figure                                               Before     After
                                                     (r12)      (r13)
==================================================== ========== ==========
Banned instances (``eco/check_banned.py``)           5,926      0
Standard cells                                       63,331     66,301
Cells changed beyond the replacements (of 63,331)    --         0 (0.00%)
Hold buffers (``make hold-buffer-reports``)          2,672      2,672
Cell area (sign-off)                                 10,908 um2 11,284 um2
Utilization (sign-off)                               58.1%      58.9%
Wire length                                          656,410 um 663,641 um
Clock slew at TT                                     37.5 ps    38.2 ps
Workload power (TT)                                  126.3 mW   126.5 mW
Standard-cell power, sustained / idle (own check)    13.41 /    13.62 /
                                                     1.72 mW    1.73 mW
Idle against sustained power                         12.8%      12.7%
Static drop VDD / VSS                                0.80% /    0.80% /
                                                     1.53%      1.53%
SLVT share (own check)                               2.2%       2.5%
==================================================== ========== ==========

"Before" is r12 with the kit's rules. The hold buffers of the post-ECO
block are counted as in r12, by ``make hold-buffer-reports
LAYOUT_DIR=build/eco/layout HOLD_STAGE_DIR=build/layout``, on the ECO's
extraction with the late rules. They are the same 2,672 instances (450 on
scan paths, 1,453 on input ports, 647 on SRAM inputs, 122 flop to flop),
223.2 um2 and 526.3 uW of the sustained 13.62 mW. Counted the same way with
release 1.0's constraints on release 1.0's post-ECO layout (r10, rebuilt
bit-identical by r11), the ECO of release 1.0 kept all 13,989 of its hold
buffers too (1,133.8 um2, 9.1% of 12,400.5 um2 of standard cells, and
1,337.6 uW or 8.9% of the sustained power).

Sign-off's slack in picoseconds, r12 with the kit's rules and r13 with the
late rules:

===== ====== ========= ========= ======== ========
Mode  Corner Setup r12 Setup r13 Hold r12 Hold r13
===== ====== ========= ========= ======== ========
func  SS     +93.0     +75.8     +38.6    +37.4
func  TT     +196.0    +195.0    +23.0    +22.5
func  FF     +251.5    +251.3    +12.4    +12.5
shift SS     +4,659.6  +4,646.0  +38.6    +37.4
shift TT     +4,760.9  +4,751.4  +23.0    +22.5
shift FF     +4,813.9  +4,806.2  +12.4    +12.5
===== ====== ========= ========= ======== ========

The worst setup path at SS runs from the frontier's request register into
the tracker's free-entry register and keeps 75.8 ps, against 22.3 ps after
release 1.0's ECO (r10), where the worst path ran through replaced compound
gates into the walk-start block counters. From the sign-off::

    PASS  slack        36 of 36 items passed, 353 s
    PASS  frozen       7 of 7 items passed, 396 s
    PASS  ir           2 of 2 items passed, 1509 s
    PASS  drc          3 of 3 items passed, 1875 s
    SIGNOFF PASS npe_eco: 30 passed; not applicable: antenna, levels, faults, record
    setup/func/SS | 0.075796 ns (at least 0), u_decoder.u_frontier.req_q[31]$_DFF_P_/QN to u_dedup.free_entry[20]$_SDFF_PP0_/D
    hold/func/FF  | 0.012473 ns (at least 0), u_fetch.u_return_fifo.g_entry[1].word[226]$_DFF_P_/QN to u_fetch.u_return_fifo.g_entry[1].word[224]$_DFF_P_/SI
    frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes each

From the own and ECO checks::

    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), in phase and with either clock 2 ns ahead
    xcheck_outputs PASS no control output unknown after reset (2221 core and 2613 fabric samples, 0 unknown)
    slvt_share PASS 2.5 % of 66301 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18600 flip-flops are behind clock gates, at least 90 % needed
    utilization PASS 58.5 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57
    idle_power PASS idle standard-cell power 1.73 mW is 12.7 % of sustained 13.62 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12
    check_banned: build/eco/layout/final.def: 608336 instances, 0 of banned cells
    check_changes: 5926 banned instances replaced by 8896 cells at their places
    check_changes: 0 of 63331 pre-ECO standard cells changed beyond the replacements, 0.00 % against a limit of 5 %
    eco-cases: pass, the replacement stopped on NAND2xp33_ASAP7_75t_R

Not checked, or estimates: as for r12, the DRC deck ran on a sample of
windows (67,009 markers in rules that stock blocks break too were not
judged), and the SRAMs are black boxes with typical views, so their paths,
power and the static drop are estimates. The pre-ECO layout was not signed
off with the late rules on its own, as r09 did for release 1.0; the
flow's timing of it with those rules is given above.
