r28: the tall derivative with its input pins buffered, signed off
=================================================================

Run r27 left one own check open: the derivative's Liberty view missed flat
timing by 3.02 ps on two scan inputs, because 87 input ports drove a first
cell 20 to 120 um inside the block (record r27). The clock tree stage now
puts a buffer beside every such pin of a block whose settings give a reach,
10 um for the derivative (commit a14a483). The layout was built again from
the clock tree on (``make tall-gds``, final DEF ``206cc67f64bbde72``), its
views built and committed, and ``make signoff-tall-run SIGNOFF_RECORD=1``
run on it.

.. image:: final.png
   :width: 500

The routed derivative, with the same floorplan, pins and spare groups as in
r27.

Boundary check
--------------

The stage buffered 87 inputs, most of them ``axi_rdata`` bits, and
``scan_in[0]``, ``scan_in[1]``, ``core_rst_n`` and some ``dsc_data`` bits.
From ``make views-check-tall`` at SS:

======================= ============== ============== ==============
Figure                  View           Flat           Difference
======================= ============== ============== ==============
scan in to reg, setup   437.2 ps       437.1 ps       0.1 ps
scan in to reg, hold    82.2 ps        82.3 ps        -0.2 ps
axi in to reg, setup    45.3 ps        45.2 ps        0.1 ps
axi in to reg, hold     39.6 ps        39.8 ps        -0.2 ps
======================= ============== ============== ==============

Every figure of the three corners now agrees within 0.6 ps, against 3.02 ps
before. The pending row of r27 is closed.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 627 s
    PASS  clocks       16 of 16 items passed, 2504 s
    PASS  lvs          7 of 7 items passed, 403 s
    SIGNOFF PASS npe_tall: 29 passed; not applicable: frozen, antenna, levels, faults, record
    own-checks: all passed
    tall-seeds: seeds 1 to 8, 500 nodes per 1,000 core cycles each
    RESULT spare_cells PASS 74 groups, 1599 spares (2.33 %), every cell within 19.3 um of a group
    RESULT floorplan PASS all 7 checks
    views: the boundary and SDC checks of the derivative in the tall outline pass
    cases: all 12 passed in 333 s

The whole target ended with exit 0. Beside r27:

============================= ============================ ============================
Figure                        r27                          r28
============================= ============================ ============================
Setup func SS / TT / FF       +38.9 / +135.3 / +193.3 ps   +44.4 / +140.3 / +197.8 ps
Hold func SS / TT / FF        +29.7 / +18.2 / +10.9 ps     +31.5 / +19.8 / +12.7 ps
Setup shift SS / TT / FF      +4,849 / +4,885 / +4,906 ps  +4,819 / +4,874 / +4,902 ps
Worst core setup at SS        +132.4 ps                    +89.2 ps
Clock slew at registers (TT)  36.9 ps                      39.0 ps
Port register skew (SS)       core 8.6, fabric 45.0 ps     core 33.7, fabric 47.5 ps
Static drop VDD / VSS         1.39% / 1.17%                1.39% / 1.17%
Cells placed, area            68,030, 11,427.6 um2         68,601, 11,497.6 um2
SLVT share                    1.5%                         1.8%
Idle and sustained power      1.69 and 13.98 mW (12.1%)    1.68 and 14.18 mW (11.9%)
Spares                        1,599 (2.35%)                1,599 (2.33%)
Hold buffers (input ports)    3,723 (850)                  4,419 (936)
Boundary check                3.02 ps, failed              0.6 ps at most
============================= ============================ ============================

The worst setup path at every corner is still ``axi_rvalid`` to a fetch
entry's clock gate enable. The worst core path at SS is now a tracker
entry's ``waiter_valid`` to ``u_dedup.dec_base[2]``, +89.2 ps with 17 cells
(``make tall-layout-reports``). The clock trees came out differently after
the new buffers moved cells: the core tree's skew at SS is 52.8 ps in the
flow's report against 34.6 ps, and the hold buffers rose to 4,419 (SRAM
inputs 2,408, input ports 936, flop to flop 690, scan 385), 366.6 um2 or
3.2% of the standard-cell area. The fabric port registers' skew of 47.5 ps
stays under its 50 ps. Neither the hold buffers nor the trees' skew is a
target; both are listed as open in the README.
