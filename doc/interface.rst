Node prefetch engine interface
==============================

The node prefetch engine (``npe``) takes treelet descriptors from the SMs,
walks each treelet breadth-first, reads the 64-byte nodes from L2 over AXI
and writes them into a window of the cluster's shared memory. A node that is
in flight for one walk is not read again for a second walk that wants it,
and a treelet whose key the residency table holds is not walked again. This
document gives everything that can be seen at the ports, so that you can
verify the block from it alone.

Clocks and resets
-----------------

=============== ======== ================================================
Port            Clock    Description
=============== ======== ================================================
``core_clk``    --       Core clock, 1.176 ns (850 MHz)
``fab_clk``     --       Fabric clock, 1.000 ns, asynchronous to core
``core_rst_n``  core     Core reset, active low, asynchronous pin
``fab_rst_n``   fabric   Fabric and AXI reset, active low, asynchronous pin
``test_mode``   --       0 in functional mode, 1 in scan shift
``scan_en``     --       Scan enable, 0 in functional mode
``scan_in``     --       8 scan chain inputs, unused in functional mode
``scan_out``    --       8 scan chain outputs, 0 in the RTL
=============== ======== ================================================

Every register inside the block has a synchronous reset. Each reset pin is
sampled by three flip-flops of its own clock, so a reset takes effect three
cycles after the pin falls and ends three cycles after it rises. In
``test_mode`` the pins act directly, so that scan controls them.

Minimum length
  Each reset pin must stay low for at least 8 cycles of ``core_clk``
  (9.408 ns at 1.176 ns, 8.416 ns in the 950 MHz grade), with both clocks
  running. Either length is more than 8 cycles of ``fab_clk``. In that time
  the reset crosses into the other domain through a two-flop synchronizer
  and the acknowledgement crosses back, so both sides of both clock-crossing
  FIFOs clear their pointers while the other side is frozen.

Core reset alone
  Clears intake, the descriptor queue, every walk, the tracker, the frontier,
  staging, the completion channel and the configuration. The fabric side
  keeps running. It completes an AR handshake that was pending, keeps one
  outstanding bit per AXI ID, accepts and drops every R beat of reads issued
  before the core reset, and issues no new AR until every such read has
  returned its last beat. No descriptor or completion of the time before the
  reset is seen afterwards.

Fabric reset alone
  Resets the AXI master and, by the AXI rules, the L2 side with it, so no
  beat of an earlier read returns afterwards. The core side keeps its walks.
  Every node whose read had not been written into staging is lost: its
  tracker entry and staging reservation are freed, and each walk that needed
  it completes with status ``READ_ERROR`` once its other nodes have drained.
  A read lost to a fabric reset counts as a failed read, so its node keeps
  its place and has no children. A node whose read had already been written
  into staging is kept. It is written into its place and its children are
  read, so a walk that lost no other node completes ``OK``.

Both resets
  Together they clear everything. They may start and end in any order.

After a core reset the engine clears all 256 sets of the residency table
(about 260 core cycles) before ``dsc_ready`` rises. After a fabric reset,
``axi_arvalid`` stays low until the clock-crossing FIFOs have left reset on
both sides (about 8 core cycles after the later of the two internal resets
ends).

================= ========================== ======================================
Port              During reset               First cycle after reset
================= ========================== ======================================
``dsc_ready``     0 (core reset)             0 until the residency sweep is done
``cpl_valid``     0 (core reset)             0
``smem_valid``    0 (core reset)             0; the engine holds 8 credits
``axi_arvalid``   0 (fabric reset); after    0
                  core reset alone only a
                  pending AR completes
``axi_rready``    0 (fabric reset); 1 while  0 after fabric reset
                  dropping old beats after
                  core reset alone
================= ========================== ======================================

A transfer offered in the first cycle after a reset ends (``dsc_valid``,
``cpl_ready``, ``smem_credit``, ``axi_arready``, ``axi_rvalid``) is not
accepted until the corresponding ready or credit rule below allows it. A
credit pulse on ``smem_credit`` while the core domain is in reset is lost.
The shared memory must be reset with ``core_rst_n``.

Ports
-----

Every input is registered next to its pin and every output comes from a
register.

SM descriptor channel (west edge, ``core_clk``)

===================== ===== ===== ===========================================
Port                  Dir   Width Description
===================== ===== ===== ===========================================
``dsc_valid``         in    1     A packet is offered
``dsc_ready``         out   1     The engine accepts the packet this cycle
``dsc_data``          in    128   Descriptor or configuration packet
``dsc_release_valid`` in    1     The SM has finished with a block
``dsc_release_block`` in    6     The block being released
===================== ===== ===== ===========================================

A packet is transferred in a cycle where ``dsc_valid`` and ``dsc_ready`` are
both high. ``dsc_valid`` and ``dsc_data`` must stay stable until then. The
engine holds up to 67 descriptors that have not started, the one that waits
at walk start included (64 in the queue and 3 in registers). ``dsc_ready``
falls as soon as a configuration packet has been accepted, until that packet
has been applied and any residency clear that it starts has ended.
Releases have no ready signal: a release is taken in every cycle where
``dsc_release_valid`` is high, outside core reset, so that it can never wait
behind descriptors.

SM completion channel (west edge, ``core_clk``)

============= ===== ===== =============================================
Port          Dir   Width Description
============= ===== ===== =============================================
``cpl_valid`` out   1     A completion is offered
``cpl_ready`` in    1     The SM takes the completion this cycle
``cpl_data``  out   32    Completion word
============= ===== ===== =============================================

A completion is transferred in a cycle where ``cpl_valid`` and
``cpl_ready`` are both high. ``cpl_valid`` and ``cpl_data`` stay stable
until ``cpl_ready`` is high.

Shared-memory write port (west edge, ``core_clk``)

=============== ===== ===== ==============================================
Port            Dir   Width Description
=============== ===== ===== ==============================================
``smem_valid``  out   1     One 32-byte beat is written this cycle
``smem_addr``   out   14    Beat address in 32-byte units
``smem_data``   out   256   Beat data, byte 0 in bits 7:0
``smem_credit`` in    1     One credit returned this cycle
=============== ===== ===== ==============================================

The engine holds 8 credits when the core reset ends. Each beat uses one
credit, and the engine sends no beat with no credit left. The shared memory
returns one credit for each beat it has consumed, at most one per cycle. A
node is written as two beats in consecutive cycles, the lower 32 bytes at
the even address first, so the engine starts a node only with two credits. A
beat sent on the port must be visible to SM reads from the next cycle,
because the completion that names its block can follow at once.

AXI4 read master (east edge, ``fab_clk``)

================= ===== ===== =================================================
Port              Dir   Width Description
================= ===== ===== =================================================
``axi_arvalid``   out   1     Read address valid
``axi_arready``   in    1     Read address ready
``axi_araddr``    out   40    Byte address of the node, 64-byte aligned
``axi_arid``      out   6     Tracker entry index
``axi_arlen``     out   8     Always 1 (two beats)
``axi_arsize``    out   3     Always 5 (32 bytes)
``axi_arburst``   out   2     Always INCR (01)
``axi_arcache``   out   4     From the configuration
``axi_arprot``    out   3     From the configuration
``axi_rvalid``    in    1     Read data valid
``axi_rready``    out   1     Read data ready
``axi_rdata``     in    256   Read data
``axi_rid``       in    6     Read ID
``axi_rresp``     in    2     Read response, OKAY (00) or an error
``axi_rlast``     in    1     Last beat of the read
================= ===== ===== =================================================

Each AR reads one node as two 32-byte beats. ``axi_arid`` is the index of
the tracker entry that holds the read, so reads with different IDs may
return in any order. A read ends at its second beat, or at an earlier beat
with ``axi_rlast``; ``axi_rlast`` on the first beat or missing on the second
fails the read. An ID is not issued again until its earlier read has
ended. The engine has ``TRACKER_DEPTH + TRACKER_ENGINE_ENTRIES``
IDs, numbered from 0, and all of them can be outstanding at once: 40 in
the 850 MHz block and in the derivative in the tall outline, and 43 in the
950 MHz grade. The engine requires a read data interleaving depth of one: the two beats of a read return in order and no beat of another
ID comes between them. ``axi_rready`` may be low for back-pressure.

Packets
-------

Bits 127:124 of ``dsc_data`` give the packet type, and bits 49:34 carry the
SM's tag in every packet type.

Descriptor (type 1)

=========== ======= ==========================================================
Bits        Field   Description
=========== ======= ==========================================================
127:124     type    1
49:34       tag     Returned in the completion
52:50       depth   Depth limit: nodes at depth 0 (the root) to this depth
33:0        root    Node address of the root (byte address bits 39:6)
others      --      Ignored
=========== ======= ==========================================================

The effective depth limit of a descriptor is the smaller of its own depth
field and the configured depth limit. The treelet key is the root together
with the effective depth limit.

Configuration (type 2)

=========== ================== ==============================================
Bits        Field              Description
=========== ================== ==============================================
127:124     type               2
49:34       tag                Returned in the completion
8:0         window_base        Window start in 1 KB units
14:9        window_blocks_m1   Number of blocks in the window, minus 1
16:15       block_size         0: 16 nodes, 1: 32 nodes, 2: 64 nodes
19:17       depth_limit        Configured depth limit
20          enable             0: descriptors complete at once as DISABLED
21          reuse_enable       0: no residency hits, every descriptor walks
25:22       arcache            Drives ``axi_arcache``
28:26       arprot             Drives ``axi_arprot``
others      --                 Ignored
=========== ================== ==============================================

The configuration after a core reset is window_base 0, window_blocks_m1 7,
block_size 2, depth_limit 7, enable 0, reuse_enable 1, arcache 0 and
arprot 0.

A configuration packet is held at intake, with ``dsc_ready`` low, until the
descriptor queue is empty and no walk is active, so that it applies to the
descriptors sent after it and to no others. If it changes window_base,
window_blocks_m1 or block_size it is also held until every block has been
released, and it then restarts the window ring at block 0 and clears the
residency table (256 core cycles). When it has been applied the engine
sends a completion with status ``CONFIG`` and the packet's tag. After a
window change that completion can come before the residency table has been
cleared, and ``dsc_ready`` stays low until the clear ends.

Any other type, and a configuration with block_size 3, is malformed. It is
dropped and answered with status ``MALFORMED`` and the tag from bits 49:34.

A window spans ``(window_blocks_m1 + 1) << block_size`` KB from window_base.
A configuration whose window runs past the end of the 512 KB shared memory,
``window_base + ((window_blocks_m1 + 1) << block_size) > 512``, is malformed
as well. It is answered ``MALFORMED`` with its tag, and the configuration in
force stays. A window that ends exactly at 512 KB is accepted.

Completion word

=========== ======= ==========================================================
Bits        Field   Description
=========== ======= ==========================================================
31:29       status  See below
28:22       count   Number of nodes written into the block (0 to 64)
21:16       block   Block of the window that holds the treelet
15:0        tag     The descriptor's tag
=========== ======= ==========================================================

====== ================ ========================================================
Value  Status           Meaning
====== ================ ========================================================
0      ``OK``           The treelet is in the block; the SM must release it
1      ``READ_ERROR``   An AXI error response, a wrong ``axi_rlast``, or a read
                        lost to a fabric reset; the block is not usable
2      ``RANGE_ERROR``  A child pointer lay outside the reach of the frontier;
                        that child and its subtree are missing from the block
3      ``MALFORMED``    The packet was malformed and dropped
4      ``CONFIG``       The configuration packet has been applied
5      ``DISABLED``     The engine is disabled and did not walk the treelet
====== ================ ========================================================

A walk with both a failed read and a child out of reach completes with
``READ_ERROR``. Count and block are 0 for statuses 3, 4 and 5. For statuses
1 and 2 the count is the number of places that the walk used. Only an ``OK`` completion pins
its block. The SM must release every ``OK`` completion exactly once, by
``dsc_release_valid`` with that block, when it no longer reads the block.
A release of a block that holds no pin is ignored. A block stays pinned for
at most 63 completions at once; a descriptor that would pin it a 64th time
waits at walk start.

Node format
-----------

A node is 64 bytes at a 64-byte aligned address. The header is in the first
beat (bytes 0 to 31):

=========== =========== =====================================================
Bits        Field       Description
=========== =========== =====================================================
33:0        child_base  Node address of the first child
41:34       child_mask  Bit i set: child i exists
=========== =========== =====================================================

Child i has the node address ``child_base + popcount(child_mask[i-1:0])``,
so the children are packed in index order. The rest of the node is carried
to shared memory unchanged.

Treelet walk
------------

The walk of a treelet with root R, effective depth limit D and block size B
(in nodes) writes into one block the first B nodes of the breadth-first
order of the subtree below R, cut at depth D. The root is at depth 0 and in
place 0. The breadth-first order takes the nodes level by level, and within
a level in the order of their parents' places and then of child index. This
order does not depend on the order in which L2 returns the reads. A node that
is reached twice in one treelet is written at both places.

Place k of block b lies at shared-memory beats

``window_base * 32 + (b * B + k) * 2`` and the next one.

A node is read from L2 only if some walk needs it in its block. A child that
would fall beyond place B-1 or below depth D is not read. A child is out of
reach when its address minus the root's, modulo 2^34 and taken as a signed
number, is 2^26 or more, or -2^26 or less. Such a child is not read and
takes no place, and the walk completes with ``RANGE_ERROR`` if that child
was within the depth limit and would have had a place. A node whose read
failed is taken as having no children.

Walk start
~~~~~~~~~~

Descriptors are started in the order in which they were accepted, one at a
time. For each one the engine checks, in this order:

1. A walk of the same treelet key is active: the descriptor attaches to it
   and completes with it.
2. With reuse_enable, the residency table holds the key: the descriptor
   completes at once with status ``OK``, the block and the count. A key
   that has left the table (section Residency table) goes on to step 3.
3. Otherwise a new walk starts. It needs a free walk slot (16 slots), the
   next block of the window ring, and frontier room for B entries. An
   active walk's room shrinks by one with each of its nodes that leaves the
   frontier for dedup, and the rooms of all active walks together stay
   within 512. The next ring block must
   not belong to an active walk and must hold no pin. The first walk after
   a reset or a window change takes block 0. Walk start waits until
   all of these hold, in order: it does not skip a busy block.

A walk ends when all of its nodes have been written into shared memory. Its
descriptor and every attached one then complete. With status ``OK`` and reuse_enable, the treelet key is
entered as resident with its block and count.

Attaching is limited to 16 attached descriptors over all walks. A
descriptor that would be the 17th waits at walk start.

Where requests meet
~~~~~~~~~~~~~~~~~~~

========================================= ==========================================
Case                                      Outcome
========================================= ==========================================
Two descriptors with one root and one     The second attaches to the walk of the
effective depth                           first, or hits its resident entry
One root with two effective depths        Two walks into two blocks; nodes that
                                          both need while in flight are read once
Two requests for one node at once         Read once and written into both
                                          places, whether from one walk or from
                                          two (a root in flight as another
                                          walk's child, for one)
A node wanted again after its read was    Read again from L2
written into staging
Three or more requests for one node       Each read serves at most two requests.
                                          A further request waits until that read
                                          completes and then reads the node again,
                                          and the next request can share that read
The next ring block belongs to an active  Walk start waits; later descriptors wait
walk or is pinned                         behind it
Frontier room, walk slots, attach slots   Walk start waits
Staging slots (512)                       Node requests wait for a free slot
Credits                                   The drain waits; nodes stay in staging
AXI IDs                                   One read per ID at a time; the order of
                                          returns between IDs is free
A configuration packet and descriptors    Descriptors after it wait at intake
Completions of different descriptors      The order is free
A release and a completion of one block   Both counted in the same cycle
========================================= ==========================================

A walk wants a node when its request reaches the dedup compare, in frontier
order, and it shares a read only if that read is still in flight then. A
request that waits behind others for a free tracker entry can therefore read
a node again.

Residency table
~~~~~~~~~~~~~~~

The residency table has 256 sets of four ways. The key of root R and
effective depth limit D lies in set

``R[7:0] ^ R[15:8] ^ R[23:16] ^ R[31:24] ^ {R[33:32], 3'b000, D}``

over the node address bits of R. A walk that ends with status ``OK`` while
reuse_enable is set enters its key in the lowest-numbered empty way of that
set, or else in the way that one round-robin counter for all sets names
(way 0 after a core reset), which then steps to the next way. A fifth resident key of a set therefore
removes one of the four, and the treelet of the removed key is walked again
when it is asked for.

A residency entry names a block. When the ring gives that block to a new
walk, the entry is removed first, so a later descriptor for the old treelet
misses. A configuration that changes the window removes every entry.

Rates
-----

The engine writes one node into shared memory every two core cycles
(27.2 GB/s) in steady state, with reads returning in any order and credits
returning promptly, while L2 has each read's last beat ready within
``2 x TRACKER_DEPTH`` core cycles of its AR handshake, the cycles in which
the engine holds ``axi_rready`` low not counted.

From the core cycle in which a node's last beat leaves the return FIFO into
staging to the AR of its first child takes at most 12 core cycles when
nothing else contends. That cycle begins less than 5 core cycles after the
``fab_clk`` edge that takes the beat at the ports, at 1.176 ns and at
1.052 ns, so at the ports the AR follows the last R beat within 17 core
cycles. The 5 cycles cover the crossing of the write pointer of the read's
beat 0, which enters the return FIFO at that edge at the latest, with up to
one core cycle and the pointer's path of at most 1.0 ns to the first
synchronizer stage, the second stage and the registered empty flag, and then
the cycle in which beat 0 leaves.
