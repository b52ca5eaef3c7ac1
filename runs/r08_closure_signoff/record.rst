r08: sign-off of the frozen block with the outline goal
=======================================================

Commit 70b4f59, ``make signoff SIGNOFF_RECORD=1`` from a clean checkout,
with 4 threads for synthesis and layout and 8 for the sign-off. The run
took 44 min 36 s. The sign-off gave SIGNOFF PASS with 29 checks passed,
among them the new outline goal (``die_area_um2`` 46,796 against at most
46,800) and the rebuilt check of the pre-ECO hand-off views. Every own
check passed, and each own check failed on each of its nine bad inputs, as
it must.

The RTL, constraints and layout scripts are those of r07, and the layout
is bit-identical to r07's (``final.def`` SHA-256 ``d3cbafe76bce…`` in both
runs). The changes since r07 are in the testbench and the checks:

* The workload prints its rate as the floor of nodes x 1,000 / whole core
  cycles, so that a rate under 500 never reads 500, and prints the window's
  node count and length. It read 500 from 1,500 nodes in 3,000 core
  cycles, exactly the goal.
* The limits carry the outline fixed at RTL freeze as a goal.
* ``make signoff`` builds the pre-ECO views first, so that the sign-off's
  rebuilt check holds ``views/pre_eco/`` equal to a fresh build, and after
  the own checks runs each of them on its bad inputs
  (``tests/cases/``).

From the sign-off::

    PASS  slack        36 of 36 items passed, 407 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  drc          3 of 3 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1448 s
    PASS  clocks       16 of 16 items passed, 2093 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS npe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Worst slack by mode and corner, from the sign-off's ``slack`` check, the
same as r07's to the tenth of a picosecond:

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

From the own checks::

    scan_chains PASS 8 chains of 2325 to 2325 flops shift every bit (18600 scan flops, 3 lockup latches), ...
    xcheck_outputs PASS no control output unknown after reset (2221 core and 2613 fabric samples, 0 unknown)
    slvt_share PASS 1.9 % of 75672 standard cells are SLVT, limit 32 %
    clock_gating PASS 99.1 % of 18600 flip-flops are behind clock gates, at least 90 % needed
    utilization PASS 60.1 % in the layout, 52.0 % at the floorplan (target 52 %), aspect 1.57
    idle_power PASS idle standard-cell power 1.67 mW is 11.3 % of sustained 14.86 mW, limit 15 %
    return_latency PASS 10.6 to 11.4 core cycles over 420 nodes without contention, limit 12
    cases: all 9 passed in 120 s

Supply drop
-----------

The sign-off reads a static drop of 5.58 mV on VDD (0.80%) and 10.72 mV on
VSS (1.53%), both as a share of the typical 0.7 V, at the two descriptor
queue macros (``fakeram7_64x28``, 14.6 x 6 um, 5.42 mW each at the
sign-off's power) near the north-west corner. Away from those macros the
two rails are alike: the worst cells read 4.44 mV on VDD and 4.51 mV on
VSS. The maps below were drawn by ``flow/ir_map.py`` from the sign-off's
``ir`` reports of this run. Magenta dots are the feed points, and the cross
marks the worst pin.

.. image:: drop_VDD.png

.. image:: drop_VSS.png

Two causes add up at the queue macros, and neither is a defect of the
grid:

* The bump grid. A VDD bump lies at (25, 125) um, over the queue macros,
  and their worst pin is 4.1 um from a VDD feed point. The nearest VSS
  bumps are 31 to 40 um away, and two of them, at (0, 100) and (0, 150),
  are cut by the west die edge, so that they keep 9 of their 27 feed
  points. Swapping the two rails' bump positions in the flow's floorplan
  estimate (macros only) moved the larger drop to VDD (VDD 1.99 to
  4.08 mV, VSS 4.74 to 2.51 mV).
* The straps over a small macro. At 5 um per net, two VDD M8 straps but
  only one VSS strap cross each 6 um tall queue macro, so the macro's VDD
  pins reach M8 through 12 via stacks and its VSS pins through 7. The
  sign-off places a macro's current at the middle of each supply pin,
  where one VSS stack takes 3.31 mA of the macro's 7.74 mA, against at
  most 1.67 mA in any VDD stack.

Every strap of both nets runs its full length and every via stack is in
place. The nets have equal widths and pitches and nearly equal counts
(M8 straps 34 and 33, M9 straps 54 and 53, stacks 2,625 and 2,540). The
grid was therefore left as it is. Halving the M8 straps' width and pitch
took VSS from 4.74 to 3.83 mV in the floorplan estimate, at the cost of M7
tracks; it is kept in reserve and was not laid out.

The late kit update raises M1 to M4 capacitance and with it switching
power. Switching is 7.88 of the 127.7 mW in this run. If it rose by the
whole 10%, the total would rise by 0.62%, and scaling the drop by that
gives 10.79 mV (1.54%) on VSS and 5.61 mV (0.80%) on VDD, leaving 0.46%
and 1.20% of margin to the 2% limit. The worst point is fed mostly by macro
power, which the update does not change, so this bound is pessimistic. As
a share of the slow corner's 0.63 V the same VSS drop is 1.70%, or 1.71%
after the update.

Hold buffers
------------

The figures in this section come from ``make layout-reports`` on the final
layout of this run, which writes its reports into ``build/layout/reports/``. The hold buffers are the instances that the timing repair names
``hold<N>``. Each buffer is counted under the stage whose database first
holds it (``cts.odb``, then ``route.odb``, else the repair on the routed
layout) and under the class of the worst hold path through it. That path is
timed as the repairs time it, on the flow's own extraction, in the
functional mode with ``scan_en`` free and in the shift mode, at SS and FF.
The power is read at the typical corner with the busy and idle activity
that the own check ``idle_power`` wrote in this run, so the totals are its
14.86 mW and 1.67 mW.

The final layout holds 13,989 hold buffers for 18,600 flops. They take
1,133.8 um2, which is 9.4% of the 12,029 um2 of standard cells, and
1.33 mW, which is 8.9% of the sustained standard-cell power. In the idle
window they draw 2.7 uW (0.16%), because no data toggles there. Taking
their share out of both windows gives an idle power of 12.3% of the
sustained power in place of 11.3%. Sign-off's power check, with its own activity of the sustained
window, gives the same instances 1.31 mW of 16.14 mW (8.1%) in its table
by instance.

============ ======= ======= ========== ======= ======= ========== ======
Class        Buffers Area    Clock tree Routing Routed  Sustained  Idle
                     (um2)   stage      stage   repair  power (uW) power
                                                                   (uW)
============ ======= ======= ========== ======= ======= ========== ======
Scan paths   10,485  849.9   6,949      1,988   1,548   292.8      1.73
Other        1,441   121.5   1,265      171     5       550.7      0.25
Input ports  1,078   87.5    713        38      327     263.0      0.18
SRAM inputs  871     66.0    638        117     116     219.1      0.53
Flop to flop 114     9.0     37         38      39      3.2        0.02
Total        13,989  1,133.8 9,602      2,352   2,035   1,328.8    2.71
============ ======= ======= ========== ======= ======= ========== ======

The next table gives medians over the distinct endpoints of those paths at
FF. Data is the delay from the time the data leaves its start (the early
clock at the launching register, or the port's own arrival) to the
endpoint, without the hold buffers. Window is the required time from that
same start, which holds the capture clock, the 8 ps uncertainty and the
library hold time. Skew is the capture less the launch clock latency, each
midway between early and late. Short counts the endpoints whose data delay
falls below the window, and the buffers on them. The buffers' own load
stays in the data delay, so these figures are estimates.

============ ========= ======= ======= ======= ======== ======= ===============
Class        Endpoints Slack   Buffers Data    Window   Skew    Short (buffers)
============ ========= ======= ======= ======= ======== ======= ===============
Scan paths   8,013     24.7 ps 17.4 ps 36.7 ps 33.4 ps  0.7 ps  2,203 (4,366)
Other        381       38.4 ps 67.3 ps 83.3 ps 113.5 ps 82.0 ps 316 (1,327)
Input ports  560       26.1 ps 37.4 ps 16.3 ps 27.7 ps  -4.0 ps 550 (1,066)
SRAM inputs  660       39.2 ps 31.3 ps 81.0 ps 72.5 ps  -2.0 ps 196 (328)
Flop to flop 97        28.9 ps 16.5 ps 47.8 ps 39.6 ps  3.8 ps  1 (2)
============ ========= ======= ======= ======= ======== ======= ===============

Scan paths
~~~~~~~~~~

Three quarters of the buffers pad scan inputs. A chain link runs from one
flop's output straight to the next flop's ``SI``, so its data delay is the
clock-to-output time alone. Its window holds the uncertainty, the ``SI``
hold time (6 to 8 ps at FF) and the spread between early and late clock on
the branches that the two flops do not share. The chains are stitched by
place, so a link often joins flops behind different clock gates, whose
clock paths part at the root. In the return FIFO, for example,
``g_entry[7].word[149]`` feeds ``g_entry[4].word[149]``. Both clock pins lie
within 1 ps of each other on average, but the check takes 119.9 ps early
against 143.2 ps late and gives back only 2.7 ps of reconvergence
pessimism, so the link misses hold by 0.7 ps before padding. The fabric side
of ``fetch`` (return FIFO storage and AXI beat registers) holds 4,161 of the
scan buffers, 3,074 of them on links that miss hold without them.

Of all 10,485 scan buffers, 4,366 sit on links that miss hold at zero
margin. The other 6,119 lift links to the margins of the stages, 12 ps in
the clock tree and routing stages and 6 ps in the routed repair: 2,613 on
links that keep 0 to 6 ps of their own, 3,059 on links with 6 to 12 ps and
447 on links with more.

Shift-mode crossings (other)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1,421 buffers pad ``D`` inputs of ``core_clk`` flops that ``fab_clk`` flops
feed. These are the staging beat registers behind the return FIFO's read
multiplexer (1,183), the tracker entries (174) and the FIFO pointer
synchronizers (64). In the functional mode these paths are asynchronous and
have no hold check. In the shift mode the tester drives both clocks in
phase, and ``fab_clk`` reaches its flops 75 ps before ``core_clk`` at FF
(131.2 against 206.2 ps of insertion delay in the routed repair's report),
so the window grows to 113.5 ps. The scan flop's ``D`` hold check has an arc
without condition beside the arcs that need ``SE`` low, so holding
``scan_en`` high does not remove it.

This class draws more power than any other (551 uW sustained), because the
beat registers load 256 bits of return data on every beat. Its buffers also
lie on the ``core_clk`` setup paths through the read multiplexer and add
283 to 302 ps there (ranks 6, 7 and 9 below). The integration notes
(section Known limits) say that only the shift mode of scan is timed and
that a capture cycle is not a mode of the sign-off. Whether these inputs
need hold in shift therefore depends on whether a capture cycle ever pulses
both clocks together. The remaining 20 buffers of the class pad
``axi_araddr``, ``axi_arcache`` and ``axi_arprot`` against their minimum
output delay of 0.

Input ports
~~~~~~~~~~~

1,078 buffers pad inputs, 807 of them on ``axi_rdata`` and 219 on
``dsc_data``. The minimum external delay is 0 (integration notes, section
Ports), so an input may change at the mean clock arrival and reaches its
register through the port buffer alone, in 16.3 ps against a window of
27.7 ps. 550 of the 560 endpoints miss hold without padding, and the eight
worst hold paths of the block are of this kind.

SRAM inputs
~~~~~~~~~~~

871 buffers pad SRAM inputs, 508 of them on the write data of the staging
macros. Every input of the four fakeram views has a hold time of 50 ps at
every corner, which sets the window at 72.5 ps against 81.0 ps of data
delay. The macro clock pins lie 4 ps before to 9 ps after the flops' mean
arrival at FF, so skew between the macros and the flops is not the cause.
196 of the 660 endpoints miss hold without padding, and 254 buffers sit on
endpoints that would keep 12 ps or more without them, which the earlier
stages added on estimated wires. These figures rest on the abstract SRAM
model and are estimates.

Changes not made
~~~~~~~~~~~~~~~~

The report gives two causes that a later layout can act on. About 6,119
scan buffers only lift links to the 12 ps margin of the clock tree and
routing stages, so a 6 ps margin there, as in the routed repair, would
remove most of them. The 1,421 buffers on the shift-mode crossings into
the beat registers cost 283 to 302 ps of ``core_clk`` setup on ranks 6, 7
and 9 below. Neither change was run: the layout of r07 and this run is the
signed-off database on which the late kit update's ECO starts, and each
change would move it. Both stay open with these figures.

Worst paths
-----------

The path reports time each mode and corner alone with the constraints of
sign-off's mode and sign-off's extraction (``SS.spef`` and ``FF.spef``,
which are one file). Slack agrees with sign-off's ``slack`` check as
follows:

===== ====== ===== ============ ============ ==================================================
Mode  Corner Check Report       Sign-off     Difference on the listed paths
===== ====== ===== ============ ============ ==================================================
func  SS     setup +85.28 ps    +85.30 ps    core_clk -0.2 to +0.3 ps, fab_clk -5.5 ps
func  FF     hold  +8.48 ps     +8.42 ps     +0.01 to +0.07 ps
shift SS     setup +4,748.01 ps +4,748.09 ps core_clk -0.1 to +1.3 ps, fab_clk -5.5 to -16.9 ps
shift SS     hold  +29.55 ps    +25.01 ps    one path (``fab_rst_n``), +4.5 ps
shift FF     hold  +8.48 ps     +8.42 ps     +0.01 to +0.07 ps
===== ====== ===== ============ ============ ==================================================

The port paths differ because the constraints measure each input delay
from one reference register near the mean clock arrival, and the two timers
pick different ones. For ``fab_clk`` the place-and-route tool takes
``g_entry[6].word[173]`` and sign-off ``g_entry[5].word[153]``, 5.5 ps apart
at SS. The paths into the lockup latches, which capture on the falling
edge, read 14.4 to 16.9 ps lower. On ``scan_lockup_1`` the place-and-route
tool gives back 16.6 ps of reconvergence pessimism and sign-off 33.4 ps.
Reading sign-off's own copy of the sequential libraries left the figure
unchanged, and the cause was not traced further.

Setup at SS in the functional mode, ``core_clk``:

========== ========== ============================== ============================================ ==================================
Rank       Slack      Path (unit)                    Why it is worst                              Next
========== ========== ============================== ============================================ ==================================
1, 2, 4, 5 +85.3 to   ``head_first`` to              22 to 24 cells, mostly a chain of full       Balance the clocks of the
           +100.4 ps  ``req_q[32]``, ``[14]``,       adders; the capture clock arrives 49.6 ps    frontier's control and output
                      ``[15]`` and ``[33]``          before the launch clock (318.7 ps early      gates, then move the hold padding
                      (decoder)                      against 368.3 ps late); 46 to 78 ps of hold  off the shared D pins
                                                     buffers on the D pins of ranks 1, 2 and 4
3          +97.4 ps   ``take_root[0]`` to            23 cells of child offset arithmetic; capture The same clock balance; fewer
                      ``diff_shifted[27]`` (decoder) clock 53.3 ps before launch                  levels in the shifter
6, 7, 9    +107.4 to  ``read_binary[0]`` (fetch) to  11 cells and 32 ps of wire through the       Drop the shift-mode padding of
           +109.7 ps  ``beat0`` and ``beat1``        return FIFO's read multiplexer; 8 or 9       these D pins, worth about 290 ps
                      (staging)                      shift-mode hold buffers, 291 to 302 ps
8          +108.8 ps  ``write_pointer[0]`` to        13 cells; 4 SRAM hold buffers, 137.5 ps;     Retime one level into the address
                      ``addr_in[7]`` of the even     macro clock 66 ps before the launch clock    register; the SRAM padding is the
                      frontier macro (decoder)                                                    larger cost
10         +109.9 ps  ``write_pointer[0]`` to the    18 cells into a clock gate clocked at 226.8  Register the enable one cycle
                      enable of ``g_buffer[3]``'s    ps, early in the tree                        ahead (an RTL change)
                      gate (decoder)
========== ========== ============================== ============================================ ==================================

Setup at SS in the functional mode, ``fab_clk``: every one of the ten
starts at ``axi_rvalid`` or ``axi_arready`` (port budget 550 ps). Ranks 1
to 3 and 8 (+120.9 to +159.8 ps) end on the enables of the entry, skid and
AR clock gates in ``fetch``, which are clocked 76 to 128 ps into the tree
and need about 67 ps of setup. The others (+135.0 to +160.2 ps) end on
``axi_rready``, ``entry_valid``, ``write_slot`` and ``outstanding`` after
about 6 cells. Nothing is needed at this slack. Registering ``axi_rvalid``
and ``axi_arready`` ahead of the gate enables would take the gates off the
port budget.

Setup at SS in the shift mode: ranks 1 to 3 of ``core_clk`` (+4,748 to
+4,975 ps) run from the lockup latches to the next chain flop, the first
across 104 um of wire to ``u_staging.smem_data[206]``. Ranks 4 to 10
(+6,593 to +6,611 ps) run from ``core_rst_n`` into the dedup and staging
registers. On ``fab_clk`` the paths end on the lockup latches (+4,846 to
+4,859 ps) and on the return FIFO's gate enables from ``fab_rst_n``
(+6,860 ps and more). None needs work.

Hold at FF gives the same ten paths in both modes:

.. code-block:: text

    1  slack +8.48 ps, arrival 161.8 ps, required 153.3 ps, fab_clk to fab_clk
       from axi_rdata[240] (port), port arrival 119.8 ps
       to   u_fetch.u_master.g_entry[1].beat[249]$_DFF_P_/D (fetch), capture latency 140.7 ps
       1 cells 13.3 ps, wires 0.4 ps (longest delay 0.2 ps on net9696, 2.7 um), 2 hold buffers 28.3 ps
    9  slack +11.65 ps, arrival 221.1 ps, required 209.4 ps, core_clk to core_clk
       from u_staging.u_ring_a.g_slot[61].info[5]$_DFF_P_/QN (staging), launch latency 185.7 ps, ...
       to   u_staging.u_ring_a.g_slot[44].info[5]$_DFF_P_/SI (staging), capture latency 218.8 ps

Ranks 1 to 8 (+8.48 to +10.70 ps) run from ``axi_rdata``, ``axi_rresp`` and
``axi_rid`` to the beat registers of AXI entry 1 in ``fetch``, whose clock
arrives 21 ps after the port's reference at FF. Two hold buffers each bring
them to the routed repair's 6 ps margin on the flow's extraction, which
sign-off reads as +8.4 ps. Ranks 9 and 10 (+11.65 and +11.78 ps) are
unpadded scan links between staging ring slots. Hold passes, so nothing is
needed. A minimum input delay for the AXI read data taken from the cluster's
timing, in place of 0, would free most of the port padding.

The reports time the final layout only, so a
buffer's stage is where it first appears, not the path that the stage saw
when it added it. The crossings bounded by ``set_max_delay`` (worst
+154.6 ps at SS) are not among the listed setup paths. No path was timed at
TT.

Mutation survivors
------------------

The sign-off's mutation check caught 27 of 30 mutants (90%) and 19 of 20
in control logic (95%), with the survivors 25, 29, 30 and 99 of r07. The
sign-off forbids a testbench that refers into the design, so no bench
assertion can watch the frontier's gate enable. ``make formal`` proves
three survivors equal to the design with a miter of the original and the
mutated unit, and ``make formal-cases`` sees each proof refuted on a bad
patch or without a needed assumption (the checks document, section
Mutation survivors). Survivor 25 stays open.

============ ======================================== ==================================
Survivor     Change                                   Outcome
============ ======================================== ==================================
25           tracker: entry 31's error flag dropped   open: needs the tracker and the
             from ``copy_error``                      decoder together (about 18,000
                                                      flops a copy); not attempted
29           tracker entry 5: ``!header_valid``       proved equal, no assumption, 1 s
             inverted in ``header_enable``
30           tracker entry 0: mask of a lost read     proved equal with ``scan_en`` low
             ``8'h40`` in place of ``8'd0``           and no beat taken during a fabric
                                                      reset, 1 s
99           frontier: ``control_load`` stuck at 1    proved equal, no assumption, 198 s
============ ======================================== ==================================

Not checked, or estimates: the DRC deck ran on 101 of the 504 windows; the
SRAMs are black boxes with typical timing views, so paths through them,
power and the static drop are estimates. The hold buffers were counted and
classed but neither the tree nor the repair was changed (section Hold
buffers).
