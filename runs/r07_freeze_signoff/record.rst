r07: sign-off of the frozen RTL
===============================

Commit dd3bf37, ``make signoff SIGNOFF_RECORD=1`` from a clean checkout,
with 4 threads for synthesis and layout and 8 for the sign-off, then the
project's own checks on the same layout. Synthesis gave 53,742 standard
cells, 16 macros and 18,600 flops. The sign-off took 40 minutes and gave
SIGNOFF PASS, and every own check passed. The RTL of this commit is the
frozen RTL. A second build of the same commit in another folder gave a
bit-identical ``final.def``.

Changes since r05:

* The layout constraints leave ``test_mode`` free from the clock tree on,
  so its net gets slew repair (486 ps at the slow corner in r05, against
  320 ps).
* A timing repair stage runs on the routed layout from its own
  extraction. After detailed routing the extraction read ``core_clk`` hold
  at +9.5 ps at the fast corner; the stage pads hold to 6 ps with 2,035
  buffers, routes only the nets of the cells that it adds, resizes or
  moves (4,798 nets), and leaves no router violation.
* The 256 slot gates of each staging ring hang below a gate on the ring's
  write, and the 144 gates of the tracker entries below a gate that opens
  on reset, on a frontier request or while an entry is valid. Each outer
  enable contains every inner one, so only idle clock edges change.

=========================== ================ ================
Figure                      r05 (15c3a4c)    r07 (dd3bf37)
=========================== ================ ================
WNS setup (SS)              +53.0 ps         +85.3 ps
WNS hold (FF)               +9.0 ps          +8.4 ps
Clock slew (TT)             35.9 ps          35.1 ps
Register skew               29.8 ps          43.1 ps
Static drop VDD / VSS       0.80% / 1.53%    0.80% / 1.53%
Workload power              127.9 mW         127.7 mW
Idle / sustained cells      19.9%            11.3%
Failed checks               electrical       none
=========================== ================ ================

Worst slack by mode and corner, from the sign-off's ``slack`` check:

===== ====== =========== =========
Mode  Corner Setup       Hold
===== ====== =========== =========
func  SS     +85.3 ps    +37.2 ps
func  TT     +209.8 ps   +21.1 ps
func  FF     +256.3 ps   +8.4 ps
shift SS     +4,748.1 ps +25.0 ps
shift TT     +4,816.3 ps +19.8 ps
shift FF     +4,856.9 ps +8.4 ps
===== ====== =========== =========

The worst setup path runs from the frontier's ``head_first`` register to
its request register, and the worst hold path from ``axi_rdata[240]`` to
its beat register at the fast corner. From the sign-off::

    PASS  slack        36 of 36 items passed, 699 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  drc          3 of 3 items passed, 1411 s
    PASS  clocks       16 of 16 items passed, 2402 s
    SIGNOFF PASS npe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

From the own checks::

    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), ...
    xcheck_outputs PASS no control output unknown after reset (2221 core and 2613 fabric samples, 0 unknown)
    slvt_share PASS 1.9 % of 75672 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18600 flip-flops are behind clock gates, at least 90 % needed
    utilization PASS 60.1 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57
    idle_power PASS idle standard-cell power 1.67 mW is 11.3 % of sustained 14.86 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12

Outline at 52% starting utilization, from the floorplan stage and the
sign-off's figures: core 266.49 x 168.48 um (44,898 um2, aspect 1.58), die
270.81 x 172.80 um (46,796 um2). The macros take 14,970 um2 and the
standard cells 8,377 um2 at synthesis; after the tree and repairs the cells
take 12,029 um2 and the layout is 60.6% utilized by the sign-off's count.

.. image:: final.png

Not checked, or estimates: the DRC deck ran on 101 of the 504 windows; the
SRAMs are black boxes with typical timing views, so paths through them,
power and the static drop are estimates; the mutation check left three
survivors in the tracker and one in the frontier's clock gate enable, which
change nothing at the ports (see the README).
