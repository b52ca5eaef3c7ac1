r17: whole sign-offs of release 1.2's post-ECO and changed blocks
=================================================================

``signoff run signoff/npe_eco.toml --record`` and ``signoff run
signoff/npe_metal.toml --record``, with 6 cores each and side by side, at
commit 1fc1cb0 on the build whose layouts the fixes of r15 and r16 gave
(commit a2fb470; later commits changed no layout script), followed by the
own checks, the ECO checks, the bad inputs and the patched bench that
``make signoff-eco`` and ``make signoff-metal`` run after the sign-off.
Both gave SIGNOFF PASS with the late rules. They wrote the figures that
the release compares with (commit 91765e0). They took 44 and 49 minutes.

.. image:: post_eco.png
   :width: 600

The picture is the post-ECO layout with its spare groups, which are too
small to see at this scale.

From the sign-offs::

    PASS  frozen       7 of 7 items passed, 332 s                   (post-ECO)
    PASS  clocks       16 of 16 items passed, 2639 s                (post-ECO)
    SIGNOFF PASS npe_eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       10 of 10 items passed, 370 s                 (changed)
    PASS  goals        7 of 7 items passed, 0 s                     (changed)
    SIGNOFF PASS npe_metal: 30 passed; not applicable: antenna, levels, faults, record

The changed block's worst setup path at SS runs through the change, from
``u_intake.channel_read`` to the enable of ``u_intake.u_cfg_gate``. Its
goals counted 0 cells added, removed, moved and resized and 126 nets
rerouted, against at most 126. Its ``frozen`` check found no change on the
base layers, the pins, the pin order, the outline, the clock tree and the
layers V7, M8, V8 and M9.

====================== ================== ==================
Figure                 Post-ECO           Changed
====================== ================== ==================
Setup func SS/TT/FF    +75.8 / +195.0 /   +55.6 / +195.0 /
                       +251.5 ps          +251.5 ps
Hold func SS/TT/FF     +37.4 / +22.5 /    +37.4 / +22.5 /
                       +10.5 ps           +10.5 ps
Setup shift SS/TT/FF   +4,646.3 /         +4,646.5 /
                       +4,751.6 /         +4,751.7 /
                       +4,806.4 ps        +4,806.5 ps
Hold shift SS/TT/FF    +37.4 / +22.5 /    +37.4 / +22.5 /
                       +10.5 ps           +10.5 ps
Clock slew (TT)        38.2 ps            38.2 ps
Static drop VDD / VSS  0.80% / 1.53%      0.80% / 1.53%
Workload power         126.56 mW          126.60 mW
Cell area              11,467 um2         11,467 um2
Standard cells         67,771             67,771
====================== ================== ==================

The post-ECO block's worst hold at FF is +10.5 ps, against +12.5 ps in r13
and r15, on the scan input of the second stage of the return FIFO's
write-pointer synchronizer. The cause of the 2 ps was not looked into. Its
worst setup is r13's within 0.1 ps.

From the own checks and the ECO checks::

    RESULT spare_cells PASS 67 groups, 1470 spares (2.17 %), every cell within 19.0 um of a group, inputs tied in their groups, flops on core_clk
    check_changes: 1470 of 63331 pre-ECO standard cells changed beyond the replacements, spares included, 2.32 % against a limit of 5 %
    RESULT idle_power PASS idle standard-cell power 1.76 mW is 12.9 % of sustained 13.66 mW, limit 15 %   (post-ECO)
    RESULT idle_power PASS idle standard-cell power 1.78 mW is 13.0 % of sustained 13.68 mW, limit 15 %   (changed)
    RESULT clock_gating PASS 99.0 % of 18734 flip-flops are behind clock gates, at least 90 % needed      (changed)
    spares-cases: all 3 bad layouts failed the check as expected
    metal-bench-cases: 0 passed, 2 failed

``make hold-buffer-reports`` on both layouts, with the activity of their
own idle-power runs, counted the 2,672 hold buffers of r13 in each
(223.2 um2, 526.3 and 526.2 uW of the sustained power).

What was found
--------------

The changed block's own checks of unknown outputs after reset and of the
return latency simulate RTL, and they read the base RTL, not the patched
copy. Both passed on the patched copy when run by hand (2,226 core and
2,618 fabric samples, none unknown; 10.6 to 11.4 cycles), and
``make signoff-metal`` now passes them that copy (commit 5dbf9a3).

Not checked here: the spare flops are not timed while their clock gates
are held off, and the three spare flops that the change uses are not in
the scan chains.
