r10: sign-off of the block after the late kit update
====================================================

Commit badc874, ``make signoff-eco SIGNOFF_RECORD=1`` in the checkout of
run r08. Every pre-ECO stage of that checkout was current by its content
stamps (layout bit-identical to r07's and r08's), so the run began with the
kit update: ``make kit-update``, the two ECO stages on the signed-off
``final.odb``, the GDS, the post-ECO views, then the sign-off with the late
extraction rules, the own checks and the two ECO checks on the post-ECO
layout, and the bad inputs of the kit update and the ECO. It took 38 min
56 s. The sign-off gave SIGNOFF PASS with 30 checks passed, among them
``frozen`` and the rebuilt check of ``views/post_eco/``, and every own check
and every bad input passed. The whole flow from a clean checkout, ECO
included, is run by the release (r11).

The ECO
-------

The replacement stage swapped the 5,913 banned instances (r09) at their
places: 2,934 xp inverters to ``INVx1``, 19 ``HB1xp67`` to ``BUFx2``, 2,716
compound gates to their non-inverting twin with a new inverter, and 244
compound gates to a legal gate pair. That gave 8,873 cells, 3,204 of them
new. Legalizing only the new and changed cells moved 2,221 twins by at most
4.5 um. The router rerouted 16,584 nets and left no violation. The
replacement cost 70 ps of setup at SS by the flow's timing (+63.0 to
-6.8 ps), and the repair stage resized one cell (+3.3 ps), added none and
found no hold end under its margin.

==================================================== ========= =========
Figure                                               Before    After
==================================================== ========= =========
Banned instances (``eco/check_banned.py``)           5,913     0
Standard cells                                       75,672    78,632
Cells changed beyond the replacements (of 75,672)    --        1 (0.00%)
Cell area (sign-off)                                 12,029    12,401
                                                     um2       um2
Utilization (sign-off)                               60.6%     61.4%
Wire length                                          701,567   709,581
                                                     um        um
Clock slew at TT / register skew                     35.1 /    36.1 /
                                                     43.1 ps   43.5 ps
Workload power (switching part)                      127.7 mW  128.0 mW
                                                     (7.88)    (8.09)
Static drop VDD / VSS                                0.80% /   0.80% /
                                                     1.53%     1.53%
Idle against sustained power (own check)             11.3%     11.2%
SLVT share (own check)                               1.9%      2.1%
==================================================== ========= =========

"Before" is r08 with the kit's rules. The change check counts the standard
cells of the pre-ECO layout (fill, tap and decap cells left out, because
the refill redraws them wherever a cell moves) and counts each replaced
instance and the cells that replace it at its place as the replacement,
from ``replaced.csv``. The one other change is the resized cell. The
replaced instances themselves are 7.8% of the pre-ECO standard cells.

Sign-off's slack, in picoseconds: r08 with the kit's rules, r09 (the same
layout with the late rules) and this run (the post-ECO layout with the
late rules).

===== ====== ========= ========= ========= ======== ======== ========
Mode  Corner Setup r08 Setup r09 Setup r10 Hold r08 Hold r09 Hold r10
===== ====== ========= ========= ========= ======== ======== ========
func  SS     +85.3     +77.8     +22.3     +37.2    +37.1    +37.1
func  TT     +209.8    +208.1    +208.1    +21.1    +20.8    +20.9
func  FF     +256.3    +255.3    +255.8    +8.4     +8.5     +9.0
shift SS     +4,748.1  +4,741.7  +4,742.0  +25.0    +25.9    +25.9
shift TT     +4,816.3  +4,812.5  +4,812.7  +19.8    +20.3    +20.4
shift FF     +4,856.9  +4,853.8  +4,854.0  +8.4     +8.5     +9.0
===== ====== ========= ========= ========= ======== ======== ========

The worst setup path moved from the frontier's request register to the
walk-start block counters, through replaced compound gates. It keeps
22.3 ps at SS, and the flow's own timing, which reads 13 to 19 ps below the
sign-off's, reads +3.3 ps. From the sign-off::

    PASS  frozen       7 of 7 items passed, 331 s
    PASS  slack        36 of 36 items passed, 376 s
    PASS  corners      14 of 14 items passed, 378 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  ir           2 of 2 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1498 s
    PASS  clocks       16 of 16 items passed, 2031 s
    SIGNOFF PASS npe_eco: 30 passed; not applicable: antenna, levels, faults, record
    setup/func/SS | 0.022346 ns (at least 0), u_decoder.u_walkstart.pin_block_q[3]$_SDFF_PP0_/QN to u_decoder.u_blocks.g_group[7].g_block[60].count_q[5]$_SDFF_PP0_/D
    hold/func/FF  | 0.008992 ns (at least 0), axi_rdata[240] to u_fetch.u_master.g_entry[1].beat[249]$_DFF_P_/D
    frozen: ports, pins, pin_order, outline, clock_tree, placement: 0 changes each

From the own and ECO checks::

    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), ...
    xcheck_outputs PASS no control output unknown after reset (2221 core and 2613 fabric samples, 0 unknown)
    slvt_share PASS 2.1 % of 78632 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18600 flip-flops are behind clock gates, at least 90 % needed
    utilization PASS 61.0 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57
    idle_power PASS idle standard-cell power 1.69 mW is 11.2 % of sustained 15.08 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12
    check_banned: build/eco/layout/final.def: 583511 instances, 0 of banned cells
    check_changes: 1 of 75672 pre-ECO standard cells changed beyond the replacements, 0.00 % against a limit of 5 %
    kit_update cases: 20 of 20 ok
    eco-cases: pass, the replacement stopped on NAND2xp33_ASAP7_75t_R

.. image:: final.png

Not checked, or estimates: as for r08, the DRC deck ran on a sample of
windows and the SRAMs are black boxes with typical views, so their paths,
power and the static drop are estimates. The four-state check of the
control outputs runs on the RTL, which the ECO does not change; the
post-ECO netlist is held to the RTL by the sign-off's ``equiv``, ``rtl``
and gate-level ``gatesim`` checks.
