Node prefetch engine microarchitecture
======================================

The engine is one flat level, ``npe``, with five units on two clocks. This
document gives the units, the signals between them and the rules that the
RTL follows. The ports, packet formats and outcomes seen from outside are in
the interface document; names, widths and formats shared by the units are in
the package ``npe_pkg``.

========== =============== ===== =================================================
Instance   Module          Clock Contents
========== =============== ===== =================================================
u_intake   ``npe_intake``  core  Channel registers, packet decode, configuration,
                                 descriptor queue (two ``fakeram7_64x28``),
                                 release register, completion output
u_decoder  ``npe_decoder`` core  Walk start, walk table, window ring and pins,
                                 attach table, completions, child address
                                 generation, frontier (two ``fakeram7_256x34``
                                 behind an 8-entry push buffer)
u_dedup    ``npe_dedup``   core  Node tracker, residency table (four
                                 ``fakeram_256x64``), return-path control,
                                 in-order decode selection, staging write control
u_fetch    ``npe_fetch``   both  Request FIFO, AR issue, R capture, return FIFO,
                                 reset handshake between the domains
u_staging  ``npe_staging`` core  Eight ``fakeram_256x128``, beat registers,
                                 slot rings, drain, credits, shared-memory port
========== =============== ===== =================================================

Wrappers: ``npe_sram_64x28``, ``npe_sram_256x34``, ``npe_sram_256x64`` and
``npe_sram_256x128`` for the macros, ``npe_clock_gate`` (ASAP7 ICG, test
enable on ``scan_en``), ``npe_sync``, ``npe_reset_sync`` and
``npe_async_fifo``.

Design rules
------------

* One module per file, one statement per line, synchronous active-high
  resets (``rst``), no latches other than inside the ICG cell.
* Every port of ``npe`` is registered next to its pin.
* Register groups that load under an enable sit behind an ``npe_clock_gate``
  whose enable comes from a register where the timing allows it. At least 90%
  of the flip-flops are behind a clock gate.
* SRAM read data is used only in the cycle after the read.
* Each unit takes ``test_enable`` (``scan_en``) for its clock gates.

Node path
---------

1. Intake accepts a packet into its channel register, decodes it, and writes
   a descriptor into the descriptor queue with its effective depth limit.
2. The decoder's walk start pops the queue head, compares the key with the
   active walks, reads the residency set, and either attaches, completes
   with a hit, or starts a walk. A new walk takes a walk slot, the next ring
   block and a frontier reservation of B entries, removes the residency entry
   that names the block, and pushes its root.
3. The frontier pops the entries of each walk in push order, with roots and
   their children ahead of deeper nodes. The pop stage adds the walk's root
   to the entry's offset and assigns the next place of the walk, and hands
   ``(walk, place, depth, address)`` to dedup.
4. Dedup compares the address with every open tracker entry. On a match it
   records the walk as the entry's waiter (it waits if the entry already has
   one). Otherwise it allocates the free entry chosen the cycle before,
   reserves a staging slot and writes the request FIFO. The entry index is
   the AXI ID.
5. Fetch moves the request across to the fabric clock and issues the AR.
   R beats cross back through the return FIFO.
6. Dedup takes beat 0, stores the header in the entry and has staging load
   the beat. On beat 1 staging loads the second beat, and in the next cycle
   the node is written whole into staging for the owner, then once more for
   the waiter. The first write closes the entry: from then on it no longer
   matches new requests.
7. Dedup hands headers to the decoder in place order for each walk: the
   entry whose owner or waiter place equals the walk's next decode place.
   The decoder pushes the children that fit in depth and places.
8. Staging drains nodes and reports each drained copy to the decoder.
9. A walk whose places are all decoded and all drained or retired
   completes: the decoder writes its residency entry and sends its
   completions.

A tracker entry is freed once it is closed, its owner's and waiter's headers
have been handed over, and its copies have been written or retired. It can
be allocated again in the next cycle.

Signals between units
---------------------

Intake to decoder

==================== ===== ==================================================
Signal               Width Description
==================== ===== ==================================================
``desc_valid``       1     Queue head is valid
``desc_ready``       1     Decoder pops the head
``desc``             56    ``descriptor_t``, depth already effective
``cfg``              --    ``config_t``, the applied configuration
``cfg_restart``      1     One-cycle pulse: the window changed; restart the
                           ring at block 0 and clear the residency table
``release_valid``    1     A release from the port, registered
``release_block``    6     Its block
==================== ===== ==================================================

Decoder to intake

==================== ===== ==================================================
``walks_idle``       1     No walk slot is in use and walk start is idle
``blocks_pinned``    1     Some block holds a pin
``sweep_busy``       1     The residency table is being cleared
``dcpl_valid``       1     A completion from walk start or walk end
``dcpl_ready``       1     Intake takes it
``dcpl_data``        32    ``completion_t``
==================== ===== ==================================================

Decoder to dedup

==================== ===== ==================================================
``req_valid``        1     A frontier entry for dedup
``req_ready``        1     Dedup takes it this cycle
``req_walk``         4
``req_place``        6     Place in the walk's block
``req_depth``        3
``req_addr``         34    Node address
``walk_start_valid`` 1     A walk slot starts a walk (reset its decode place)
``walk_start_walk``  4
``res_ce``           1     Residency access
``res_we``           4     Write enable per way (a read when 0)
``res_set``          8
``res_wdata``        64    ``residency_t``, written to every enabled way
==================== ===== ==================================================

Dedup to decoder

==================== ===== ==================================================
``res_rdata``        256   The four ways, the cycle after a read
``dec_valid``        1     A header in place order
``dec_ready``        1     Decoder takes it
``dec_walk``         4
``dec_depth``        3     Depth of the node
``dec_base``         34    Child base
``dec_mask``         8     Child mask (0 for a lost read)
``dec_error``        1     The node's read failed so far
``err_valid``        1     A node copy was written with a read error
``err_walk``         4
``retire_valid``     1     A copy was dropped without a drain (lost read)
``retire_walk``      4
==================== ===== ==================================================

Dedup and fetch (core domain)

==================== ===== ==================================================
``fq_valid``         1     Request to the fabric side
``fq_ready``         1     Request FIFO has room and is out of reset
``fq_id``            6     Tracker index
``fq_addr``          34    Node address
``ret_valid``        1     Return FIFO head is valid
``ret_ready``        1     Dedup pops the head
``ret_id``           6
``ret_resp``         2
``ret_last``         1
``ret_data``         256   Also wired to staging
``fab_lost``         1     One-cycle pulse: the fabric side was reset, every
                           read not yet written into staging is lost
==================== ===== ==================================================

Fetch takes ``cfg.arcache`` and ``cfg.arprot`` on the core side and carries
them in each request FIFO entry.

Dedup to staging

==================== ===== ==================================================
``stg_beat0_load``   1     Load ``ret_data`` as beat 0
``stg_beat1_load``   1     Load ``ret_data`` as beat 1
``stg_wr_valid``     1     Write the loaded node as one copy
``stg_wr_ready``     1     Staging writes it this cycle
``stg_wr_walk``      4
``stg_wr_place``     6
==================== ===== ==================================================

Staging to dedup and decoder

==================== ===== ==================================================
``drain_done_valid`` 1     A copy has been sent as two beats
``drain_done_walk``  4
==================== ===== ==================================================

Decoder to staging: ``walk_block`` (16 x 6 bits, the block of each walk
slot) and ``cfg``.

Walk start and the walk table
-----------------------------

Walk start is one state machine with one residency access at a time, so the
residency table has no read-write hazard. In priority order it serves:

1. Clearing the table after a core reset or ``cfg_restart``: 256 writes of
   zero to all four ways.
2. Ending a walk: read the set, choose a way (an invalid one, else a
   round-robin victim), write the entry, and drop the reverse pointer of the
   victim's block. Then send the owner's completion and the attached ones.
3. Starting the queue head: compare the key with the active walks, read the
   set, compare the four ways, then attach, complete as a hit, or start.
   A start that reuses a block whose reverse pointer is valid first writes
   that way invalid.

A walk slot holds the root, tag, effective depth limit, block, state, error
flags and four counters of up to 64: places pushed, places popped (the next
place), headers decoded, and copies drained or retired. A header counts as
decoded when its children have been pushed, not when dedup offers it, so a
walk cannot end while the children of its last header are on their way. A
walk ends when decoded and retired both equal pushed.

A start that has to wait (for a walk slot, the ring block, frontier room or
an attach slot) returns walk start to idle, so that walk ends, which free
those resources, are served in between; the head is looked up again on the
next try. A hit also waits while its block's pin count is 63 or a pin for
that block is still being added.

A walk reserves B frontier entries when it starts and gives one back with
each pop, because it can never again hold more than B minus its pops. Walk
start keeps the sum of the reservations in one counter and starts a walk
only while the sum plus B stays within 512. The counter takes a pop one cycle
late, which can only overstate the sum, and an ending walk returns the
places that it never pushed. No walk holds more frontier entries than its
reservation, so the frontier always has room for every child that a header
in flight may push, which is the deadlock fix of the design review's DR-2.

Each of the 64 blocks has a pin count (0 to 63) and a reverse pointer (valid,
set, way) to its residency entry.

Frontier
--------

The frontier is one FIFO of 512 entries in two single-port macros, even
entries in one and odd in the other, with an 8-entry push buffer in flops
ahead of it and two head registers behind it. When the macros are empty the
push buffer's head goes straight to the head registers. Each macro makes one
access per cycle. A header's children enter the push buffer together, in
child index order, only when there is room for all of them. Pushes are cut
at push time to the walk's depth limit and remaining places, so no walk
holds more than B entries.

Beside the FIFO, a priority queue of four runs in flops holds roots and the
children of roots. A run is a walk, a depth, the offset of its first entry
and a count of up to 8, because the children that one header pushes lie at
consecutive offsets. A root, or the children of a root, go to the priority
queue when it has a free run, and to the push buffer otherwise. The head
registers take from the priority queue whenever it holds an entry, so a new
walk reaches its second level without waiting behind the deeper nodes of
older walks. Without it, the roots of new walks wait behind several hundred
deeper entries, all walks reach their first levels together, and the
frontier runs dry while they wait on L2.

Entries of one walk still leave in push order. When a root or the root's
children are pushed, the walk has no other entry in the frontier, and its
deeper nodes are pushed only after a child of the root has been decoded.
The macros are read and the push buffer bypassed only while the priority
queue is empty, so no deeper entry of a walk can pass an entry of that walk
in the priority queue. A read already in flight when a run arrives still
enters the head registers first, and belongs to another walk.

Tracker
-------

``TRACKER_DEPTH + TRACKER_ENGINE_ENTRIES`` entries in flops. Each entry
holds the node address, the owner's walk, place and depth, a waiter (valid,
walk, place, depth), the header (valid, base, mask), error, and the flags
closed, owner decoded, waiter decoded, owner copy done and waiter copy done.
A one-hot register holds the free entry that dedup allocates next, computed
from the valid bits of the cycle before, and never names the entry that it
hands out in the same cycle. The request to the fetch unit is registered, so
the request FIFO is written the cycle after the compare.

A header goes to the decoder only after beat 1 of its read has been taken
or the read has been lost, so that a node whose read failed on either beat
pushes no children. Headers go out in place order for each walk: the entry
whose owner or waiter place equals the walk's next decode place.

Dedup takes no beat 0 from the return FIFO while the beat registers in
staging hold a node that still has a copy to write after this cycle. An
entry whose owner copy is written in a cycle in which beat 0 is taken
records no waiter in that cycle: the request waits, finds the entry closed
in the next cycle and allocates a new one. Without this the waiter's copy
would mix beat 0 of the next node with beat 1 of this one.

A waiter whose header has been decoded and whose copy has been written no
longer ties the entry to its walk, so that walk may end and its slot be
reused while the owner still waits for its place. The entry still refuses a
second waiter until it is freed.

Return beats arrive unmixed between IDs. Beat 0 of an ID stores the header,
beat 1 triggers the copies. A read ends at its second beat or at an earlier
beat with ``rlast``. A wrong ``rlast`` or a non-OKAY response sets the
entry's error flag, and the node is still written as it came. A beat whose
ID names no open entry is dropped.

``fab_lost`` closes every open entry whose beat 1 has not been taken: its
header becomes valid with mask 0 and error set if it was not yet, and its
copies are retired one per cycle through ``retire_valid``. An entry whose
beat 1 has been taken is written as usual.

Staging
-------

Group A holds the even slots in macros 0 to 3, group B the odd slots in
macros 4 to 7; word 128 x i of a node is in macro i of its group. Each group
is a ring of 256 slots written and drained in order, with the copy's walk
and place kept beside each slot. A copy is written into the group that the
drain is not reading in that cycle. The drain alternates between the groups
when both hold nodes, reads beat 0 from macros 0 and 1 and then beat 1 from
macros 2 and 3, and has priority over writes. A node starts only with two
credits, so its beats leave in consecutive cycles.

Dedup reserves a slot for each copy (at allocation, and again when a waiter
attaches) and waits when all 512 are reserved. A drained or retired copy
returns its slot.

Fetch and the reset handshake
-----------------------------

The request FIFO (8 x 47 bits) and the return FIFO (8 x 265 bits) are
``npe_async_fifo`` instances. The internal resets are ``core_rst`` and
``fab_rst`` from the two reset synchronizers, and each is synchronized into
the other domain. Each side raises a FIFO reset request, ``core_rst`` or the
synchronized ``fab_rst`` on the core side and the mirror on the fabric side.
While its request is high a side is frozen: it offers no entry and takes
none. A side clears its pointers and its synchronizer stages only while its
own request and the other side's request, synchronized, are both high, so
each side's pointers are cleared while the other side is frozen. A side
leaves the freeze when its own request falls. With resets of at least 8 core
cycles, both sides always clear before either leaves, because two
synchronizer delays (about 3 fabric and 3 core cycles) fit in 8 core cycles.

The AR register sits at the pins with a skid register behind it. The
request FIFO is read only while the skid register is empty, so
``axi_arready`` reaches no FIFO pointer. The AR register reloads in its
handshake cycle, from the skid register first, so an AR can issue in every
fabric cycle. A request that waits in the skid register has not been
offered, and a core or fabric reset drops it.

The fabric side keeps a pending AR through a core reset, one outstanding bit
per ID (set at the AR handshake, cleared by the last beat), and a flush flag
that is set when it sees a core reset and stays set while any bit or a
pending AR remains. While flushing it drops R beats and issues no AR.
``fab_lost`` is a core-domain pulse at the start of each fabric reset seen
by the core side.
