Node prefetch engine specification
==================================

The node prefetch engine sits in each ray-tracing cluster, twelve per die.
SMs send it treelet descriptors. It walks each treelet breadth-first, reads
the 64-byte hierarchy nodes from L2 over AXI and writes them into the
cluster's shared memory ahead of traversal. A node that is in flight for one
walk is not read again for a second walk, and a treelet whose key the
residency table holds is not walked again.

The block is implemented flat as one level, ``npe``, on ASAP7 at 850 MHz,
with about 50,000 standard cells and 16 SRAM macros. The ports, formats and
outcomes seen from outside are given in the interface document, and the
units and the signals between them in the microarchitecture document. This
document gives the clocking, the sizing, the budgets, the floorplan and the
verification plan.

Clocks and modes
----------------

============ ============= =========== =============================================
Clock        Port          Period      Clocks
============ ============= =========== =============================================
``core_clk`` ``core_clk``  1.176 ns    Intake, decoder, frontier, dedup, staging,
                                       core side of both FIFOs
``fab_clk``  ``fab_clk``   1.000 ns    AXI master, fabric side of both FIFOs
============ ============= =========== =============================================

The clocks are asynchronous in functional mode. Every crossing goes through
an ``npe_async_fifo`` with Gray pointers or an ``npe_sync`` synchronizer,
and is bounded in the constraints by ``set_max_delay -ignore_clock_latency``
of 1.0 ns with the hold check removed.

====== ============= =========== ================================================
Mode   ``test_mode`` ``scan_en`` Clocks
====== ============= =========== ================================================
func   0             0           ``core_clk`` 1.176 ns, ``fab_clk`` 1.000 ns
shift  1             1           Both ports driven in phase by the tester at 10 ns
====== ============= =========== ================================================

Every reset inside the block is synchronous, because the ASAP7 scan
flip-flops have no asynchronous reset. Each reset pin enters its own domain
through an ``npe_reset_sync`` of three flip-flops, which passes the pin
straight through in ``test_mode``. That select is two library cells (an
inverter and an AND-OR), so that with ``test_mode`` held low the raw pin
reaches no register but the synchronizer's first stage; written as an
expression, it was mapped to a gate with a redundant term that joined the
pin and the last stage. The minimum reset length of 8 core cycles
(9.408 ns) follows from the FIFO reset handshake: the reset crosses into the
other domain (at most 3 cycles of that clock) and the other side's request
crosses back (at most 3 cycles of this clock), and both must be seen while
the reset is still held, so 3 x 1.0 ns + 3 x 1.176 ns = 6.5 ns plus a cycle of
each clock for sampling must fit.

Sizing
------

The sustained rate is one node every two core cycles into shared memory,
so 0.5 nodes per cycle pass through the tracker. By Little's law the tracker
holds 0.5 x T entries, where T is the life of an entry in core cycles. The
L2 round trip, from the AR handshake until L2 has the read's last beat
ready, with the cycles of low ``axi_rready`` not counted (*Node prefetch
engine interface*, section Rates), is at most ``2 x TRACKER_DEPTH`` core
cycles and fills ``TRACKER_DEPTH`` entries. The rest of the life is the
engine's own. The figures below are the means over the entries freed in the
workload run's measured window, at depths of 24, 32 and 40:

========================================================= ==============
Step                                                      Core cycles
========================================================= ==============
Allocation to the AR handshake: request register,         5.8
request FIFO crossing, AR register
Last R beat at the ports to the pop of beat 1: R          5.2
register, return FIFO, two core synchronizer stages
Pop of beat 1 to the free entry: staging write, header    9.4
selection in place order, hand-over to the decoder
Total                                                     20.4
========================================================= ==============

The engine's share therefore needs 20.4 / 2 = 10.2 entries in the workload
run, where L2 readies most reads well inside the bound. At the bound every
entry is busy, so L2 waits for requests whenever the engine's share runs
short, and the share grows by the reads that end after their round trip
and by the time a freed entry waits for the next request. The workload run
therefore does not size the engine's entries. ``TRACKER_ENGINE_ENTRIES`` is
the least value with which the testbench's ``bound_rate`` runs hold 500
nodes per 1,000 core cycles in every 3,000-cycle window of their steady
state, with L2 readying each read 54 fabric cycles after its AR handshake,
and with a random 46 to 54 fabric cycles on seeds 1 to 8. Both are within
``2 x TRACKER_DEPTH`` core cycles at each core period. The lowest window
over those runs, in nodes per 1,000 core cycles:

============================ ========= ========== =========== ===========
``TRACKER_ENGINE_ENTRIES``   1.176 ns, depth 24    1.052 ns, depth 27
---------------------------- -------------------- -----------------------
\                            fixed     random     fixed       random
============================ ========= ========== =========== ===========
12                           495       494        --          --
13                           500       497.2      500         497.3
14                           500       498.7      500         499.0
15                           500       499.7      500         499.5
16                           500       500        500         500
17                           500       500        500         500
============================ ========= ========== =========== ===========

``TRACKER_ENGINE_ENTRIES`` is 16, and every seed of the workload run gives
500 with it. ``TRACKER_DEPTH`` is the sizing parameter, set between 24 and
48 after the first synthesis to come nearest 50,000 cells. Each tracker
entry costs about 290 cells, so even the smallest depth in the range lies
above 50,000, and ``TRACKER_DEPTH`` is 24 (40 entries). Synthesis gives
56,832 cells. The rate then holds for L2 round trips of up to 48 core
cycles.

Budgets
-------

================== ======================= =========================================
Item               Budget                  How it is met
================== ======================= =========================================
Sustained rate     1 node per 2 core       The shared-memory port and the core side
                   cycles, 27.2 GB/s       of the return path each move one beat a
                                           cycle; the fabric side has 17.6% headroom;
                                           the tracker keeps a ready read in L2
AR issue           1 per fabric cycle      The AR register reloads in its handshake
                                           cycle from a skid register
Return to request  12 core cycles          Header stored with beat 0 and selected
                                           after beat 1; the first child bypasses
                                           an empty frontier
Dedup loop         1 core cycle            Flat tracker compare and a one-hot free
                                           register computed the cycle before
Frontier           1 push and 1 pop per    Two single-port macros give two accesses
                   fetched node            a cycle; an 8-entry push buffer absorbs
                                           a header's children; roots and their
                                           children go ahead in a priority queue;
                                           reservations of B minus pops per walk
Staging            1 write and 2 reads per A node is written whole into one group
                   node                    of four macros; the write goes to the
                                           group the drain is not reading
================== ======================= =========================================

Return to request, in core cycles from the cycle in which a node's last beat
leaves the return FIFO (cycle 0), for a node whose walk is alone in the
engine:

===== =======================================================================
0     Beat 1 loads into staging; the header was stored with beat 0
1     The node is written into staging; in-order selection takes the header
2     The header waits in the decoder's input register
3     The walk's root and depth limit are looked up
4     The child base minus the root, and the children within the depth limit
5     The children are cut to the walk's remaining places; with the frontier
      empty, the first child goes straight to the request register
6     Dedup compares and allocates
7     The request register writes the request FIFO
8-10  Request FIFO crossing: Gray pointer and two fabric synchronizer stages
11    The AR register drives the pins, 11.1 core cycles after cycle 0 began
===== =======================================================================

This was measured on the first walk of the workload run. When the frontier
holds entries, the children of a root go through the priority queue, which
adds two cycles when nothing waits ahead of them. Over the roots of the
workload run the mean is 22 cycles, against 142 before the priority queue.
Deeper children wait behind the entries ahead of them in the frontier.

Floorplan
---------

The outline is a rectangle 1.6 times as wide (east to west) as it is tall,
at 52% starting utilization of standard cells and macros over the core. The
macros take 14,970 um2: eight ``fakeram_256x128`` (16.72 x 84 um), four
``fakeram_256x64`` (16.72 x 42 um), two ``fakeram7_256x34`` (8.93 x 42 um) and
two ``fakeram7_64x28`` (14.63 x 6 um). The core size follows from the
synthesized cell area, as the floorplan script prints it.

============= ==================================================================
Region        Contents
============= ==================================================================
South-west    Staging: the eight ``fakeram_256x128`` in one row along the south
              edge, in pairs whose pin edges face a shared channel that holds
              the data registers; group A to the west, group B to the east
West edge     ``smem_`` pins on the southern half next to the drain registers;
              ``dsc_`` and ``cpl_`` pins on the northern half beside intake and
              the two ``fakeram7_64x28``
North-centre  Four ``fakeram_256x64`` and two ``fakeram7_256x34`` along the
              north edge, in mirrored pairs facing shared vertical channels
Centre        Tracker, walk table and decoder
East edge     ``axi_`` pins, the fetch unit and both FIFOs' storage
South edge    Clock, reset and scan pins
============= ==================================================================

The fakeram pins all lie on one vertical edge on M4, and the macros block
M1 to M4, so signals cross them on M5 to M7. Macros are mirrored, never
rotated, so that their horizontal M4 supply stripes stay crossed by M5
straps. Signals route on M1 to M7; M8 and M9 carry power only.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps joined through M7
via stacks with cut pitches that meet the ASAP7 spacing rules. A stack from
M5 to M8 has at most eight rows of cuts, so that its M6 pad stays within
M6's largest width of 0.64 um. The macros'
M4 supply pins are crossed by M5 straps. The block is fed from the
cluster's bump array on M9, on a 50 um grid, with feed points on the M9
straps across each bump's pad footprint. The macros alone give 1.6 W/mm2
over the core and about 4.3 W/mm2 over the staging row (6 mW per
``fakeram_256x128``, 3 mW for the others). M8 and M9 carry no signals, so
their straps lie at half the bump-grid strap pitch (5 um for each net) over
the whole core. The static drop limit is 2% on each rail.

Clock tree and gating
---------------------

Each clock gets its own tree, rooted near its pin. The SRAM clock pins hang
on the register tree. Register groups that load under an enable sit behind
``npe_clock_gate`` instances (the ASAP7 ICG with its test enable on
``scan_en``), at their groups rather than near the root. At least 90% of the
flip-flops are gated, and idle power with clocks running stays within 15%
of the sustained power. Large arrays of small gates hang below a gate of
their own, which opens only while the array can change: the 256 slot gates
of each staging ring below a gate on the ring's write, the tracker
entries' 144 gates below a gate that opens on reset, on a request from the
frontier or while any entry is valid, each walk slot's five gates below a
gate that opens on any event of that slot (the OR of their enables), and
the reverse pointers of each group of eight window blocks below a gate on a
pointer change in that group. Idle power was 19.9% of sustained power
without the first two (run r05). With all four, the 850 MHz block's idle
power is 13.1% of sustained at SS and 10.0% at FF (run r32).

Scan
----

Full scan in eight chains balanced to within one flip-flop. Flip-flops are
swapped for ASAP7 scan flip-flops after the floorplan and stitched after
the first global placement, flip-flops behind one clock gate next to each
other and in order of place. A chain passes from ``fab_clk``
to ``core_clk`` flip-flops at most once, through a lockup latch. Every
chain ends on a ``core_clk`` flip-flop, because ``scan_out`` is timed on
``core_clk``, and no chain ends on a synchronizer's first stage. ``scan_out`` is tied low in the
RTL and rewired by the flow.

Late kit update
---------------

The late kit update bans every buffer and inverter of fractional drive (the
xp sizes) and every AOI or OAI gate with more than four inputs, and raises
wire capacitance on M1 to M4 by 10%. The kit scripts derive both from the
installed kit at build time. Every block is built on the kit as updated:
the banned types are never used, from synthesis on, and every estimate and
the sign-off's three corners take the late extraction rules. *Late kit
update*, the ECO document, gives the rules and the banned cells. The
placement stage places spare groups with the content, grid rule, ties and
``dont_touch`` of that document, at most 2.5% of the instances, every
standard cell within the pitch of a group. Their flops sit behind held-off
clock gates and stay out of the scan chains, because in the functional mode
a flop with no clock would leave its scan input and the next flop's
unconstrained.

950 MHz core grade
------------------

The grade runs ``core_clk`` at 1.052 ns (950.6 MHz) with ``fab_clk``
unchanged at 1.000 ns. It has the function of the 850 MHz block, the same
top module, outline, pins and abstract, and is built like it on the kit as
updated. Its RTL is the block's with the grade's own patch, which sets the
sizing below. The
port budgets are wire delays across the cluster, so they stay the absolute
times of the 850 MHz block.

Sizing
~~~~~~

L2 does not speed up with the core. The 850 MHz block holds the rate for L2
round trips of up to 48 core cycles, 56.4 ns, and the grade must hold it for
the same time, which is 53.6 cycles at 1.052 ns. ``TRACKER_DEPTH`` is
therefore 27 (a round trip of 54 cycles, 56.8 ns). ``TRACKER_ENGINE_ENTRIES``
is chosen by the ``bound_rate`` runs at 1.052 ns as in section Sizing, whose
table gives the lowest windows: 16, as in the 850 MHz block, and the tracker
has 43 entries. The workload run gives 500 on seeds 1 to 8 with it. The
grade synthesizes to 56,128 standard cells.

Two 32-byte R beats a node at 1 GHz cap the fabric side at 526 nodes per
1,000 core cycles, so at the goal rate the AXI read data bus carries a beat
in 95.06% of the fabric cycles of the workload's window (3,000 beats in 3,156
cycles), against 85.03% at 1.176 ns. One beat lost in the window reads 499
nodes and 94.99%. You measure the step means with
``tests/metrics/bench_probe.sh`` and ``tests/metrics/tracker_life.py``, and
the occupancy with ``make grade-occupancy``.

Return to request keeps the steps of the table above. Its fabric part is
fixed in time, so it takes 10.9 to 11.8 core cycles at 1.052 ns (mean 11.33
over 420 nodes), within the 12 cycles, and no register may be added on it.

Budgets at 1.052 ns
~~~~~~~~~~~~~~~~~~~

The dedup compare and allocate stays one cycle, and the decoder's
child-offset arithmetic feeds the request register on the return-to-request
path, so neither can take a register. Each has a budget at SS with 5% OCV,
from the launch clock at the register to the data at the capturing
register's D pin, with clock-to-output included: the period less the setup
uncertainty (35 ps), the capturing flip-flop's setup time and 30 ps of clock
skew.

======================================== ======== ============================== ===========
Path                                     Budget   On the signed-off layout (r24)  Slack at SS
======================================== ======== ============================== ===========
Dedup compare and allocate, frontier     945 ps   793 ps, from ``req_q[5]`` to   +151.8 ps
request register to the free-entry                ``free_entry[30]``
register
Child-offset arithmetic, decoder to the  945 ps   806 ps, from ``place_forward`` +143.6 ps
request register                                  to ``req_q[37]``
======================================== ======== ============================== ===========

The figures come from the sign-off's SS extraction of run r24. The loop's
launch clock arrives 68 ps after its capture clock, because the request
register sits two buffers behind the frontier's output gate; the budget's
30 ps of skew is exceeded there and the path still closes. Synthesis at
1.052 ns maps both paths with LVT and SLVT cells where they are short, and
neither needs a register, a placement group or a change of the gates'
clocks.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival, while the hold check
of an input sets the reference register's early arrival against the port
register's late one. The clock tree stage of the grade moves the clock gate
in front of each input port register up its branch, to a 12 ps lead on the
mean arrival at FF, which cuts the hold buffers at the inputs. The gates of
the AXI read beats stay, since the only net above them lies a 54 ps leaf
buffer nearer the root of ``fab_clk``. The type compare of the descriptor
channel into ``dsc_ready`` has +76.9 ps at SS in r24, so the grade keeps the
registers of the 850 MHz block there.

Derivative in the tall outline
------------------------------

The derivative, level ``npe_tall``, places the engine in a cluster slot
turned a quarter from the block's, on a die 172.80 um wide and 270.81 um
tall. It has the function of the 850 MHz block, the same top module
(``npe``) and the same ports, and is built like it on the kit as updated.
Its outline, pins and abstract are its own. Clocks, modes, constraints,
port budgets and RTL are those of the 850 MHz block.

Sizing
~~~~~~

The core clock, L2 and the pipeline are those of the 850 MHz block, so the
derivative takes its sizing, ``TRACKER_DEPTH`` 24 and
``TRACKER_ENGINE_ENTRIES`` 16 (40 entries), and its RTL with no patch. The
``bound_rate`` runs and the workload run on seeds 1 to 8 (``make
tall-seeds``) give 500 on the derivative's sources.

Outline and pins
~~~~~~~~~~~~~~~~

The slot fixes the outline: a die of 172.80 x 270.81 um and a core of
168.48 x 266.49 um inside the same 2.16 um margin, 3,120 sites wide and 987
rows tall. The netlist after synthesis and the macros fill 52.48% of the
core at the floorplan. This is a result of the outline, reported against the
52% of the 850 MHz block, and the layout must route without overflow.

The crossbar and the shared memory lie south of the slot and L2 north of
it, so the data buses leave through the two short edges:

================================ ====== ================ ======= ====== ==============
Interface                        Edge   Span (um)        Pins    Layers Beside
================================ ====== ================ ======= ====== ==============
``smem_``                        south  0 to 121.20      272     M5, M7 staging stack
``dsc_``, ``cpl_``               south  122.40 to 172.80 171     M5, M7 intake, queue
``axi_``                         north  0 to 172.80      335     M5, M7 fetch
clocks, resets, ``test_mode``,   east   90.27 to 180.54  22      M4, M6 middle third
``scan_``
================================ ====== ================ ======= ====== ==============

The shared-memory span ends at the staging stack's east edge, so that no
descriptor or completion pin lies under staging. M3 is blocked over the
macros, which stand 2.16 um from the die edge, so the north and south pins
use M5 and M7. The south edge holds 443 pins, about 3.4 a micron in both
spans. The pin placer keeps each interface inside its span and packs it
where its registers are, so the AXI pins take about 80 um of the north edge
above the fetch unit. The settings give each span (``pins_*`` in
``flow/tall.tcl``), and the floorplan check holds the placed pins to them.

Floorplan
~~~~~~~~~

A staging pair with its 16 um channel is 49.4 um wide, so the four pairs do
not fit in one row across 168.48 um. Staging is a stack at the west, 20 um
from the west edge as in the 850 MHz block: group A's two pairs along the
south edge and group B's two pairs directly above them, 99 x 168 um. Each
channel then runs from the south edge to the top of the stack and holds the
write and drain registers of both groups. The middle row lies on the stack:
the frontier pair at its west end and the residency pairs east of it, 133 um
in all, 15.5 um from the east edge. The descriptor queue's two macros stand
in the 49 um east of the stack, 20 um from the east edge with their pins
facing it, each spanning an M8 strap of either net as in the 850 MHz block.

=========== ============== ==================================================
Band        North (um)     Contents at placement
=========== ============== ==================================================
South       to 170.26      Staging stack with the ring and drain registers in
                           its channels; intake, the descriptor queue and the
                           completion output east of it, next to their pins;
                           the decoder's walk table from about 120 um up
Middle      170.35 to      Frontier and residency pairs; the decoder and the
            about 220      walk start around the frontier pair
North       to the edge    Tracker as one group of about 109 x 32 um directly
                           north of the middle row from the frontier pair
                           east; the dedup stage beside it; AR issue, R
                           capture and the request FIFO under the AXI pins
=========== ============== ==================================================

The band heights follow from the units' placed areas (run r26): 5,070 um2 of
cells in the south band, 1,758 um2 in the middle and 3,854 um2 in the north.
The return FIFO's storage is placed along the stack's west half, between
120 and 230 um, so the return data crosses toward staging inside the fetch
unit. The residency and frontier row sits directly on the stack, because
the 56.3 um above the row are needed for the tracker and fetch. The power
grid is that of the 850 MHz block over the new outline, and the static drop
on the floorplan with the macros alone is 0.65% on VDD and 0.58% on VSS.
