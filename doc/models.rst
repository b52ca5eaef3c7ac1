Protocol and pipeline models
============================

Two Murphi models check the walk protocol before and alongside the RTL. The
protocol model follows the messages between the SMs, the core and fabric
domains, L2 and shared memory, one message at a time in any order. The
pipeline model follows walk start, dedup, the tracker and the in-order decode
cycle by cycle, with every table that these stages read and write. Both are
built at the smallest size at which requests collide. Both check ownership,
data, order and deadlock, and each names the cases it must reach as covers,
so a run that misses one of them fails.

You run both with ``make model``. It is not part of CI. It needs the
``rumur`` package, compiles each generated checker with ``cc -O2 -mcx16``,
runs it on 4 threads with a limit of 300 s, and fails on any error, deadlock,
liveness failure or cover that is never hit. Logs and traces are written to
``build/model/``.

Checks
------

Both models check the same properties. The protocol model also checks the
messages themselves.

=========== =================================================================
Property    Check
=========== =================================================================
Ownership   No two active walks share a block, and no active walk writes a
            block that an SM holds. The pin count of each block equals the
            completions that SMs hold for it. There is at most one open
            tracker entry per node. No AXI ID is issued while its earlier
            read is outstanding (protocol), and the reserved staging slots
            equal the copies pending and staged (pipeline).
Data        Each ``OK`` completion finds its block holding exactly the
            breadth-first node list of its treelet key, and each resident
            entry's block holds its treelet. Each place is written once per
            walk, and no node is written into a block that an SM holds. Each
            staged node is one whole read of the right node (pipeline).
Order       Places follow the breadth-first order whatever the order of L2
            returns and of the two frontier queues (pipeline: each entry's
            node and depth are checked at its pop), and a walk completes
            only after all its copies have been drained or retired. The
            children of a failed or lost read are never pushed (protocol).
Deadlock    From every reachable state, every descriptor can still complete
            while L2 returns, credits come back and SMs release their blocks
            (a liveness property). Frontier reservations leave room for every
            child, so the decoder never waits on a full frontier (pipeline).
=========== =================================================================

In the protocol model, these messages are errors in the state that receives
them:

* an R beat on an ID with no outstanding read,
* an AR on an ID whose earlier read is outstanding,
* a return beat that reaches the core for a free entry, for another node,
  out of beat order, or from a read issued before a core reset,
* a drain beat that reaches shared memory with no credit,
* a completion that no descriptor waits for, or whose block does not hold its
  treelet.

Protocol model
--------------

Each step of the protocol model is one rule, and the checker tries every
order of them. The model has these actors:

* The SM sends descriptors, checks each completion, and releases its blocks.
* The request and return FIFOs carry reads across the clock domains.
* The core domain does walk start (attach, residency hit or new walk), dedup
  against the tracker, the return beats, the in-order decode, staging, the
  drain and walk end with the residency update.
* The fabric domain holds the AR register, an outstanding bit per ID and the
  flush flag.
* L2 holds one read per ID, returns reads in any order with the two beats of
  a read back to back, and may answer either beat with an error.
* Shared memory takes one beat per credit.

A core reset clears the core domain, the SM's view, shared memory, the
residency table and both FIFOs. The fabric domain keeps its pending AR and
outstanding bits, and flushes until they clear. A fabric reset clears L2,
the fabric domain and both FIFOs, and closes every open tracker entry as
lost. A reset is one atomic step, so the FIFO handshake and the reset length
are not modelled.

============================ ==================================================
Size                         Value
============================ ==================================================
Nodes                        3, each pointing at the other two
Treelet keys                 root 0 to depth 2, root 1 alone, root 0 alone
Walk slots, blocks, places   2, 2, 3
Tracker entries              2
Request and return FIFOs     2 entries each
Staging slots, credits       4, 1
Residency ways, attach       2 ways in one set, 1 attach entry
Descriptors                  3 in a run
Resets, read errors          at most one reset (core or fabric) and one error
                             response in a run
============================ ==================================================

With these sizes, ``make model`` explores 2,445,703 states in 53 s. A run
with 4 places per block explores 5,771,663 states in 142 s, with no error.

The protocol model leaves out:

* cycle timing, the frontier and its reservations, which the pipeline model
  covers,
* configuration packets, ``RANGE_ERROR``, ``MALFORMED`` and ``DISABLED``,
* the pin limit and the completion channel's back-pressure,
* resets that last, so the FIFO pointer handshake and the minimum reset
  length are left to the testbench,
* both resets in one run.

Pipeline model
--------------

One rule is one core cycle. Every stage computes its next state from the
state at the start of the cycle, and the environment chooses the inputs of
the cycle:

* a new descriptor, or none,
* beat 0 of any outstanding read, beat 1 of the open burst, or nothing,
* whether shared memory takes a node,
* a release of a block that an SM holds, or none.

The model holds these tables:

* the descriptor queue,
* the walk-start state machine with its walk table (four counters and a
  next decode place per walk),
* attach count, ring, pins, and the residency ways with their reverse
  pointers,
* the frontier FIFO, the priority queue of runs, one head register and the
  pop stage register,
* the reservation counter's one-cycle lag on pops,
* the tracker entries with owner, waiter, read state and flags,
* the beat registers, the staging copy stage and the staged copies with the
  slot count,
* the decoder's header register.

The walk-start state machine serves walk ends ahead of starts, reads the
residency set one cycle and uses it the next, and returns to idle whenever a
start must wait. The stalls are those that the specification states, and no
others:

* a walk slot, frontier room and a free, unpinned ring block for a start,
  where each active walk reserves its block size minus its pops and the
  counter takes a pop one cycle late,
* an attach entry for an attach, and the pin limit for a hit,
* a free tracker entry and a staging slot for an allocation,
* an entry that already has a waiter,
* the in-order decode place,
* the root push, which takes the push cycle from the decoder,
* the beat registers, which hold beat 0 of the next read back while a copy
  of the last one is still to be written.

============================ ==================================================
Size                         Value
============================ ==================================================
Nodes                        3, each pointing at the other two
Treelet keys                 root 0 to depth 2, root 1 to depth 2, root 1
                             alone
Walk slots                   3
Window                       2 or 3 blocks, chosen at reset
Block size                   2, 3 or 4 places, chosen at reset
Frontier                     5 entries, priority queue of 1 run of up to
                             2 entries
Tracker, staging slots       2 entries, 3 slots
Residency, attach, pins      2 ways in one set, 1 attach entry, 2 pins a block
Descriptor queue             2 entries, 3 descriptors in a run
============================ ==================================================

The head register is loaded from the priority queue whenever it holds an
entry, and from the FIFO otherwise. A root, or the children of a root, form a
run when the priority queue has a free run, and go to the FIFO otherwise.
At the pop stage the model checks that each entry's node and depth are those
of its walk's next place in the breadth-first list, so the order of every
walk is checked directly, whatever the order of L2 returns and of the two
queues.

A frontier of 5 is the smallest at which every case of the new rules is
reached. With 4, block size 4 runs one walk at a time, so no FIFO entry is
ever passed by a run. With 6, no header's children come within two entries
of the end of the frontier while the tracker is full. A walk that reaches
the frontier only because running walks have given places back, and a
start that waits only for the pop that the counter has not yet taken, are
both covers. With one run, roots and the children of roots also reach the
FIFO when the run is busy. Root 1 is wanted by three walks at once, and a
node can take two places in one treelet, so that a walk can wait on its own
read. With these sizes, ``make model`` explores 672,861 states in 74 s.
A frontier of 4 to 6 chosen at reset explores 1,706,751 states in 208 s,
with no error.

The frontier never holds all of its entries. Every walk holds at most its
reservation, and the last walk to start holds only its root until it pops,
which gives one place back. So the model covers children that leave one
entry free, and, with every tracker entry busy, two.

The pipeline model leaves out:

* resets and read errors, which the protocol model covers,
* configuration packets and ``RANGE_ERROR``,
* the request FIFO's back-pressure and the AXI side,
* staging groups, macro conflicts and drain beats: one node drains in a
  cycle with a credit,
* the push buffer, the macro read and the second head register, which are
  folded into the FIFO and one head register, and the direct path from the
  decoder to the pop stage when the whole frontier is empty,
* more than one run in the priority queue, and runs longer than two entries,
* the completion channel's back-pressure,
* L2 latency: a read may return from the cycle after its allocation.

The header selection takes the lowest tracker entry first, owner before
waiter. The specification leaves that order free.

Rules the models depend on
--------------------------

The models pass only with the rules below. Each was found by a run in which
it was left out. The table gives how that run failed and the section of the
specification that states the rule.

=== =========================================== ==================================== ================================
No. Rule                                        Failing run without it               Section
=== =========================================== ==================================== ================================
1   Dedup takes no beat 0 from the return FIFO  The waiter copy is written from      Microarchitecture, Tracker
    while the beat registers hold a node that   beat registers that already hold
    still has a copy to write after this        beat 0 of the next read (torn node)
    cycle. An entry whose owner copy is
    written in a cycle in which beat 0 is
    taken records no waiter in that cycle.
2   A header counts as decoded for its walk's   The walk ends and completes while    Microarchitecture, Walk start
    counter when its children have been         its last header's children are       and the walk table
    pushed, not when it is selected.            still on their way to the frontier
3   A header goes to the decoder only after     Children of a read that fails on     Microarchitecture, Tracker
    beat 1 of its read has been taken, or the   beat 1, or that a fabric reset
    read has been lost. A lost read has no      loses, are read and pushed
    children, even when its beat 0 arrived.
4   A start that must wait returns walk start   The start waits for frontier room    Microarchitecture, Walk start
    to idle, so that walk ends are served.      that only the active walk's end can  and the walk table
                                                free, and that end is never served
5   The free-entry register excludes the entry  Two requests in consecutive cycles   Microarchitecture, Tracker
    that it hands out in the same cycle.        get one entry
6   A beat sent on the shared-memory port is    The SM reads its block after the     Interface, Shared-memory write
    visible to SM reads from the next cycle.    completion and misses the last node  port
=== =========================================== ==================================== ================================

When walk start pushes a root in the cycle in which the decoder would push
children, the models let the root push go first and the decoder hold its
header for one cycle. Either order passes, and the frontier section of the
microarchitecture names the one chosen.

Counterexamples
---------------

These are the failing runs behind rules 1 to 6, each as the sequence of
events in the trace that the checker printed. Each is also a directed test
for the top-level testbench.

Rule 1, torn waiter copy (block size 3, window 2)
  Walk 0 starts on root 1 and walk 1 on root 0. Walk 0's root is read, and
  its children 2 and 0 are pushed. Entry 1 holds node 0 for walk 1, and its
  beat 0 and then its beat 1 are taken. In the next cycle the owner copy of
  node 0 is written. In that same cycle walk 0's request for node 0 (place 2)
  matches entry 1 and is recorded as its waiter, and beat 0 of node 2 is
  taken into the beat registers. In the cycle after, the waiter copy is
  written with beat 0 of node 2 and beat 1 of node 0.
  The test sends a descriptor for a root X, and a second for a root whose first child
  is X. Delay X's read so that the second walk's request for X reaches dedup
  one cycle after X's last beat, with another read's beats queued right
  behind. Sweep that delay over a few cycles and compare every copy of X in
  shared memory with X.

Rule 2, early completion (counting at selection)
  Walk 0 starts on root 0 to depth 2. The root's header is selected, and
  counted as decoded, in the cycle in which the root copy drains. Decoded,
  drained and pushed are then all 1, so walk start ends the walk while the
  root's two children are being pushed. The completion finds only place 0
  of the block written.
  The test walks treelets of depth 1 or more, with credits returned at once,
  so that each root copy drains as soon as it is written, and checks every
  completion's count and block against the breadth-first list.

Rule 3, children of a failed read
  Walk 0 starts on root 0 to depth 2. The root's beat 0 is taken, and its
  header is decoded, which pushes its children. A fabric reset then loses the
  read. The same happens when beat 1 carries an error response.
  The test answers beat 1 of a node that has children with ``SLVERR``, and
  checks that no AR is issued for its children and that the completion is
  ``READ_ERROR``. It then repeats with a fabric reset between the two beats.

Rule 4, walk start deadlock (block size 4, window 3)
  Walk 0 is active. The next descriptor needs a new walk, but its
  reservation does not fit in the frontier next to walk 0's. Walk start
  waits in place for frontier room, so walk 0's end is never served, and
  nothing moves again.
  The test sends, at block size 64, more distinct treelets than the frontier
  holds reservations for, and checks that every one completes.

Rule 5, one entry handed out twice
  Dedup allocates entry 0 to node 0 (walk 1's root) in one cycle. In the
  next cycle the free register, computed from the valid bits before that
  allocation, still names entry 0, and walk 0's request for node 2 takes it.
  Both reads now carry ID 0, and the node staged for entry 0 holds beat 0 of
  node 0 and beat 1 of node 2.
  The test brings two new nodes to dedup in consecutive cycles with another
  entry free, and checks that the two ARs carry different IDs.

Rule 6, completion ahead of the data
  A walk on root 0 alone reads its root, stages it and drains it. The walk
  ends and the SM takes the completion. Shared memory commits the beat only
  when it returns the credit, after the SM has read the block.
  The testbench checks that the last beat of every block goes out on
  ``smem_valid`` before the ``cpl_valid`` of any completion naming that
  block.

Seeded faults
-------------

Each fault was put into a build copy of a model, and the invariant that
merely restated the removed rule was taken out, so that an end-to-end check
had to catch the fault.

============================================ ========== ===================================================
Fault                                        Model      Caught by
============================================ ========== ===================================================
Ring block taken while an active walk owns   pipeline   resident treelet no longer in its block (data)
it
Ring block taken while pinned                pipeline   node drained into a block that an SM holds
No waiter stall (a second waiter replaces    pipeline   liveness (the first waiter's walk never completes)
the first)
No frontier reservation, frontier of 3       pipeline   decoder waits on a full frontier
Residency compared on the root alone         pipeline   completed block does not hold its treelet
Headers decoded in return order              pipeline   resident treelet not in its block (order)
Residency entry of a reused block kept       pipeline   resident treelet not in its block
No flush after a core reset                  protocol   a beat from before the core reset reaches the core
Flush ends while an AR is still pending      protocol   a beat from before the core reset reaches the core
No lost-read pulse after a fabric reset      protocol   deadlock (the walk waits for a read that never
                                                        returns)
No residency sweep after a core reset        protocol   completed block does not hold its treelet
Walk ends before its copies drain            protocol   completed block does not hold its treelet, or a
                                                        copy drains for a walk that has ended
============================================ ========== ===================================================

The faults below, in the frontier reservation and the priority queue, were
seeded in the same way into the pipeline model at its current size. None
is caught by an end-to-end check.

============================================ ===================================================
Fault                                        Result
============================================ ===================================================
Reservation shrinks with each push instead   no error (676,366 states)
of each pop
Reservation shrinks by two with each pop     no error (703,823 states)
Start admits a walk one entry beyond the     caught only by the invariant that the reservations
frontier                                     stay within the frontier
Children of depth 1 also go to the priority  no error (673,330 states)
queue
Every header's children go to the priority   no error, with a frontier of 4, 5 or 6
queue
============================================ ===================================================

Each header pushes at most two children, so a walk never holds more than
two frontier entries, and a reservation that is short by a few entries
never lets the frontier overflow. Depth-1 entries reach the FIFO only while
the single run is busy, and by the time a child of one of them is pushed,
its earlier entries have left the FIFO. A run of three children, with a
node that is its own third child, reaches no more of these cases and loses
the cover of a walk that waits on its own read. The reservation and the
order of the priority queue therefore rest on the decoder's assertions
(occupancy within the reservations, and no macro read or bypass for a walk
that has a run), which the testbench runs with full-width treelets.

DR-2's deadlock is not reached at this size either. The model checks
instead that the decoder never waits on a full frontier and that every
descriptor completes, including runs in which the children of a header
leave two frontier entries free while every tracker entry is busy.
