Node prefetch engine integration notes
======================================

The node prefetch engine (``npe``) copies bounding-volume hierarchy nodes
from L2 into the cluster's shared memory ahead of traversal, and every
ray-tracing cluster holds one. It takes treelet descriptors from the SM
crossbar, reads the nodes over an AXI4 read port on the fabric clock and
writes them through a credit-based port into shared memory. You place it as
one hard block on ASAP7 with 16 SRAM macros. Three blocks are released. All
of them have the top module ``npe`` and the same function, and each is a
layout of its own:

================================ ============ ========================= =============== ==========
Block                            ``core_clk`` Taken by                  Views           Layout run
================================ ============ ========================= =============== ==========
850 MHz block                    1.176 ns     the cluster's 850 MHz     ``views/850/``  r32
                                              parts
950 MHz core grade (``npe_950``) 1.052 ns     the cluster's 950 MHz     ``views/950/``  r32
                                              parts
Derivative in the tall outline   1.176 ns     the clusters of the next  ``views/tall/`` r32
(``npe_tall``)                                die
================================ ============ ========================= =============== ==========

The 850 MHz block and the grade have release 1.0's outline, a die of
270.81 x 172.80 um (46,796 um2) around a fixed core of 266.49 x 168.48 um,
with release 1.0's pins, pin order and LEF abstract. Either drops in where
release 1.0's block was, and your floorplan stays as it is. Their west edge
faces the SM crossbar on its northern half and the shared memory on its
southern half. The east edge faces the cluster's fabric towards L2, and the
south edge takes the clocks, resets and test pins. The north edge has no
pins. The derivative sits in a slot turned a quarter and has an outline,
pins and abstract of its own (section Derivative in the tall outline).
Coordinates in these notes are in microns from the origin of the block, its
lower-left corner, with the block in its own orientation (R0).

Every block is built on the kit as the late update left it. Synthesis uses
no banned cell, which excludes every buffer and inverter of fractional drive
(the xp sizes) and every AOI or OAI gate with more than four inputs. Every
estimate of the flow and every corner of the sign-off use the late
extraction rules, which raise wire capacitance on M1 to M4 by 10%. The
function is given in *Node prefetch engine interface*. A configuration whose
window runs past the end of the 512 KB shared memory is answered
``MALFORMED``, and a treelet key's residency set is chosen from every bit of
its root and its effective depth (section Residency table).

A figure of a block comes from its layout run in the table above. A figure
of the pins, the supply straps or the feed points of the 850 MHz block and
the grade is release 1.0's (run r07), which both keep. The sign-off gives
these figures:

============================== ===================== ===================== =====================
Measured                       850 MHz block (r32)   Grade (r32)           Derivative (r32)
============================== ===================== ===================== =====================
Setup, func SS                 +116.6 ps             +75.4 ps              +61.1 ps
Hold, func FF                  +11.3 ps              +8.9 ps               +12.7 ps
Standard cells placed          67,667                67,296                69,193
SLVT share of the cells        2.0%                  2.0%                  2.1%
Starting utilization           52.8%                 52.8%                 52.8%
Spare groups                   74                    74                    74
Spare cells, share of the      2.36%                 2.38%                 2.31%
cells
Flops in each scan chain       2,383 to 2,384        2,426 to 2,427        2,383 to 2,384
============================== ===================== ===================== =====================

Clocks and modes
----------------

============ ================ ========= ================== =====================
Clock        Period           Frequency Uncertainty,       Pin (r07)
                                        setup and hold
============ ================ ========= ================== =====================
``core_clk`` 1.176 ns,        850 MHz,  35 ps, 8 ps        south, x 221.33, M7
             1.052 ns in the  950 MHz
             grade
``fab_clk``  1.000 ns         1.0 GHz   30 ps, 8 ps        south, x 253.55, M5
============ ================ ========= ================== =====================

The two clocks are asynchronous. ``core_clk`` runs intake, the decoder,
dedup, staging and the core side of both clock-crossing FIFOs. ``fab_clk``
runs the AXI master and the fabric side of the FIFOs. Every crossing between
them lies inside the block, so you need no phase relation between the two
clocks. Each clock pin drives one ``BUFx24_ASAP7_75t_L`` beside it, which is
the root of that clock's tree.

The block has two modes, and the sign-off times both at every corner.

====== ============= =========== ==============================================
Mode   ``test_mode`` ``scan_en`` Clocks
====== ============= =========== ==============================================
func   0             0           ``core_clk`` at 1.176 ns (1.052 ns in the
                                 grade), ``fab_clk`` at 1.000 ns
shift  1             1           both pins driven in phase by the tester at
                                 10 ns (100 MHz)
====== ============= =========== ==============================================

``test_mode`` passes each reset pin straight through its synchronizer, so
that the tester controls the resets. ``scan_en`` selects the scan input of
every scan flop and holds every clock gate open. In functional operation you
tie both low. The constraints hold both pins constant in each mode, so no
path from either of them is timed. Change them only while the clocks are
stopped.

The port budgets below count from the mean arrival of the clock at the port
registers of the block, not from the clock pin. That arrival is the
insertion delay of the block, which your clock tree must account for when it
balances the registers of the cluster against those of the block. Each
block has a clock tree of its own, so take the figures of the block that
you place:

============================ ========================== ========================== ========================== ============================== =======
Block, clock                 Mean arrival, SS           TT                         FF                         Port registers from the mean,  Limit
                                                                                                              SS
============================ ========================== ========================== ========================== ============================== =======
850 MHz, ``core_clk`` (r32)  333.5 ps                   255.9 ps                   211.1 ps                   30.4 ps                        58.8 ps
850 MHz, ``fab_clk`` (r32)   209.9 ps                   160.8 ps                   133.2 ps                   17.9 ps                        50.0 ps
Grade, ``core_clk`` (r32)    335.2 ps                   251.4 ps                   204.2 ps                   33.5 ps                        52.6 ps
Grade, ``fab_clk`` (r32)     206.6 ps                   161.0 ps                   134.8 ps                   14.7 ps                        50.0 ps
Derivative, ``core_clk``     304.8 ps                   234.4 ps                   194.2 ps                   33.1 ps                        58.8 ps
(r32)
Derivative, ``fab_clk``      240.2 ps                   184.6 ps                   152.6 ps                   13.1 ps                        50.0 ps
(r32)
============================ ========================== ========================== ========================== ============================== =======

The limit on how far the port registers lie from the mean is 5% of the
period. In every block the clock tree stage moves the clock of each input
port register, or the clock gate in front of it, up its branch to a small
lead on the mean arrival at FF. The hold check of an input sets the early
arrival at the reference register against the port register's late one, so
this lead leaves fewer hold buffers at the inputs.

Resets
------

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the
pins. Every register inside has a synchronous reset, and each pin enters its
own domain through three flip-flops, so a reset takes effect three cycles of
its clock after the pin falls and ends three cycles after it rises. Both
clocks must run while either reset is asserted.

Each pin must stay low for at least 8 cycles of ``core_clk`` (9.408 ns at
1.176 ns, 8.416 ns in the 950 MHz grade). That length comes from the reset
handshake of the two clock-crossing FIFOs. Each domain's reset crosses into
the other domain through a two-flop synchronizer, which takes at most 3
cycles of that clock, and the other side's reset request crosses back in at
most 3 cycles of this clock. Both
sides must see each other's request while the pin is still low, so that
every pointer is cleared while the opposite side is frozen. That takes
3 x 1.0 ns + 3 x 1.176 ns = 6.5 ns, plus one cycle of each clock for
sampling, 8.7 ns in all, which fits in 9.408 ns. In the grade it takes
8.2 ns, which fits in 8.416 ns. Both lengths are more than 8 fabric cycles,
so the same length serves ``fab_rst_n``.

A core reset alone clears intake, the descriptor queue, every walk, the
tracker, the frontier, staging, the completion channel and the
configuration. The fabric side keeps running. It completes an AR handshake
that was pending, drops the R beats of every read issued before the reset,
and issues no new AR until each of those reads has returned its last beat.
Your L2 must therefore complete those reads. After the reset ends the engine
clears its residency table, which takes about 260 core cycles, before
``dsc_ready`` rises.

A fabric reset alone resets the AXI master, and by the AXI rules the L2 side
must be reset with it, so ``fab_rst_n`` must also reset the L2 port that
serves the block. The core side keeps its walks. Every node whose read had
not reached staging is lost, and each walk that needed one completes with
status ``READ_ERROR`` once its other nodes have drained. ``axi_arvalid``
stays low until both sides of the FIFOs have left reset, about 8 core cycles
after the later of the two internal resets ends.

In either reset alone, both sides of the two FIFOs freeze and clear their
pointers through the handshake above, so no entry written before the reset
crosses afterwards.

Both resets together clear everything, and they may start and end in any
order. Apply both at power-on.

No port accepts a transfer while the logic behind it is in reset.
``dsc_ready``, ``cpl_valid`` and ``smem_valid`` stay low during a core reset,
and ``axi_arvalid`` and ``axi_rready`` during a fabric reset. A release on
``dsc_release_valid`` and a credit on ``smem_credit`` are dropped during a
core reset. The engine holds 8 shared-memory credits when a core reset ends,
so the shared memory must be reset with ``core_rst_n``. The full table of
port values during and after each reset is in *Node prefetch engine
interface*, section Clocks and resets.

Ports
-----

Every input is registered next to its pin and every output comes from a
register. Each port has a buffer at the pin. The table gives the pins of the
850 MHz block and the grade:

============== ==== ====== ========================= ====== =========== ====
Group          Pins Clock  Place (r07)               Layers Budget in,  Load
                                                            out
============== ==== ====== ========================= ====== =========== ====
``dsc_``       137  core   west, y 86.41 to 170.70   M4, M6 590, 590 ps 6 fF
``cpl_``       34   core   west, y 128.78 to 136.72  M4, M6 590, 590 ps 6 fF
``smem_``      272  core   west, y 3.28 to 86.32     M4, M6 470, 470 ps 4 fF
``axi_``       335  fabric east, y 37.07 to 102.67   M4, M6 550, 550 ps 6 fF
``core_rst_n`` 1    core   south, x 227.72           M5     1.0 ns      --
``fab_rst_n``  1    fabric south, x 250.28           M5     1.0 ns      --
``test_mode``  1    --     south, x 239.15           M5     constant    --
``scan_en``    1    --     south, x 221.29           M5     constant    --
``scan_in``    8    core   south, x 221.39 to 221.68 M5, M7 2.5 ns      --
                           (chains 0 to 5) and
                           268.56 to 268.62
                           (chains 6 and 7)
``scan_out``   8    core   south, x 226.28 to 226.96 M5, M7 2.5 ns      4 fF
============== ==== ====== ========================= ====== =========== ====

Core and fabric stand for ``core_clk`` and ``fab_clk``. The ``cpl_`` pins
lie among the ``dsc_`` pins. The budgets are the external delays of the
constraints, so the path in the cluster to or from each pin must fit in
them. They are the same in all three blocks. The minimum external delay is
0 in both directions, so an input must not change before the mean arrival
of the clock at the port registers. The constraints drive every input,
clocks included, with a ``BUFx4_ASAP7_75t_L`` in both modes. The resets are
bounded at 1.0 ns from the pin to their synchronizers and have no hold
check. The scan budgets hold in shift mode, where every port on either
clock gets 2.5 ns each way at the 10 ns period. In functional mode
``scan_in`` is only bounded and ``scan_out`` is not timed.

Pins lie on the die edge, on M4 and M6 on the west and east edges and on M5
and M7 on the south edge, at least two tracks apart (0.096 um on M4 and
0.128 um on M6). Each pin is 24 nm (M4, M5) or 32 nm (M6, M7) wide.

Some pins carry nothing. Bits 123:53 of ``dsc_data`` are ignored in every
packet type and are not read. ``axi_araddr[5:0]``, ``axi_arlen``,
``axi_arsize`` and ``axi_arburst`` are constant, because every read is one
aligned 64-byte node of two 32-byte beats. ``scan_out`` follows the last
flop of each chain in functional mode, so leave it unconnected or ignore it
there. The protocols of every group are in *Node prefetch engine interface*,
section Ports.

``axi_arid`` is the index of the tracker entry that holds the read, and all
entries can hold reads at the same time. Your L2 port must therefore accept
as many outstanding reads as the block has entries:

============================= ================= ========================== =================== ======================
Block                         ``TRACKER_DEPTH`` ``TRACKER_ENGINE_ENTRIES`` Entries and AXI IDs L2 round trip held
============================= ================= ========================== =================== ======================
850 MHz block and derivative  24                16                         40, IDs 0 to 39     48 cycles of 1.176 ns,
                                                                                               56.4 ns
Grade                         27                16                         43, IDs 0 to 42     54 cycles of 1.052 ns,
                                                                                               56.8 ns
============================= ================= ========================== =================== ======================

The engine holds the sustained rate while L2 has each read's last beat
ready within ``2 x TRACKER_DEPTH`` core cycles of its AR handshake. The
cycles in which the engine holds ``axi_rready`` low are not counted.

The pin map gives every port on its own line. ``make views`` writes one for
each block (``npe_pins.csv``, and ``npe_pins.rst`` grouped by port), which
``views/850/``, ``views/950/`` and ``views/tall/`` keep, with these columns:

=============== ===============================================================
Column          Contents
=============== ===============================================================
port            Port name, one bit per line
direction       Input or output
edge            Die edge that the pin lies on
layer           Metal layer of the pin
x_um, y_um      Location of the pin's centre, in um from the origin of the block
clock           Clock that the port is timed against, if any
budget_ps       External delay that the constraints give the port in func
note            How the budget counts, where that is not plain
shift_budget_ps External delay in the shift mode
=============== ===============================================================

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no other domain and
no power switch. It is signed off at the kit's three corners:

====== ======= ===========
Corner Supply  Temperature
====== ======= ===========
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= ===========

Every corner is timed in both modes, with the slew and capacitance limits.
The typical corner also gives the static drop and the clock slew at the
registers. The standard-cell power, under sustained load and idle, is
measured at SS and at FF.

The grid has rails on M1 and M2, straps on M5 and M6, and straps on M8
(east to west) and M9 (north to south) over the whole core, 5 um apart for
each net. The supply pins of the 850 MHz block and the grade are their M9
straps, 1.5 um wide and 168.5 um long, 54 of ``VDD`` and 53 of ``VSS``
(r07).

The grid assumes that the bump array of the cluster feeds the block from
above, on a 50 um grid with 16 um pads. The ``VSS`` bumps lie at the origin
of the block and every 50 um from it, and the ``VDD`` bumps are offset by
half a pitch, at (25, 25) um and every 50 um from there. Pads that the die
edge cuts count as well. The static analysis feeds each rail at points 2 um
apart along every M9 strap of that net under a pad. In release 1.0's outline
that gives 24 bumps and 464 feed points for ``VDD`` and 24 bumps and 480
feed points for ``VSS`` (r07). You must therefore place the block with its
origin on a ``VSS`` bump and in its own orientation. Elsewhere the drops
below do not hold and must be computed again.

The specification gives 6 mW for each ``fakeram_256x128`` and 3 mW for each
other macro at 850 MHz, and the grade scales them to its core clock
(section 950 MHz core grade). The static analysis adds these to each
macro's own Liberty power on the workload run at the typical corner. The
standard-cell power comes from the project check ``idle_power`` on the
bench's workload at each block's own period, idle with the clocks running
and no descriptors. Idle must stay at most 15% of sustained at each corner.

================ ======================== ======================== ========================= =====================
Block (run)      Cells, SS: sustained,    Cells, FF: sustained,    Block at TT, of it        Static drop VDD / VSS
                 idle (share)             idle (share)             macros
================ ======================== ======================== ========================= =====================
850 MHz (r32)    11.24 mW, 1.48 mW        17.51 mW, 1.75 mW        126.6 mW, 111.6 mW        0.80% / 1.53%
                 (13.1%)                  (10.0%)
Grade (r32)      12.79 mW, 1.58 mW        19.95 mW, 1.87 mW        141.7 mW, 124.6 mW        0.89% / 1.70%
                 (12.4%)                  (9.4%)
Derivative (r32) 11.58 mW, 1.64 mW        18.01 mW, 1.93 mW        126.9 mW, 111.4 mW        1.39% / 1.17%
                 (14.1%)                  (10.7%)
================ ======================== ======================== ========================= =====================

The block power and the drops are estimates, because the SRAM power is.
The sign-off computes the drop at the typical supply of 0.7 V. The
specification allows 2% on each rail (14 mV) from the bumps to the cells.
Drops add across the hierarchy, so the drop inside the block leaves the
rest of that 2% to the levels above it, between the bumps and the M9
straps.

Layers
------

Signals are routed on M1 to M7. M8 and M9 carry only the supply straps,
which cover the whole core with 1.1 um (M8) and 1.0 um (M9) between
neighbouring straps. No layer is therefore free over the block. Route the
signals of the cluster around the outline, and over the block connect only
the bumps to the M9 straps.

Scan
----

Each block holds eight scan chains of its functional flops, balanced within
one flop. Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``. A chain
that holds flops of both clocks passes once from ``fab_clk`` flops to
``core_clk`` flops, through the lockup latch ``scan_lockup_<n>``. Every
chain ends on a ``core_clk`` flop, because ``scan_out`` is timed on
``core_clk``. The spare flops are not in any chain (section Spare cells).
The layout stage writes the order of the flops in each chain, and the
lockup latches, beside the layout.

To shift, you hold ``test_mode`` and ``scan_en`` high and drive both clock
pins in phase from one 10 ns tester clock. The scan flops have an inverting
output only, so a chain with an odd number of flops inverts its data. The
project check ``scan_chains`` shifts every chain with both reset pins held
high, with the clocks in phase and with either clock 2 ns ahead, and every
bit must arrive.

To capture, you bring ``scan_en`` low with ``test_mode`` still high and pulse
one clock at a time, ``core_clk`` alone or ``fab_clk`` alone, never both on
one edge, and then bring ``scan_en`` high again to shift. With ``scan_en``
high every scan flop reads ``SI``, so no ``D`` pin is used while the chains
shift. Under this protocol a path from a flop of one clock into the ``D``
pin of a flop of the other clock is never launched and captured on one
edge, and the shift mode times no hold on those paths (constraints of the
shift mode). Hold on ``SI`` pins, lockup latches, ports and paths within one
clock stays timed. A pattern that pulses both clocks together with
``scan_en`` low can capture a wrong value in those flops, because their
``D`` inputs are not padded for it.

Spare cells
-----------

Every block places spare groups during placement, on a square grid over the
standard-cell area whose pitch of about 20 um the flow derives from the
free area. Every standard cell lies within the pitch of a group, and the
spares take at most 2.5% of the instances. A group holds three ``INVx2``,
two ``BUFx2``, two ``NAND2x1`` and two ``NOR2x1``, one each of ``AND2x2``,
``OR2x2``, ``XOR2x1``, ``XNOR2x1``, ``AOI22x1``, ``OAI22x1`` and ``FAx1``
(LVT), two scan flops ``SDFHx1`` (RVT) with a ``BUFx4`` for their clock,
and a ``TIELOx1`` and a ``TIEHIx1``. A spare is named
``spare_g<group>_<type>_<k>``. Every input of a spare is tied low by the
group's ``TIELOx1``, the ``TIEHIx1`` drives a net with no load, and every
output is open. The spares carry ``dont_touch``, so no repair stage uses
them.

The spare flops are clocked from ``core_clk`` through held-off clock gates.
One ``ICGx4`` gate (``spare_clk_<n>``) serves the groups in a square of
three pitches and drives the ``BUFx4`` of each, which clocks that group's
two flops. The gate's enable is tied low by a tie cell of its own, with a
``TIEHIx1`` beside it, so the spare flops take no clock in any mode. They
stay out of the scan chains, because in the functional mode a flop with no
clock would leave its scan input and the next flop's unconstrained.

A later change in metal alone takes these steps:

1. Clear ``dont_touch`` on the spares that it uses.
2. Take their inputs off the tie net and connect them.
3. For a spare flop, tie the enable of its clock gate high to the gate's
   ``TIEHIx1``. Note that this clocks every spare flop behind that gate.
4. Route the changed nets alone with every other net held, so that no clock
   trunk or neighbour moves.

A flop used by a change is not scanned.

Views
-----

``make views`` builds the hand-off views of the three blocks:

================== ============================================================
View               Contents
================== ============================================================
GDS                The layout, with the SRAM macros as empty cells
Netlist            The routed netlist, with the scan chains
LEF abstract       Outline, pins and blockages
Liberty abstract   Timing of the ports at SS, TT and FF, one file for each
SPEF               Extracted parasitics at SS, TT and FF, one file for each
SDC                One file for each mode, func and shift
Pin map            The table of ports above
================== ============================================================

Each Liberty abstract is written in a session of its own, with only that
corner's libraries loaded and without a driving cell on the inputs, so that
no outside driver is counted into its arcs. The abstracts hold the
functional mode. Their setup and hold arcs carry the block's derates and
their clock-to-output arcs do not, so apply your own 5% derate of cell
delays. The budgets count from the clock arrival at one reference register
inside the block, and ``npe_clocks.csv`` gives that arrival for every mode
and corner. Each block's clock tree is its own, so its reference registers
and their arrivals differ from those of the other blocks. The views are
timed with the flow's extraction and the late rules. The grade's views are
written under its own functional constraints, with ``core_clk`` at
1.052 ns. Each SDC reads without any outside file.

The small views (LEF, Liberty, SDC, clock reference and pin map) are
committed in ``views/850/``, ``views/950/`` and ``views/tall/``, and the
rebuilt check of each sign-off holds them equal to a fresh build. The GDS,
netlist and SPEF are built by ``make views``. The LEF abstract of the
850 MHz block and the grade must equal release 1.0's byte for byte, and
their pin maps must give every port release 1.0's place, layer, clock and
budgets. Release 1.0's abstract and pin map stay in ``views/pre_eco/`` for
that check. The timing views in that folder are those of the block of
release 1.1 and are not for integration.

``make views-check`` places each Liberty abstract alone in a top, applies
the same budgets and compares the worst setup and hold of each port group
with the flat block (full netlist and SPEF) at the same corner. The
tolerance is 3 ps, which covers the interpolation of the views' tables. The
check fails on the fast corner's view checked at SS (``make views-cases``).
*Hand-off views* gives the details.

================ ======================= ====================== =======================
Block (run)      Worst setup, view, SS   Worst hold, view, FF   Largest difference to
                                                                flat timing, any corner
================ ======================= ====================== =======================
850 MHz (r32)    +116.1 ps               +14.2 ps               1.5 ps
Grade (r32)      +66.9 ps                +13.4 ps               0.6 ps
Derivative (r32) +60.6 ps                +24.5 ps               0.5 ps
================ ======================= ====================== =======================

Releases 1.0 to 1.3 handed over other blocks for the 850 MHz parts: the
block before the late kit update, that block after the update's ECO
(``views/post_eco/``) and the same after a metal-only change on its spares
(``views/metal/``). None of them is built now, and their views have left
the tree. Their scripts are still in the tree and build those blocks at
commit 426c83a. Release 1.3 is commit 0927209.

950 MHz core grade
------------------

The cluster's 950 MHz parts take the grade (level ``npe_950``,
``views/950/``), with ``core_clk`` at 1.052 ns (950.6 MHz) and ``fab_clk``
unchanged at 1.000 ns. Its functional constraints are
``constraints/npe_950_func.sdc``. It has the function of the 850 MHz block
and release 1.0's outline, pins, pin order and LEF abstract, so the two are
interchangeable in your floorplan. ``fab_clk``, the shift mode, the
uncertainties and every port budget of sections Clocks and modes and Ports
hold for it. The budgets are wire delays across the cluster, so they do not
shrink with the period.

The L2 round trip does not shorten with the core clock, so the grade's
tracker is deeper (section Ports) and holds the rate for the same round
trip in time. At one node every two core cycles and two 32-byte beats a
node, the AXI read data bus is busy in 95% of the fabric cycles, against
85% at 850 MHz, so your L2 must return a beat in almost every cycle.

Dynamic power grows with the clock. The static analysis of the grade takes
6.71 mW for each ``fakeram_256x128`` and 3.36 mW for every other macro,
the specification's figures scaled to the core clock. Budget the power and
the static drop of the cluster's 950 MHz parts with the grade's figures in
section Power.

Derivative in the tall outline
------------------------------

The clusters of the next die give the engine a slot turned a quarter from
today's, 172.80 um wide and 270.81 um tall, with the SM crossbar and the
shared memory to the south and the L2 slice to the north. Those clusters
take the derivative (level ``npe_tall``, ``views/tall/``), and the clusters
of today's die keep the 850 MHz block and the grade.

The derivative has the function, ports, clocks, modes, uncertainties, port
budgets and tracker sizing of the 850 MHz block, with ``core_clk`` at
1.176 ns, so sections Clocks and modes, Resets and Ports hold for it except
for the places of the pins. The budgets are wire delays in the cluster's
floorplan, which in the new slot too keeps the crossbar far, the shared
memory adjacent and L2 across the cluster.

=========================== ================================ ================================
Item                        850 MHz block (``views/850/``)   Derivative (``views/tall/``)
=========================== ================================ ================================
Die                         270.81 x 172.80 um               172.80 x 270.81 um
Core                        266.49 x 168.48 um, fixed at     168.48 x 266.49 um, fixed by the
                            RTL freeze                       slot
Crossbar and shared memory  west edge                        south edge
AXI                         east edge                        north edge
Clocks, resets, test, scan  south edge                       east edge
LEF abstract and pin map    release 1.0's                    its own
=========================== ================================ ================================

Outline and pins
~~~~~~~~~~~~~~~~

The die of 172.80 x 270.81 um lies around a core of 168.48 x 266.49 um,
with the block's margin of 2.16 um, and both sit on the site and row grid.
The slot fixes the outline, so the starting utilization is a result and is
not held to 52%. The eight staging macros stand as a stack at the west end
of the south edge. The frontier and residency macros lie in one row directly
above the stack, the frontier pair at its west end, and the two descriptor
queue macros lie east of the stack.

Every signal pin lies on the south, north or east edge, and the west edge
has no pins:

================================== ==== ===== ==================== ==================== ======
Interface                          Pins Edge  Span of the settings Placed               Layers
================================== ==== ===== ==================== ==================== ======
``smem_``                          272  south x 0.00 to 121.20     x 41.74 to 121.16    M5, M7
``dsc_``, ``cpl_``                 171  south x 122.40 to 172.80   x 122.41 to 170.70   M5, M7
``axi_``                           335  north x 0.00 to 172.80     x 27.79 to 138.64    M5, M7
``core_clk``, ``fab_clk``,         22   east  y 90.27 to 180.54    y 90.38 to 180.50    M4, M6
``core_rst_n``, ``fab_rst_n``,
``test_mode``, ``scan_``
================================== ==== ===== ==================== ==================== ======

The span is the one that the derivative's settings give the interface, and
the floorplan check holds every pin inside it. The placed range comes from
the pin map in ``views/tall/``, that of the layout of run r32, whose final
DEF has the digest 857e6f9ed05a. ``core_clk`` enters at y 164.27 on
M4 and ``fab_clk`` at y 180.50 on M6. The shared-memory span ends at the
east edge of the staging stack, so that the ``smem_`` pins lie under the
drain registers in the stack's channels, and the crossbar's span starts
just east of it, near the descriptor queue. The ``cpl_`` pins lie among the
``dsc_`` pins. The south edge takes 443 pins, 3.4 a micron in the crossbar's
span.

Pins on the south and north edges lie on M5 and M7, because M3 is blocked
over the staging macros, which sit 2.16 um from the south edge. Pins on the
east edge lie on M4 and M6. Width and spacing follow section Ports. The pin
map of ``views/tall/`` gives every port with its place, layer, clock and
budgets, in the columns of section Ports.

Timing views
~~~~~~~~~~~~

The Liberty views at SS, TT and FF are timed on the derivative's own layout
with the late extraction rules, under the functional constraints of the
850 MHz block (``constraints/npe_func.sdc``), and the SDC views hold that
block's constraints of both modes. The derivative's reference registers and
their clock arrivals in ``npe_clocks.csv`` are its own, and you balance the
cluster's registers against them. The derivative's LEF abstract is checked
against its own layout only, because it is not release 1.0's. Every input
pin drives a buffer beside it, so each pin's load in the view is one
buffer's input.

Power
~~~~~

The supply pins are the M9 straps, 34 of ``VDD`` and 33 of ``VSS``. The
grid is that of section Power, with the straps at the same pitch over the
new core, and it assumes the same bump array: a 50 um grid of 16 um pads,
the ``VSS`` bumps at the origin of the block and every 50 um from it, and
the ``VDD`` bumps offset by half a pitch. Place the derivative with its
origin on a ``VSS`` bump and in its own orientation. Its feed points for
the static analysis are those of its own outline, in its own sign-off
configuration, and the macro power is that of the 850 MHz block. Budget the
power of the next die's clusters with the derivative's figures in section
Power.

Scan, layers and spares
~~~~~~~~~~~~~~~~~~~~~~~

Sections Scan, Layers and Spare cells hold for the derivative, with its own
chains, its own spare groups and only the supply straps on M8 and M9 over
the whole core.

Known limits
------------

* The SRAM macros are black boxes with a typical timing view only, which
  every corner reads with a derate of 10% each way. Paths through them, the
  power and the static drop are therefore estimates.
* The GDS holds the macros as empty cells, because the kit has no layout for
  them. DRC and LVS take them as their LEF pins.
* The DRC deck runs on a sample of the die's windows. It does not judge the
  markers of the rules that stock blocks break as well.
* The kit has no LVS deck. The sign-off traces the metal and vias of the
  GDS to the pins of the cells and extracts no device.
* The kit has no antenna rules, so no antenna check runs.
* One set of RC rules, the late update's, serves every corner, so the slow
  and fast corners differ only in their cells.
* The power comes from a simulation without cell delays, so glitch power is
  left out.
* The spare flops are not timed, because their clock gates are held off.
* Only the shift mode of scan is timed. A capture cycle, with ``test_mode``
  high and ``scan_en`` low, is not a mode of the sign-off, and the shift
  mode times no hold into ``D`` pins from the other clock. Follow the
  capture protocol in section Scan.
