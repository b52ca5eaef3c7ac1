r30: the derivative in the tall outline with the shared RTL, signed off
=======================================================================

The derivative takes the 850 MHz block's RTL with no patch: the residency
set, 16 engine entries and the nested decoder gates of record r29. Its
floorplan, settings and constraints are those of run r28. The layout was
built by ``make tall-gds`` (final DEF ``2ab0aa84676a``), its views built and
committed, and ``make signoff-tall-run SIGNOFF_CORES=7 SIGNOFF_RECORD=1``
run on it at commit 6b286c7, beside the 850 MHz block's (run r29).

.. image:: final.png
   :width: 450

The routed derivative: the floorplan of r28, with the staging stack at the
west, the frontier and residency row on it, the tracker and fetch north of
it under the AXI pins.

The pin placer put the AXI and crossbar pins at other places inside their
spans (AXI x 37.0 to 118.1 um against 38.9 to 119.0 um in r28), so the
derivative's LEF abstract and pin map changed with the layout.

Sign-off
--------

::

    PASS  coverage     3 of 3 items passed, 647 s
    PASS  slack        36 of 36 items passed, 982 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 3835 s
    PASS  clocks       16 of 16 items passed, 4801 s
    SIGNOFF PASS npe_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    RESULT idle_power PASS idle standard-cell power against sustained: SS 13.0 %, FF 9.6 %, limit 15 % at each
    30 passed, 0 failed
    tall-seeds: seed 8 500 nodes per 1,000 core cycles
    RESULT spare_cells PASS 74 groups, 1599 spares (2.26 %), every cell within 19.3 um of a group, inputs tied in their groups, flops on core_clk
    RESULT floorplan PASS all 7 checks
    views: the boundary and SDC checks of the derivative in the tall outline pass
    cases: all 12 passed in 781 s

The whole target ended with exit 0, with the bench's 15 runs in both
simulators, seeds 1 to 8 at 500, and the same five mutant survivors as the
850 MHz block (run r29).

Beside r28:

============================= ============================ ============================
Figure                        r28                          r30
============================= ============================ ============================
Setup func SS / TT / FF       +44.4 / +140.3 / +197.8 ps   +53.8 / +146.7 / +201.5 ps
Hold func SS / TT / FF        +31.5 / +19.8 / +12.7 ps     +28.6 / +16.3 / +2.2 ps
Setup shift SS / TT / FF      +4,819 / +4,874 / +4,902 ps  +4,706 / +4,804 / +4,854 ps
Clock slew at registers (TT)  39.0 ps                      38.4 ps
Port register skew (SS)       core 33.7, fabric 47.5 ps    core 49.7, fabric 48.1 ps
Static drop VDD / VSS         1.39% / 1.17%                1.39% / 1.17%
Cells after synthesis         55,734                       56,816
Cells placed, area            68,601, 11,498 um2           70,730, 11,711 um2
SLVT share                    1.8%                         2.4%
Idle power                    11.9% (TT)                   13.0% (SS), 9.6% (FF)
Spares                        1,599 (2.33%)                1,599 (2.26%)
Views against flat timing     0.6 ps at most               0.7 ps at most
============================= ============================ ============================

The worst setup path at SS is still ``axi_rvalid`` to a fetch entry's clock
gate enable, +53.8 ps. The worst hold at FF is ``dsc_data[127]`` into its
channel register, +2.2 ps, and the port registers of both clocks lie close
to their limits (49.7 ps of 58.8 ps, 48.1 ps of 50 ps), as in r28; both are
open in the README.
