r12: sign-off of the block with its hold buffers recovered
==========================================================

``make gds`` and then ``make signoff SIGNOFF_RECORD=1`` in the working
checkout at commit 3d986ea, whose layout scripts and constraints are those
of 59a7337, with 4 threads for synthesis and layout and 8 for the
sign-off, then ``make layout-reports`` at af85ecf. Every layout stage from
the floorplan on ran again, because its settings or constraints had
changed, in 6.5 min. The sign-off gave SIGNOFF PASS with 29 checks
passed, every own check passed, and each own check failed on each of its
nine bad inputs. ``make signoff`` took 61 min, 57 of them in the sign-off,
whose timing audit was its longest check. A first run of the same stages
at 8 threads gave the same layout (``final.def`` SHA-256
``464f21ebd13f…`` both times).

.. image:: final.png
   :width: 600

The final hold buffers fall from 13,989 in release 1.0 (r08) to 2,672, for
the same 18,600 flops.

Causes and changes
------------------

Run r08 counted 13,989 hold buffers in the release 1.0 layout and named two
causes of most of them: the 12 ps hold margin of the clock tree and routing
stages, and scan links and shift-mode paths that see a large spread of the
clock trees. Three changes act on those causes. The port budgets, the
minimum input and output delays of 0, the uncertainty, the OCV derates and
the SRAM views are those of release 1.0.

Stage margins. ``make hold-margins`` timed every endpoint of the r08 layout
at FF with each stage's estimate of the wires and with the sign-off's
extraction (the layout flow document, section Hold margins, has the table).
On the 35,427 endpoint checks within 30 ps of zero at sign-off, the
placement estimate of the clock tree stage reads 0.2 ps more slack than the
sign-off at the median and 1.8 ps at the 90th percentile, and the global
routes' estimate 0.2 and 2.3 ps. The flow's extraction after routing reads
at most 5.1 ps more. The clock tree stage now pads to 2 ps and the routing
stage to 3 ps, in place of 12 ps each, and the routed repair keeps its
6 ps, which covers the largest error because no stage follows it.

Scan order. Release 1.0 stitched the chains by columns of the core alone,
so that four links in five joined flops behind different clock gates, whose
clock paths part near the root. The stitching now groups the flops by
clock gate and walks each group from flop to nearest flop
(``flow/scan_stitch.tcl``). The chains stay eight of 2,325 flops, three of
them pass from ``fab_clk`` to ``core_clk`` once through a lockup latch, and
every chain ends on a ``core_clk`` flop.

============================================= =============== ===============
Scan links (``make scan-link-reports``)       r08             r12
============================================= =============== ===============
Links between flops                           18,592          18,592
Links between different clock gates           14,847          918
Links between different leaf nets             15,502          2,946
Chain length, clock pin to clock pin          60,112 um       57,580 um
Lockup latches                                3               3
============================================= =============== ===============

The 918 links that still join two gates lie where the order passes from
one group of flops to the next. Another 2,028 links join two leaf nets
below one gate, where the tree builder cut a large group into several
clusters.

Shift-mode crossings. In the shift mode the tester drives both clocks in
phase, and ``fab_clk`` reached its flops about 75 ps before ``core_clk`` at
FF in r08. The ``D`` pins of ``core_clk`` flops fed by ``fab_clk`` flops
(the staging beat registers, tracker entries and synchronizers) were padded
for that, because the SDFH cell's hold arc at ``D`` carries no condition on
``SE``::

    pin (D) ... timing_type : hold_rising; related_pin : CLK;   (no when)
    pin (D) ... timing_type : hold_rising; when : (!SE * SI) ...
    pin (D) ... timing_type : hold_rising; when : (!SE * !SI) ...

Two ways were open: an exception on those ``D`` pins in the shift mode, or
trees whose insertion delays agree in the shift mode. The second would
delay the whole ``fab_clk`` tree by about 75 ps at FF (about 130 ps at SS)
with buffers that draw power in the functional mode too, and would take
that latency out of the ``fab_clk`` port budgets. The ``D`` pins are not
read while the chains shift, since ``scan_en`` selects ``SI``, and the
integration notes (section Scan) now state the capture protocol, in which
``core_clk`` and ``fab_clk`` never pulse together while ``scan_en`` is low.
The shift mode therefore holds no hold check on ``D`` pins of paths between
a ``fab_clk`` flop and a ``core_clk`` flop, in either direction
(``constraints/npe_shift.sdc``). ``SI`` pins, the lockup latches, the ports
and paths within one clock stay timed, and the scan check
(``scan_chains``) shifts every chain with the clocks in phase and with
either clock 2 ns ahead.

Results
-------

Hold buffers by class, from ``make layout-reports`` on the final layout of
each run. A buffer is classed by the worst hold path through it, timed on
the flow's extraction in both modes at SS and FF. Power is at the typical
corner with the activity of the own check ``idle_power`` of the same run.

============ ======= ======= ======= ======= ======== ======== =========
Class        Buffers Buffers Area    Area    Power    Power    Change
             r08     r12     r08     r12     r08 (uW) r12 (uW)
============ ======= ======= ======= ======= ======== ======== =========
Scan paths   10,485  450     849.9   35.9    292.8    4.4      stitching
                                                                and margins
Shift-mode   1,441   0       121.5   0       550.7    0        exception
crossings
Input ports  1,078   1,453   87.5    126.5   263.0    379.9    see below
SRAM inputs  871     647     66.0    51.7    219.1    134.6    margins
Flop to flop 114     122     9.0     9.0     3.2      4.3
Total        13,989  2,672   1,133.8 223.2   1,328.8  523.2
============ ======= ======= ======= ======= ======== ======== =========

The r12 buffers came from the clock tree stage (1,375), the routing stage
(1,110) and the routed repair (187). They take 2.0% of the standard-cell
area (9.4% in r08) and 3.9% of the sustained standard-cell power (8.9%).

The input ports gained 375 buffers. Their endpoints' capture clocks now
arrive 4.3 ps after the mean clock arrival that the port budgets count
from (median), where in r08 they arrived 4.0 ps before it, so the window of
a minimum input delay of 0 grew from 27.7 to 38.0 ps. The tree builder
placed the two root buffers near their pins this time (1 um and 0 um from
where ``cts.tcl`` moves them, against 83 and 72 um in r08), and the branches
to the AXI and descriptor registers changed with that. The port budgets and
the minimum input delay are as in release 1.0, so the buffers stay.

============================================ ================ ================
Figure                                       r08              r12
============================================ ================ ================
Hold buffers                                 13,989           2,672
Standard cells placed (sign-off)             75,672           63,331
Standard-cell area (sign-off)                12,029 um2       10,908 um2
Sustained standard-cell power (TT)           14.86 mW         13.41 mW
Idle standard-cell power (TT)                1.67 mW (11.3%)  1.72 mW (12.8%)
Wire length                                  701,567 um       656,410 um
Worst setup into the staging beat registers  +107.4 ps        +370.3 ps
Utilization in the layout (own check)        60.1%            57.6%
SLVT share                                   1.9%             2.2%
============================================ ================ ================

The idle power rises a little, and its share more, because the busy window
lost the power of the crossing buffers on the 256-bit return data while the
clock trees, which draw most of the idle power, changed little.

The setup paths into the beat registers start at the return FIFO's read
pointer and pass its read multiplexer. In r08 the worst of them held 8 hold
buffers (291.0 ps)::

    1  slack +107.42 ps, ... core_clk to core_clk
       from u_fetch.u_return_fifo.read_binary[0]$_DFF_P_/QN (fetch) ...
       to   u_staging.beat1[166]$_DFF_P_/D (staging) ...
       11 cells 607.4 ps, wires 32.1 ps ..., 8 hold buffers 291.0 ps

In r12 the worst holds none::

    1  slack +370.34 ps, ... core_clk to core_clk
       from u_fetch.u_return_fifo.read_binary[1]$_DFF_P_/QN (fetch) ...
       to   u_staging.beat0[69]$_DFF_P_/D (staging) ...
       13 cells 597.9 ps, wires 60.6 ps ...

Worst slack by mode and corner, from the sign-off's ``slack`` check:

===== ====== =========== =========== ========= =========
Mode  Corner Setup r08   Setup r12   Hold r08  Hold r12
===== ====== =========== =========== ========= =========
func  SS     +85.3 ps    +93.0 ps    +37.2 ps  +38.6 ps
func  TT     +209.8 ps   +196.0 ps   +21.1 ps  +23.0 ps
func  FF     +256.3 ps   +251.5 ps   +8.4 ps   +12.4 ps
shift SS     +4,748.1 ps +4,659.6 ps +25.0 ps  +38.6 ps
shift TT     +4,816.3 ps +4,760.9 ps +19.8 ps  +23.0 ps
shift FF     +4,856.9 ps +4,813.9 ps +8.4 ps   +12.4 ps
===== ====== =========== =========== ========= =========

The worst setup path at SS is now ``axi_arready`` into the enable of the AXI
master's skid-buffer clock gate. The worst hold path at FF is a scan link
inside the return FIFO (``g_entry[1].word[226]`` to ``word[224]``), with no
cell between the two flops, which keeps 12.4 ps. In the shift mode at SS
the worst setup path runs from ``scan_lockup_1`` to a flop of the staging
ring with 4.66 ns to spare.

From the sign-off::

    PASS  slack        36 of 36 items passed, 969 s
    PASS  ir           2 of 2 items passed, 1023 s
    PASS  drc          3 of 3 items passed, 1576 s
    PASS  mutants      2 of 2 items passed, 1715 s
    PASS  exceptions   3 of 3 items passed, 3412 s
    PASS  clocks       16 of 16 items passed, 3412 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS npe: 29 passed; not applicable: frozen, antenna, levels, faults, record

From the own checks::

    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), in phase and with either clock 2 ns ahead
    xcheck_outputs PASS no control output unknown after reset (2221 core and 2613 fabric samples, 0 unknown)
    slvt_share PASS 2.2 % of 63331 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18600 flip-flops are behind clock gates, at least 90 % needed
    utilization PASS 57.6 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57
    idle_power PASS idle standard-cell power 1.72 mW is 12.8 % of sustained 13.41 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12
    cases: all 9 passed in 126 s

The drop is that of r08 to the hundredth of a percent (VDD 0.80%, VSS
1.53%, estimates), the outline, pins and macros are unchanged, and the
clock slew at the registers is 37.5 ps at TT (35.1 ps in r08).

Views
-----

``make views`` and ``make views-check`` rebuilt and checked the views of
both blocks, the post-ECO block from run r13's ECO. Against release 1.0
(``git diff ab33d2e -- views/``), the LEF abstracts ``npe.lef`` and the pin
maps ``npe_pins.csv`` of both blocks are unchanged. ``git diff ab33d2e
--stat -- views/`` at commit a3007ab lists every other file::

    views/README.rst              |    44 +-
    views/post_eco/npe_FF.lib     | 65019 ++++++++++++++++++++-------------------
    views/post_eco/npe_SS.lib     | 62921 +++++++++++++++++++-------------------
    views/post_eco/npe_TT.lib     | 65338 ++++++++++++++++++++--------------------
    views/post_eco/npe_clocks.csv |    24 +-
    views/post_eco/npe_func.sdc   |  3144 +-
    views/post_eco/npe_pins.rst   |    34 +-
    views/post_eco/npe_shift.sdc  | 40402 ++++++++++++++++++++++++-
    views/pre_eco/npe_FF.lib      | 65329 ++++++++++++++++++++-------------------
    views/pre_eco/npe_SS.lib      | 63567 +++++++++++++++++++-------------------
    views/pre_eco/npe_TT.lib      | 65268 +++++++++++++++++++--------------------
    views/pre_eco/npe_clocks.csv  |    24 +-
    views/pre_eco/npe_func.sdc    |  3144 +-
    views/pre_eco/npe_pins.rst    |    34 +-
    views/pre_eco/npe_shift.sdc   | 40402 ++++++++++++++++++++++++-

The guide ``views/README.rst`` gives the new boundary figures. The views
changed as follows, in both blocks:

==================================== ==============================================================
File                                 Why it changed
==================================== ==============================================================
``npe_SS.lib``, ``npe_TT.lib``,      The port arcs follow the new clock trees and the hold buffers
``npe_FF.lib``                       on the port paths
``npe_clocks.csv``                   The mean clock arrival and the reference register of the port
                                     budgets moved with the new clock trees
``npe_func.sdc``                     Names the new reference registers in every port budget
``npe_shift.sdc``                    The same, and the shift mode's exception on the ``D`` pins of
                                     paths between the clocks, which the timer writes out pin by pin
``npe_pins.rst``                     The layout's digest and the table of the clock reference; the
                                     port table is unchanged
==================================== ==============================================================

The boundary check passed for both blocks, each Liberty view within 0.6 ps
of the flat block (tolerance 3 ps).

Not run or left open
--------------------

The mutation check, coverage and the testbench ran on the unchanged RTL and
gave the figures of r08. The capture cycle of scan is not a sign-off mode,
so the exception rests on the protocol in the integration notes and is
tested only by the scan check's skewed shifts. The input port buffers rose
for the reason above, and were not acted on.

