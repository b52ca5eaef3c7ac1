r27: sign-off of the tall derivative
====================================

The derivative's layout of r26 (final DEF ``3c4d441683afd688``, built by
``make tall-gds`` with the scripts of commit f358158, which later commits
leave unchanged) was signed off with ``make signoff-tall-run
SIGNOFF_RECORD=1``: the sign-off command with the late extraction rules at
SS, TT and FF, then the own checks at 1.176 ns on the derivative's copy, its
bench in both simulators, the workload on seeds 1 to 8, the kit and spare
checks, the floorplan check with its own settings, the views' checks and
the bad inputs.

.. image:: final.png
   :width: 500

The routed derivative: staging stack at the west with the shared-memory
pins under it, the descriptor and completion pins east of it beside intake
and the descriptor queue, the frontier and residency row on the stack, the
tracker and fetch north of it under the AXI pins, clock, reset and scan pins
in the middle third of the east edge.

Sign-off
--------

From the run's log::

    PASS  slack        36 of 36 items passed, 557 s
    PASS  clocks       16 of 16 items passed, 3171 s
    PASS  ir           2 of 2 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1823 s
    PASS  mutants      2 of 2 items passed, 1972 s
    SIGNOFF PASS npe_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record

============================= ============================== ==============================
Figure                        Derivative (r27)               850 MHz changed block (r19)
============================= ============================== ==============================
Setup func SS / TT / FF       +38.9 / +135.3 / +193.3 ps     +55.6 / +195.0 / +251.5 ps
Hold func SS / TT / FF        +29.7 / +18.2 / +10.9 ps       +37.4 / +22.5 / +10.5 ps
Setup shift SS / TT / FF      +4,849 / +4,885 / +4,906 ps    +4,646 / +4,752 / +4,806 ps
Hold shift SS / TT / FF       +29.7 / +18.2 / +10.9 ps       +37.4 / +22.5 / +10.5 ps
Clock slew at registers (TT)  36.9 ps                        38.2 ps
Port register skew (SS)       core 8.6 ps, fabric 45.0 ps    core 19.6 ps, fabric 6.1 ps
Static drop VDD / VSS         1.39% / 1.17%                  0.80% / 1.53%
Cells after synthesis, placed 55,734, 68,030                 --, 67,771
Standard-cell area            11,427.6 um2                   11,467 um2
Coverage, lines / branches    98.5% / 96.9%                  99.3% / 97.7%
Mutants, all / control        27 of 30 / 19 of 20            27 of 30 / 19 of 20
============================= ============================== ==============================

The worst setup path at every corner is a fabric input, ``axi_rvalid`` to
the enable of a fetch entry's clock gate, whose capture clock stands near
the root. The worst core path at SS is ``dsc_data[124]`` into
``u_intake.dsc_ready``, +132.4 ps (``make tall-layout-reports``), so the
dedup compare and allocate has more than that. The fabric port registers'
skew of 45.0 ps against 50 ps is the AXI read beats' registers, spread over
about 75 um of the north band. The worst drop lies at the descriptor queue's
macros on both rails, as in the 850 MHz block.

Own checks and the rest
-----------------------

::

    scan_chains PASS 8 chains of 2339 to 2340 flops shift every bit (18719 scan flops, 2 lockup latches)
    xcheck_outputs PASS no control output unknown after reset (2226 core and 2618 fabric samples, 0 unknown)
    slvt_share PASS 1.5 % of 68030 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18867 flip-flops are behind clock gates, at least 90 % needed
    idle_power PASS idle standard-cell power 1.69 mW is 12.1 % of sustained 13.98 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12
    tall-seeds: seeds 1 to 8, 500 nodes per 1,000 core cycles each
    check_banned: build/tall/layout/final.def: 600685 instances, 0 of banned cells
    RESULT spare_cells PASS 74 groups, 1599 spares (2.35 %), every cell within 19.3 um of a group
    RESULT floorplan PASS all 7 checks
    cases: all 12 passed in 333 s

The bench passed 24 of 24 runs in both simulators at 1.176 ns. Two checks
failed:

* The own utilization check held the derivative's aspect of 0.64 to the
  1.6 of the 850 MHz block, although the die equalled the slot's outline.
  A fixed outline now sets the aspect (commit 95e5bbb). Run again on this
  layout, the check passes (52.5% at the floorplan against 52%, 58.8% in
  the layout, aspect 0.64), and its bad input ``utilization-outline`` still
  fails it on the derivative's, the block's and the grade's layouts.
* The views' boundary check: the SS Liberty view gives the ``scan_in``
  ports' setup slack in the functional mode 433.65 ps against 436.67 ps in
  flat timing, 3.02 ps apart against 3 ps, and the AXI inputs' hold 2.5 ps
  apart. Port by port (the check's sessions with one group a port), the
  scan gap is 2.8 ps on ``scan_in[0]`` and 3.0 ps on ``scan_in[1]``, and
  0.1 ps at most on the other six. Those two ports drive their first cell
  72 um away, a repair buffer placed at placement, with 14.2 fF and a slew
  of 53.8 ps at the pin, while ``scan_in[2]`` drives a buffer at its pin
  with 0.8 fF. The clock tree stage's ``buffer_ports`` leaves a port whose
  net already ends on a buffer, and 87 inputs were left so, most of them
  ``axi_rdata`` bits driving 45 to 120 um of wire. The view models each
  such pin on that wire's load and slew, which the flat block shares only
  in part. The fix puts a buffer of its own beside every input pin whose
  first cell lies more than 10 um inside (``port_buffer_reach`` in the
  derivative's settings, commit a14a483), and run r28 signs off that
  layout.

Hold buffers
------------

``make tall-layout-reports`` on this layout, beside the 850 MHz changed
block's report on the layout of r17:

============= ================= =====================
Class         Derivative        850 MHz changed block
============= ================= =====================
SRAM inputs   1,897             647
Input ports   850               1,453
Flop to flop  615               122
Scan          361               450
All           3,723             2,672
============= ================= =====================

The input ports need fewer, because their registers' clock gates move to a
lead on the mean arrival as in the grade. The SRAM inputs need more: 971
endpoints against 462, mostly the staging macros' write data (1,362
buffers), whose registers sit beside the macro pins in the stack's
channels while the tree clocks the staging macros 11 to 17 ps after those
registers. The fetch unit's fabric flops take 477 of the flop-to-flop
buffers, with a fabric tree skew of 56.5 ps in the flow's own report.
These cost 304 um2, 2.7% of the standard-cell area, and are not a target.
