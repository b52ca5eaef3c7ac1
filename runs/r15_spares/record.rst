r15: spare groups in the late kit update's ECO
==============================================

``make eco`` with the new spare stage, then ``make signoff-eco`` at commit
de55a31 on a fresh build of release 1.1's pre-ECO layout (bit-identical to
r12's, SHA-256 ``464f21ebd13f…``), with 4 threads for the layout and 8 for
the sign-off. The stage places 67 groups on a 20.05 um grid in free sites,
with every other cell locked, ties their inputs low and hangs their flops
on the core_clk leaf nets that no clock gate controls. The sign-off gave
SIGNOFF FAIL on one check, ``clocks``, and the own ``idle_power`` check
passed with little margin. Both led to changes of the stage, at commits
88a5462 and e23a6ec, whose layout the release run signs off.

.. image:: final.png
   :width: 600

The picture is the post-ECO layout of commit 5237c27. The groups are too
small to see at this scale.

What failed
-----------

The sign-off of the first stage passed 30 checks, ``frozen`` with the
spares under ``except`` among them, and failed ``clocks``::

    FAIL  clocks       14 of 16 items passed, 2015 s
            fail slew/func/TT: 86.773 ps (at most 60), spare_g00_flop_1/CLK; 28 of 18737 pins over
    SIGNOFF FAIL npe_eco (not signed off): 30 passed; failed: clocks; not applicable: antenna, levels, faults
    RESULT idle_power PASS idle standard-cell power 2.07 mW is 14.8 % of sustained 13.97 mW, limit 15 %

Each leaf net had one ``BUFx8`` beside its driver for its spare flops, and
that buffer drove up to 16 flops over wires of up to 90 um, because the 25
leaf nets outside the clock gates lie in the middle of the core. The far
flops saw 87 ps of slew. The same flops and wires toggled every cycle in
the idle run, and took idle power from 12.7% (r13) to 14.8% of sustained.

Fixes
-----

* Each group got a ``BUFx4`` that drives its two flops over a short wire,
  fed from the leaf's cell (commit 88a5462). The worst slew at a
  spare flop fell to 18.4 ps at SS in the flow's timing.
* The leaf's cell became a clock gate, ``ICGx4``, with its enable and test
  enable tied low by a ``TIELOx1`` beside it and a ``TIEHIx1`` beside it for
  a later change (commit e23a6ec). The spare flops get no clock until a
  change ties the gate on. Idle power came back to 12.9%.
* The own spare check follows a flop's clock through the gate and requires
  its enable tied low. The scan check leaves out the spare flops, which
  stay out of the chains.

================================================ ============= =============
Figure                                           First stage   Final stage
================================================ ============= =============
Spares                                           1,362         1,470
Share of the post-ECO cells (own spare check)    2.01%         2.17%
Changed beyond the replacements (own
``check_changes``, of 63,331)                    2.15%         2.32%
Worst clock slew at a spare flop                 86.8 ps (TT,  18.4 ps (SS,
                                                 sign-off)     flow, gate
                                                               on)
Idle against sustained power (own check)         14.8%         12.9%
Setup func SS, flow's timing                     +60.7 ps      +60.7 ps
Hold func FF, flow's timing                      +12.8 ps      +10.8 ps
Nets routed again                                111           197
================================================ ============= =============

From the final stage and the own checks::

    eco: spares: 67 groups of 21 cells: 1407 spares, 2.08 % of 67708 instances after the ECO, limit 2.5 %
    eco: spares: 134 spare flops fed from 21 of 25 leaf nets of core_clk outside the clock gates, at most 16 from one, farthest 89.9 um from the leaf's nearest pin
    RESULT spare_cells PASS 67 groups, 1470 spares (2.17 %), every cell within 19.0 um of a group, inputs tied in their groups, flops on core_clk
    check_changes: 1470 of 63331 pre-ECO standard cells changed beyond the replacements, spares included, 2.32 % against a limit of 5 %
    RESULT idle_power PASS idle standard-cell power 1.76 mW is 12.9 % of sustained 13.66 mW, limit 15 %
    spares-cases: all 3 bad layouts failed the check as expected

Hold at FF lost 2 ps in the flow's timing with the clock gates on the leaf
nets. The final stage was not signed off on its own: the release run signs
it off. The figures in this record come from the flow's extraction, the
own checks and the first sign-off named above.
