r26: the tall derivative's first placement, its middle row and its spare groups
===============================================================================

The derivative was synthesized at 1.176 ns on the updated kit (``make
tall-synth``: 55,750 cells, 18,719 registers, LVT 1.2%, RVT 97.5%, SLVT
1.2%) and placed in the tall outline with the arrangement of the
specification (``make tall-place`` at commit 898bdc4). Three orders of the
middle row were then judged at placement, the chosen one was taken to the
GDS, and the spare groups were brought under their limit.

.. image:: place.png
   :width: 500

The placed layout as chosen (commit f358158): staging stack at the west,
frontier pair at the west end of the middle row with the residency pairs
east of it, the tracker and fetch north of the row, intake and the
descriptor queue east of the stack.

First placement
---------------

At the floorplan the netlist and the macros fill 52.48% of the core (own
figure of the floorplan stage; the own check reports it against 52%). The
static drop on the floorplan, macros alone, is 0.65% on VDD and 0.53% on
VSS. From ``place.rpt`` of commit 898bdc4, where the frontier pair lay at
the east end of the row::

    core_clk: worst slack 109.466552 ps, total negative slack 0.0 ps, 0 failing endpoints
    fab_clk: worst slack 190.216613 ps, total negative slack 0.0 ps, 0 failing endpoints
    utilization: cells 10951.3 um2, macros 14970.5 um2, core 44898.2 um2, 57.7 % of the core
    overflow: none, global route completed
    static drop VDD: 71496 pins, worst 4.72 mV, 0.75 %, within the limit of 2.0 % (estimate)
    static drop VSS: 71496 pins, worst 6.93 mV, 1.10 %, within the limit of 2.0 % (estimate)

.. image:: place_first.png
   :width: 300

The placer put the tracker's flops between x 6 and 102 um and y 185 and
256 um, north of the residency pairs and in the west strip, and not north of
the frontier pair at x 121 to 155 um. Fetch lies in the same corner (x 14 to
93 um), because the pin placer packs the AXI pins above it (x 41 to 104 um
of the north edge), and the tracker follows fetch.

Middle row
----------

The order of the row was judged at placement with the rest unchanged:

=============================== ============ ============ ========================================
Order, west to east             Core, place  Fab, place   Tracker's flops (10th to 90th percentile)
=============================== ============ ============ ========================================
residency, residency, frontier  +109.5 ps    +190.2 ps    x 6 to 102, y 185 to 256 um
residency, frontier, residency  +80.5 ps     +197.4 ps    x 6 to 93, y 178 to 255 um
frontier, residency, residency  +101.7 ps    +188.6 ps    x 13 to 122, y 227 to 259 um
=============================== ============ ============ ========================================

Only with the frontier pair at the west end does the tracker lie north of
it, as one group of about 109 x 32 um directly above the row, denser than
the 96 x 71 um of the first order. Both the first and the last order were
taken to the GDS with the flow's own timing after the repair on the routed
layout:

=============================== ============ ============ ============ =====
Order                           Core setup   Fab setup    Hold, fast   DRC
=============================== ============ ============ ============ =====
residency, residency, frontier  +86.6 ps     +70.0 ps     +12.2 ps     0
frontier, residency, residency  +107.1 ps    +41.1 ps     +12.0 ps     0
=============================== ============ ============ ============ =====

The last order was kept (commit a26ba0e). Its worst fabric path runs from
``axi_rvalid`` to the enables of the fetch entries' clock gates (+41.7 ps
at SS in ``make path-reports``), a port path whose register sits under the
AXI pins in either order.

Bands and path classes
----------------------

``make tall-placement-report`` on the kept order. The south band holds
5,070 um2 of cells, the middle band (170 to 220 um) 1,758 um2 and the north
band (220 um to the edge) 3,854 um2. The tracker's 4,218 flops all lie above
220 um, 1,128 of them between 230 and 240 um. The return FIFO's storage lies
along the stack's west half between 120 and 230 um, so the return data
crosses toward staging inside the fetch unit. The worst setup paths by class
at SS, ideal clocks:

======================== ========= ===================================================
Class                    Slack     Worst path
======================== ========= ===================================================
dedup to staging         +101.7 ps ``u_dedup.copy_select[33]`` to ``u_ring_a.full``
decoder to decoder       +110.8 ps ``u_frontier.head_first`` to ``u_frontier.req_q[33]``
staging to staging       +125.0 ps ``u_ring_a.read_slot[0]`` to ``read0_walk[2]``
tracker to dedup         +158.7 ps an entry's ``waiter_valid`` to ``dec_depth[2]``
intake to intake         +172.2 ps ``channel_read`` to ``head_over``
fetch to dedup           +173.6 ps return FIFO word to ``copy_state[1]``
decoder to tracker       +178.9 ps ``u_frontier.req_q[30]`` (the dedup compare and
                                   allocate) to an entry's ``waiter_next``
port to fetch            +188.6 ps ``axi_arready`` to ``outstanding[24]``
intake to decoder        +234.0 ps ``release_valid`` into the walk start, which issues
                                   the residency lookup
decoder to gate          +237.6 ps ``place_forward[0]`` to a walk's pop gate
tracker to tracker       +285.4 ps an entry's ``waiter_valid`` to another's
                                   ``waiter_decoded``
fetch to staging         +317.2 ps return FIFO pointer to ``beat1[185]``, the return
                                   data into staging across about 150 um
======================== ========= ===================================================

No class is short, so no RTL change, placement group or threshold-voltage
step was needed. The dedup loop, from the frontier's request register
through the compare to the entries, has +178.9 ps.

.. image:: congestion.png
   :width: 300

The global router's congestion at placement (``make tall-congestion-map``),
blue for none and red for full. The macros read high because their
obstructions take M1 to M4. No layer overflows::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1076596        249396           23.17%             0 /  0 /  0
    M3             1464297        452405           30.90%             0 /  0 /  0
    M4             1127461         95082            8.43%             0 /  0 /  0
    M5             1241745        157565           12.69%             0 /  0 /  0
    M6             1133205         86919            7.67%             0 /  0 /  0
    M7             1267808         27807            2.19%             0 /  0 /  0
    Total          7311112       1069174           14.62%             0 /  0 /  0

Spare groups
------------

With the frontier pair at the west end, the stage's own spare check on the
routed layout failed: 81 groups, 1,746 spares, 2.56% of the standard cells
against 2.5%. The grid from the core's corner left 59 of its sites in
macros and keep-outs, and 34 more sites were needed for places in the
channels and strips out of reach, plus two after the groups landed. The
grid's origin decides how many sites that takes in an outline cut up by
channels, so the settings may now ask for the origin, in quarter steps of
the pitch, that needs the fewest (commit f358158). For the derivative:

=========================== ========== ====== ======
Origin (quarters of pitch)  Grid sites Extra  Total
=========================== ========== ====== ======
2, 2 (default)              45         34     79
3, 2 (chosen)               54         20     74
1, 0                        77         11     88
=========================== ========== ====== ======

The stage then needed no added group: 74 groups, 19.07 um at most from a
free place to a group. The four earlier layouts keep the default origin.
With the shared scripts of commit f358158, the pre-ECO, post-ECO, changed
and grade layouts rebuilt bit-identical to run r25's (final DEFs
464f21ebd13f, 0da0032d2bd1, a95d05105e20 and 0817ef1e7327).
