Design review
=============

The plan was reviewed before design work against the requirements alone,
and again later by reading the plan and the requirements. Each finding
below has a failing case worked through the plan, a fix that the
specification now states, and the test or run that covers it. Bench runs
are named by their ``+test=`` argument. The state of each check is kept in
the README's results table, not here.

First review
------------

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
DR-1  high       32 entries held 64 cycles of L2 round trip plus about Bench ``bound_rate`` (L2 at the bound, fixed and
                 10 cycles of the engine's own give 432 nodes per      random latency, every 3,000-cycle window at 500);
                 1,000 cycles. Fix: the round trip is L2's and         bench ``workload``, goal
                 ``TRACKER_ENGINE_ENTRIES`` (16, sized in the          ``bench_nodes_per_1000_cycles`` at least 500
                 specification) come on top.
DR-2  high       Sixteen full-width treelets fill the frontier while   Pipeline model (deadlock); bench ``limits`` with
                 every tracker entry waits on a push, and the return   full-width treelets at block size 64
                 path deadlocks. Fix: each walk reserves B frontier
                 entries at walk start, less one for each of its
                 pops, within 512 in total, and pushes are cut to its
                 remaining places.
DR-3  high       A long walk still owns block 0 when the ring comes    Bench ``limits`` (two-block window, mixed sizes,
                 back to it. Fix: walk start waits while the next      every block checked)
                 ring block belongs to an active walk or holds a pin.
DR-4  high       A core reset alone zeroes one side of a FIFO, and     Bench ``core_reset``, ``fab_reset``, ``resets``
                 the other side sees phantom entries. Fix: both sides  (minimum length, every cycle offset)
                 freeze and clear their pointers under a two-way
                 handshake; minimum reset length 8 core cycles.
DR-5  high       Reads outstanding at a core reset return onto IDs     Bench ``core_reset`` with an L2 that returns late
                 that new walks reuse. Fix: the fabric side keeps an
                 outstanding bit per ID, drops old beats and issues
                 no AR until all bits clear.
DR-6  high       A window change applied at intake while walks are     Bench ``config``
                 active splits them across two windows. Fix: the
                 packet waits until the queue is empty and no walk
                 is active, then restarts the ring and clears the
                 residency table.
DR-7  high       A root in flight as another walk's child is pruned    Pipeline model; bench ``dedup``
                 and the second walk never gets it. Fix: the second
                 walk is recorded as the tracker entry's waiter and
                 the node is written for both.
DR-8  high       Staging writes and drain reads collide in the         Bench ``workload`` with reordered returns
                 single-port macros. Fix: a node is written whole in
                 one cycle into the group the drain is not reading,
                 and the drain has priority.
DR-9  high       Two single-port frontier macros cannot take two       Bench ``workload`` with full-width nodes
                 pushes and two pops a cycle. Fix: an 8-entry push
                 buffer and pushes cut at push time.
DR-10 high       One feed point a bump gives 2.7% static drop.         Layout ``pdn`` stage IR estimate; signoff ``ir``
                 Fix: feed points across each bump's pad footprint
                 and M8 and M9 straps at a 5 um pitch a net.
DR-11 medium     The north macros do not fit rotated, and the first    CI floorplan check (orientation, utilization);
                 outline was 54% utilized. Fix: mirrored pairs, never  signoff ``macros``
                 rotated, and a core sized from the measured area.
===== ========== ===================================================== =====================================================

Second review
-------------

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
SR-1  high       A resident hit hands an SM block 0, and the next      Bench run checking each block again before its
                 miss takes block 0 while the SM still reads it. Fix:  release; pipeline model (pins)
                 a release input on the descriptor side that never
                 waits behind descriptors, and a pin count per block;
                 the ring waits for a count of zero.
SR-2  high       Node places follow L2's return order, so an SM        Bench ``axi`` and ``workload`` (reordered returns,
                 counting in breadth-first order reads the wrong       every block checked against the breadth-first list)
                 node. Fix: headers are handed to the decoder in
                 place order for each walk, held in the tracker
                 entry until then.
SR-3  high       A resident hit ignores a deeper depth limit. Fix:     Bench ``dedup`` (one root with two depth limits)
                 the treelet key is the root together with the
                 effective depth limit, for residency and attach.
SR-4  high       A walk that attaches after a node's header was        Pipeline model; bench ``dedup``
                 decoded never gets the node's children. Fix: the
                 header stays in the tracker entry until the waiter's
                 turn in place order.
SR-5  high       Residency entries survive a core reset and match a    Bench ``core_reset`` (old treelet requested after
                 new walk's block and generation. Fix: the table is    the reset)
                 cleared after every core reset before ``dsc_ready``
                 rises; entries are removed by a reverse pointer when
                 the ring reuses their block, so no counter wraps.
SR-6  high       Slots fixed at dedup put consecutive returns in one   Bench ``workload`` with reordered returns
                 staging group, giving 333 nodes per 1,000 cycles.
                 Fix: only a slot count is reserved at dedup, and the
                 group is chosen at write time.
===== ========== ===================================================== =====================================================

Changes after the reviews
-------------------------

The workload run first gave 467 nodes per 1,000 cycles. The architecture
was changed for the rate as below, and the change was worked through the
same way: the failing case, the fix, and the run that covers it.

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
CR-1  high       A new walk's root and its children wait behind        Bench ``workload`` (500 at depths 24 to 48, seeds
                 hundreds of deeper entries of older walks in the      1 to 5); the decoder's order assertions; pipeline
                 single frontier FIFO, so walks reach their first      model (order per walk), which at its size does not
                 levels together and the frontier runs dry while all   catch a seeded fault in these rules
                 wait on L2. Fix: roots and their children go into a
                 small priority queue of runs taken ahead of the
                 FIFO; each walk still leaves in push order.
CR-2  medium     Fixed reservations of B entries allow only 8 walks    Bench ``limits``; the decoder's reservation
                 at block size 64 although a walk's future pushes      assertion; pipeline model (no overflow at its size)
                 shrink as it pops. Fix: a walk's room is B minus its
                 pops, and the sum stays within 512.
CR-3  medium     One AR every two fabric cycles leaves no margin for   Fetch unit test at full rate; bench ``workload``
                 bursts. Fix: a skid register behind the AR register
                 gives one AR per fabric cycle.
===== ========== ===================================================== =====================================================

Release 1.2
-----------

Spare cells and a metal-only change were added to the plan for release 1.2
and reviewed the same way.

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
DR-12 high       Spares put into the base flow after global            ``make signoff`` layout bit-identical to release
                 placement give a new base whose placement, clock      1.1's; sign-off of ``npe_eco`` (``frozen``, spares
                 tree and routing differ everywhere from the signed-   under ``except``); own check ``check_changes`` with
                 off database, so the kit-update ECO's 5% count and    the spares counted (runs r15, r17 and r18)
                 ``[frozen]`` start no longer refer to it. Fix: the
                 base stays release 1.1's; the kit-update ECO adds
                 the spares in free sites with every other cell
                 locked and counts them in its 5% (at most 2.5%).
DR-13 high       The router also moves neighbouring wires and clock    Sign-off of ``npe_metal``: ``frozen`` (clock tree,
                 trunks when it routes the changed nets; a moved       base layers, goals on cells and ``nets_rerouted``)
                 core_clk trunk near intake shifts the clock at the    and ``slack`` at FF, late rules (runs r16 to r19)
                 intake and port registers, where hold at FF keeps
                 +12.4 ps and metal-only repair has only spare
                 buffers. Fix: the changed nets are routed alone with
                 every other net's wiring held, and the sign-off
                 bounds the rerouted nets and allows no cell change.
DR-14 medium     Sixty groups at a 25 um pitch need 37,500 um2, but    Own check ``check_spares`` on the post-ECO layout
                 the core less the macros is about 29,900 um2, so the  (largest distance to a group, count of each type);
                 spare count and the gates within reach of intake      the change's count of each type within reach of
                 were overstated. Fix: a pitch of about 20 um over     intake's packet registers (runs r15 to r19)
                 the standard-cell area, and a count of each spare
                 type within reach of intake before the mapping.
DR-15 medium     ``[frozen]`` ``base_layers`` compares cells and       Sign-off of ``npe_metal`` (``frozen`` with
                 fill, not wires, so a change that touches the power   ``layers`` V7, M8, V8 and M9); the layer compare of
                 straps or their vias would pass. Fix: the metal-only  the two GDS files (runs r16 to r19)
                 sign-off's ``[frozen]`` table holds V7, M8, V8 and
                 M9.
===== ========== ===================================================== =====================================================

Release 1.3
-----------

A 950 MHz core grade of the changed block was added to the plan for release
1.3 and reviewed the same way, against the requirements, the plan and the
run records and views of release 1.2.

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
DR-16 high       The path list came from the 850 MHz runs on the kit   Post-ECO block timed at 1.052 ns and the grade's
                 as installed. On the updated kit the dedup compare    first placement (run r20); sign-off ``slack`` of
                 and allocate has +75.8 ps at SS (r13), about -48 ps   ``npe_950`` at SS (run r24)
                 at 1.052 ns, and it and the decoder's arithmetic lie
                 where no register can go. Fix: the path list comes
                 from the post-ECO block; both close by synthesis and
                 repair at the new period, each with an SS budget in
                 the specification.
DR-17 high       L2 does not speed up with the core: 56.4 ns is 53.6   Sign-off ``bench`` goal at 1.052 ns; ``make
                 cycles at 1.052 ns, and 24 + 12 entries give about    grade-seeds`` (seeds 1 to 8) and ``make
                 480 nodes per 1,000 cycles. Fix: ``TRACKER_DEPTH``    grade-occupancy`` (AXI read data bus busy); bench
                 27, ``TRACKER_ENGINE_ENTRIES`` sized again at         ``bound_rate`` at 1.052 ns
                 1.052 ns (16), the workload run on several seeds.
DR-18 medium     The type field of the descriptor channel reaches the  Sign-off ``slack`` on the ``dsc_`` ports of
                 ``dsc_ready`` register through a compare about 6 ps   ``npe_950`` (run r24); the bench's ``config`` run
                 short at 1.052 ns in the changed block's SS view.
                 Fix: the core inputs are a path class of their own,
                 closed by placement and threshold voltage, or by a
                 registered decode that adds no latency.
DR-19 medium     The outline is fixed while the kit and the period     Own check ``utilization`` with the kept outline
                 grow the area; 52% of the core allows about 8,377     (52.5% at the floorplan); routing of the grade
                 um2 of cells. Fix: the grade's starting utilization   without overflow (runs r20 to r24)
                 is a reported result, timing closes with threshold
                 voltage before upsizing, and the grade must route
                 without overflow.
DR-20 medium     A spare flop in a chain behind a held-off gate whose  Own check ``scan_chains`` on the grade's layout
                 test enable is tied low gets no clock in ``shift``,   (spare flops listed outside the chains); the floorplan
                 and its chain breaks. Fix: spare flops in the chains  check of the chains (run r24)
                 need the gate's test enable on ``scan_en``. The grade
                 keeps its spare flops out of the chains, because in
                 the functional mode a held-off gate leaves their scan
                 inputs and the next flop's unconstrained (run r22).
===== ========== ===================================================== =====================================================

Derivative in the tall outline
------------------------------

A derivative of the changed block in a slot turned a quarter was added to
the plan for release 1.4 and reviewed the same way, against the
requirements, the plan and the layouts of release 1.3.

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
DR-21 high       The plan's macro figures left out the 16 um channels  The derivative's first placement (run r26): band
                 (a staging pair is 49.4 um, the stack 99 um, the      areas and the tracker's place from ``make
                 middle row about 133 um), and its 45 um middle band   tall-placement-report``; sign-off ``slack`` of
                 holds about 2,540 um2 of cells while the tracker      ``npe_tall`` at SS (runs r27, r28)
                 alone needs about 2,800 um2. Fix: the band heights
                 come from the units' placed areas, with the tracker
                 as one group directly north of the frontier pair.
DR-22 medium     The plan let the release sign off only the            The release run's record
                 derivative and keep the earlier verdicts, so no run
                 of the release commit would give SIGNOFF PASS for
                 every block it ships. Fix: ``make release`` signs
                 off every block it ships, at most two at once,
                 started at the beginning of a session.
DR-23 medium     The requirements put the SM channel and the           Floorplan check on the derivative's placed layout
                 shared-memory port on the west edge and AXI on the    with its own settings (runs r26 to r28); bad input
                 east, and the floorplan check held those sides,       ``floorplan-edges``, whose pins lie on the 850 MHz
                 while the derivative has 443 pins on the south edge   block's west and east edges
                 and 335 on the north. Fix: none to the requirements,
                 which stay the earlier blocks' targets. Each block's
                 outline and pin edges are its own settings, and the
                 floorplan check reads them.
DR-24 medium     Splitting the south edge at its middle put about 66   Pin map of ``views/tall`` and the floorplan check on
                 of the descriptor and completion pins under group     pin spans and layers (runs r26 to r28)
                 A's second pair, away from intake, and M3 is blocked
                 over macros 2.16 um from the die edge. Fix:
                 ``smem_`` from the west corner to the stack's east
                 edge (121.2 um), ``dsc_`` and ``cpl_`` east of it,
                 every north and south pin on M5 or M7.
===== ========== ===================================================== =====================================================

Faults found after release 1.3
------------------------------

Three faults were found in the released blocks after release 1.3 and
mended in the RTL and the own checks that all three blocks share, each of
them then laid out again (runs r29 to r31, and r32 with the final slot gate).

===== ========== ===================================================== =====================================================
Id    Severity   Failing case and fix                                  Covered by
===== ========== ===================================================== =====================================================
FR-1  high       The residency set was ``root[7:0] ^ root[15:8]``, so  Bench ``residency``: eight depths of one root, five
                 the eight depth keys of one root, or five roots 2^16  roots apart above bit 15, and eight pinned blocks
                 nodes apart, met in one set of four ways, and a       of a window of 8, each answered again at once
                 resident treelet was read again. Fix: the set takes
                 every root bit and the depth (Node prefetch engine
                 interface, section Residency table).
FR-2  high       With L2 readying every read at the bound, 12 engine   Bench ``bound_rate`` in both simulators, in each
                 entries gave 494.0 to 495.8 nodes per 1,000 cycles    block's sign-off target and in CI
                 in the slowest window, because the workload run
                 that sized them readies reads below the bound. Fix:
                 the entries are sized by the ``bound_rate`` runs, 16
                 at both periods.
FR-3  medium     Idle power was checked at the typical corner alone,   Own check ``idle_power`` at SS and FF, with its bad
                 and at SS, where leakage in the idle window is        input ``idle-swapped`` at each corner
                 highest, it read 15.7% of sustained. Fix: both
                 windows at SS and FF, and the walk slots' and block
                 pointers' gates behind slot and group gates.
===== ========== ===================================================== =====================================================
