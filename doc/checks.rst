Project checks
==============

The sign-off command judges timing, power, the layout and the testbench. The
targets that it does not measure are held by the project's own checks in
``tests/``: the scan shift, unknown control outputs after reset, the SLVT
share, clock gating, utilization and outline, idle power and the
return-to-request latency. Each check prints its progress and ends with one
line, ``RESULT key PASS figure`` or ``RESULT key FAIL reason``. It exits
non-zero when its target is missed and also when it cannot run, for example
on a missing file, a line that it cannot read or a simulation that crashed.

Beside these, three groups of own checks cover the hand-off and the
updated kit. The views' boundary check (``make views-check``) compares each
Liberty abstract with the flat block, as ``views/README.rst`` describes.
The kit checks (``make kit-checks``, and ``grade-kit-checks`` and
``tall-kit-checks`` for the other blocks) find no banned instance in the
layout and hold its spare groups to their targets, and ``make kit-update``
checks the derived kit files against the kit, as *Late kit update* (the ECO
document) describes. The ECO's own change count and the metal-only change's
checks belong to release 1.3 and run at its commit.

Running the checks
------------------

``make signoff`` runs all of them after the sign-off command, on the same
layout, and fails when either fails. You run all of them with
``tests/own_checks.sh`` and one of them with ``tests/own_checks.sh NAME``. ``tests/checks.mk`` gives the same as
``own-checks`` and ``own-check-NAME`` for the Makefile. ``FLOW_HOME`` must
point at the flow scripts that hold the ASAP7 platform. Each check uses two
threads, and all of them together take about two minutes on the placed
netlist.

The layout checks take ``build/layout/final.v`` and ``final.def`` where the
layout has them, and ``place.v`` and ``place.def`` otherwise. You can name
other files with ``NETLIST`` and ``DEF``. Logs go to ``build/ownchecks/``.
``results.txt`` there holds every result line of the last run, and
``pending.txt`` holds a row for each miss in the form of ``signoff/pending``,
under the check's key, which has no colon.

=========== ================== =============================== ===========================
Check       Key                Target                          Reads
=========== ================== =============================== ===========================
scan        ``scan_chains``    8 chains within one flop,       layout netlist
                               every flop scanned
xcheck      ``xcheck_outputs`` no unknown control output       RTL
                               after reset
slvt        ``slvt_share``     at most 32% SLVT cells          layout netlist
gating      ``clock_gating``   at least 90% of flops behind    layout netlist
                               clock gates
utilization ``utilization``    52% at the floorplan, 1.6:1     floorplan and layout DEF
idle-power  ``idle_power``     idle at most 15% of sustained   layout netlist and DEF
latency     ``return_latency`` at most 12 core cycles          RTL
=========== ================== =============================== ===========================

The skew at the port registers is judged by the sign-off command's clock
check, so no project check repeats it.

Scan shift
----------

The netlist runs in the simulator with the kit's cell models and without
their delays. The platform holds RVT models only, so each model is repeated
under its LVT and SLVT names in ``build/ownchecks/``. The testbench holds
``test_mode`` and ``scan_en`` high and both resets off, and drives both
clocks from one 10 ns tester clock. It shifts a different pseudo-random
pattern into each ``scan_in`` for the longest expected chain plus 256 cycles
and records every ``scan_out``.

A chain's length is the delay at which the last 128 output bits appear in
the input pattern. Every output bit after that delay must match. Each SDFH
flop has only a QN output, so a chain of L flops inverts its data when L is
odd, and the check requires exactly that polarity. Every chain must hold
the number of scan flops divided by eight, rounded up or down, and the
chains together must hold every scan flop of the netlist. A flop without a
scan input fails the check.

The shift runs three times: with both clocks in phase, with ``fab_clk``
2 ns ahead and with ``core_clk`` 2 ns ahead. A chain that passes between
the clocks without a working lockup latch loses a bit in one of the two
skewed runs, because the simulation has no delays to hide the race.

Unknown outputs after reset
---------------------------

The RTL runs in the four-state simulator from unknown registers and
memories. From the sixth rising edge after a domain's reset pin first falls,
the control outputs of that domain are sampled at every falling edge:
``dsc_ready``, ``cpl_valid``, ``smem_valid`` and ``scan_out`` on
``core_clk``, and ``axi_arvalid`` and ``axi_rready`` on ``fab_clk``. The run
applies a reset of both domains at power-on, then a core reset alone and a
fabric reset alone in mid-traffic, and then both resets, each for 8 core
cycles. The check fails on any unknown sample, when ``dsc_ready`` is known
before the first reset (the run did not start unknown), and when the last
batch of walks does not complete.

SLVT share and clock gating
---------------------------

The SLVT share counts the standard cells of the netlist by their flavour
suffix (``_R``, ``_L``, ``_SL``). Macros and tap, fill and decap cells are
not counted.

A flop is behind a clock gate when its clock pin, traced back through
buffers and inverters, reaches an ``ICG`` cell whose enable is not tied
high. A clock pin that reaches a clock port counts as ungated. A clock pin
that reaches other logic or an undriven net fails the check.

Utilization and outline
-----------------------

Utilization is the area of the standard cells without taps and of the
macros over the core, which is the bounding box of the rows. At the
floorplan it must be within one point of 52%. The die must be 1.6 times as
wide as it is tall, within 0.05, and the layout's die must equal the
floorplan's. The check prints the layout's utilization beside these. A
layout in a fixed outline (``UTILIZATION_OUTLINE``, kept from an earlier
release or given by its slot) is held to that die instead, and its starting
utilization and aspect are reported, not held.

Idle power
----------

The testbench's ``workload`` run prints four figures that bound its two
windows: ``busy_start_ns`` to ``busy_end_ns``, in steady traffic, and
``idle_start_ns`` to ``idle_end_ns``, with clocks running and no
descriptors. The check runs the workload on the layout's netlist once to
read these figures, then twice more to record the activity of each window.
The idle run goes on to the end of the workload, and its figures must
repeat those of the first run.

The simulator records the activity of nets, and the timer's SAIF reader
annotates cell pins only, so the check gives every pin the activity of its
net. Every pin must be annotated. The power of both windows is computed at
the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF), each with
that corner's libraries of all three flavours. Leakage, which dominates the
idle window, is highest at SS. Parasitics come from ``final.spef`` beside
the DEF where it exists, and are estimated from the placement otherwise,
which makes the figure an estimate. Standard-cell power is the sum of the
sequential, combinational and clock groups, and the macros, which have
typical views only, are left out. The idle standard-cell power must be at
most 15% of the busy one at each corner.

Return-to-request latency
-------------------------

The latency of a node is counted from the start of the core cycle in which
``stg_beat1_load`` is asserted for it to the fabric clock edge after which
``axi_arvalid`` first shows the AR of its first child. The node is found
from ``ret_id``, which is the tracker index that its own AR carried on
``axi_arid``.

The check measures the latency without contention. Each treelet is a chain
of one node per level to depth 7, and the walks run one at a time, so
exactly one read is in flight. L2 answers after 16 to 38 fabric cycles and
credits return at once. Sixty walks give 420 samples, spread over the phases
of the two clocks. The check prints the distribution in half cycles and
fails when a sample exceeds 12 core cycles, when another read is in flight
at a load, when a node has no child read, or when there are fewer than 100
samples.

Floorplan check
---------------

The floorplan check (``flow/check_floorplan.py``) holds the placed block to
its floorplan and scan targets. It stands beside the flow rather than in
``tests/``, because CI runs it after placement with ``make layout-check``,
and the sign-offs of the grade and of the derivative run it on their own
layouts. It reads the DEF of the floorplan stage and the placed DEF, and it
takes every target from the settings files named in ``FLOORPLAN_SETTINGS``:
``flow/settings.tcl`` first, then the file of a grade or of the derivative,
whose values override it. Only the plain ``set`` lines of those files are
read. The check prints each figure as it goes and ends with ``RESULT
floorplan PASS all 7 checks`` or with ``RESULT floorplan FAIL``, the first
check that failed and its first problem. It exits with 2 when it cannot run.

=========== ====================================================================
Check       What it holds
=========== ====================================================================
outline     The die of the floorplan and of the placement equal to
            ``die_size``, and the core equal to ``fixed_core_size`` where the
            settings fix it
utilization 52% within one point and a ratio of 1.6 within 0.05 at the
            floorplan, unless the core size is fixed, when the utilization
            is only reported
macros      16 macros, placed and only mirrored, each flush with a core edge
            or at least 14 um from it, none with its pins against a core edge,
            none overlapping another, and at least 0.072 um between neighbours
keepouts    Every channel between facing pin edges at least 14 um wide and
            holding a placement blockage
pins        Every signal pin placed, on the edge and inside the span of its
            interface, on the pin layers of that edge, and on no layer above
            ``top_signal_layer``
layers      Signal and clock routing up to M7 at most, no net on M8 or M9,
            and nothing but the supply among the special nets on M8 and M9
chains      ``scan_en`` at every scan flop, eight chains from ``scan_in[n]``
            to ``scan_out[n]`` with at most one lockup latch each, within one
            flop of each other, every scan flop but the spare flops on a
            chain, and no flop without scan
=========== ====================================================================

Each interface has a setting that gives its edge and its span along that
edge, in um from the edge's south or west end: ``pins_descriptor``
(``dsc_`` and ``cpl_``), ``pins_shared_memory`` (``smem_``), ``pins_axi``
(``axi_``) and ``pins_control`` (the clocks, the resets, ``test_mode`` and
``scan_``). A pin lies on the die edge nearest to its place, and it is
inside its span when its centre is, within half its width. The pins on the
west and east edges must use ``pin_layers_horizontal`` and those on the
south and north edges ``pin_layers_vertical``. A settings file without one
of the four spans fails the check. The block's settings give the edges of
the requirements (the SM channel and the shared-memory port on the west
edge, AXI on the east), and the derivative's settings give its own, so each
block is held to its own outline and pin edges.

Failing inputs
--------------

Every check has a case in ``tests/cases/`` that builds a bad input from the
layout or the RTL and runs the check on it. A case passes only when the
check ends with its own ``FAIL`` result for the expected reason, so a check
that cannot run does not count as a catch. You run all cases with
``make -f tests/checks.mk check-cases`` and one of them with
``make -f tests/checks.mk case-NAME``. They read ``build/layout/`` (or the
folder in ``CASES_LAYOUT``) and write to ``build/cases/`` (or
``CASES_BUILD``). Each prints ``case NAME: pass, the check failed on the bad
input`` or ``case NAME: FAIL`` with the reason.

The results below come from a run of every case on the layout of run r07,
which took between 89 and 123 s.

====================== =================== ===================================== ==============================
Case                   Check               Bad input                             Result
====================== =================== ===================================== ==============================
``scan-cut``           ``scan_chains``     one scan input of chain 3 tied low    chain 3 gives no shifted copy
                                           (``cut_chain.py``)                    of its input
``scan-lockup``        ``scan_chains``     the flop after the lockup latch of    chain 1 one flop short (2,324
                                           chain 1 wired around it               cycles) with ``fab_clk`` ahead
                                           (``cut_chain.py --bypass-lockup``)
``xcheck-reset``       ``xcheck_outputs``  ``axi_arvalid`` without its reset     19 unknown samples
                                           (``axi_arvalid_no_reset.patch``)
``slvt-rename``        ``slvt_share``      every RVT cell renamed to SLVT        94.0%
                                           (``bad_netlist.py slvt``)
``gating-open``        ``clock_gating``    every clock gate enable tied high     0.0%
                                           (``bad_netlist.py open-gates``)
``utilization-placed`` ``utilization``     the placed DEF given as the floorplan 56.3% at the floorplan
``idle-open-gates``    ``idle_power``      every clock gate enable tied high     the workload fails
``idle-swapped``       ``idle_power``      the two power reports of one corner   above 100% at that
                                           swapped, the other corner's as        corner
                                           measured, for SS and then FF
``latency-sync``       ``return_latency``  every synchronizer with six stages    14.8 core cycles
                                           (``six_stage_synchronizers.patch``)
====================== =================== ===================================== ==============================

The ``idle-swapped`` case runs the whole idle power check on the layout
first, which takes about a minute of the total, and needs the power reports
of both windows at both corners.

The case ``floorplan-edges`` moves every signal pin of the placed DEF onto
the edges of another block's settings (``move_pins.py``). The pins of each
interface are spread evenly along that block's span, cut to this die's
edge, and a pin whose edge turns takes the layer of the same rank in the
other direction. The floorplan check then runs on the copy with this
block's own settings, and it must fail in its pins check, with a pin on the
wrong edge or outside its span. ``FLOORPLAN_SETTINGS`` names this block's
settings (``flow/settings.tcl`` by default) and
``FLOORPLAN_OTHER_SETTINGS`` the other block's (``flow/settings.tcl
flow/tall.tcl`` by default, the derivative's). In run r27 the case failed
the check at the first pin, ``axi_araddr[0]``, which the copy puts on the
850 MHz block's east edge. On the block's placed layout the same pin lies on
the derivative's north edge in the copy, and the case fails there too.

Window limit
~~~~~~~~~~~~

A configuration whose window runs past 512 KB is malformed (Node prefetch
engine interface, Packets). The reference model holds that rule, and a
window limit part ends the ``config`` run. The part is not a run of its
own, because the design description already lists twelve runs, the most
that sign-off's design check accepts.

Each step applies a window, sends walks into it, and sends packets past the
end between the walks and behind them. Each such packet must complete
``MALFORMED``, and the walks must land in the window in force, which the
reference model checks block by block. Where the ring reaches the window's
last block, beat 16,383 must have been written. One more packet past the end
then precedes a treelet that must hit its resident block without a read, to
catch a packet that restarted the ring or cleared the residency table.
Every packet past the end also changes the depth limit, reuse and the AXI
attributes, and some of them clear enable, so that a packet applied in part
is caught as well. The table gives each window as its base and its blocks
times the block size.

============================ ================== =====================================
Step                         Applied window     Packets past the end
============================ ================== =====================================
block size 0 at the top      510 KB, 2 x 1 KB   511 KB, 2 x 1 KB
block size 1 at the top      508 KB, 2 x 2 KB   509 KB, 2 x 2 KB
block size 2 at the top      504 KB, 2 x 4 KB   505 KB, 2 x 4 KB
last kilobyte                511 KB, 1 x 1 KB   511 KB, 2 x 1 KB and 511 KB, 1 x 2 KB,
                                                both right behind the applied packet
64 blocks of 1 KB at the top 448 KB, 64 x 1 KB  449 KB, 64 x 1 KB
largest window at base 0     0 KB, 64 x 4 KB    257 KB, 64 x 4 KB and 511 KB,
                                                64 x 4 KB (767 KB, which a nine-bit
                                                sum would wrap to 255 KB)
largest window at the top    256 KB, 64 x 4 KB  257 KB, 64 x 4 KB
============================ ================== =====================================

The rule came into the RTL as release 1.2's metal-only change, whose
patches (``eco/window_limit_rtl.patch`` and ``eco/window_limit_bench.patch``)
and bad input, the ``config`` run on the RTL without the check, which had to
end with ``BENCH FAIL`` on a packet past the end completed ``CONFIG``, run
at commit 426c83a.

Mutant survivors
----------------

Sign-off's mutants check left four survivors in run r07, with its fixed
draw, a fifth, mutant 103 in the nested pointer gates, in run r29, and
mutant 94 of the grade's own draw in run r31. None of the first four
changes a port in any of the twelve bench runs, and none can be caught by a
bench assertion either: sign-off's design check fails a
testbench that refers into ``dut`` or binds to a module, and the mutant runs
simulate a flattened netlist in which the RTL modules no longer exist. Each
survivor is therefore answered by an equivalence proof of its unit, or left
open.

====== ========================================= =================================== =============================
Mutant Place                                     Change                              Outcome
====== ========================================= =================================== =============================
25     ``npe_dedup.sv`` line 435, entry 31       ``copy_select[31] &                 open; proved for 4 tracker
                                                 entry_error[31]`` stuck at 0 in     entries under rules 1 and 3 to 7
                                                 ``copy_error``                      (``copy_errors``)
29     ``npe_dedup_entry.sv`` line 162, entry 5  ``!header_valid`` inverted in       proved, no rule
                                                 ``header_enable``                   (``entry_header``)
30     ``npe_dedup_entry.sv`` line 174, entry 0  the lost read's mask ``8'd0``       proved under rules 1 and 2
                                                 becomes ``8'h40``                   (``entry_mask``)
99     ``npe_decoder_frontier.sv`` line 336      ``control_load`` stuck at 1         proved, no rule
                                                                                     (``frontier_gate``)
103    ``npe_decoder_blocks.sv`` line 58, group  the group of a pointer drop         caught by the ``release``
       of blocks 16 to 23                        compared inverted in                run's pointer part
                                                 ``group_pointer_load``
94 in  ``npe_dedup_entry.sv`` line 108,          ``copy_select[40]`` stuck at 0 in   caught by the ``fab_reset``
the    entry 40 (43 entries)                     ``copy_owner && copy_select`` of    run's race part
grade                                            ``lost``
====== ========================================= =================================== =============================

Running the proofs
~~~~~~~~~~~~~~~~~~

``make formal`` runs every proof and ``make formal-cases`` every failing
case, from ``tests/formal/formal.mk``. ``tests/formal/prove.sh NAME`` runs
one of them. Results go to ``build/formal/NAME`` (or ``FORMAL_DIR``), and
each run ends with ``RESULT formal_NAME PASS`` or ``FAIL``. A proof passes
only when the prover proves it within ten minutes. A case passes only when
the prover finds a counterexample, so a time-out or a tool error never
passes. You need Yosys with its SystemVerilog reader, SymbiYosys, ABC and
z3.

The script copies the unit's RTL twice and applies the mutant, a patch in
``tests/formal/``, to the second copy. Both copies are read without their
assertions. Clock gates use a model of the kit's ICG cell (a latch that is
open while the clock is low, and an AND), and the clock is a free input.
The frontier's macros are cut out. Their pins become outputs of the unit,
and their read data an input that both copies share, which is sound because
equal pins give equal read data. The two copies form a miter with shared
inputs and a start of zeros, which asserts that every output is equal. The
registers that must agree are compared as outputs too, because the prover
needs them to close the proof. The prover runs property-directed
reachability, and z3 replays every counterexample.

Cuts and rules
~~~~~~~~~~~~~~

Mutant 99 only adds clock edges to the frontier's control registers. While
``control_load`` is low, every one of them loads its own value except
``read_pending_odd``, which is read only while ``read_pending`` is high. The
proof compares every register but that one and the control gate's latch.

Mutants 29 and 30 change an entry's ``base`` and ``mask`` registers. The
entry proofs compare these only where the tracker can read them: when the
entry is ready to decode (``owner_ready`` or ``waiter_ready``) and has no
error. The rest of the path is covered as follows.

* The tracker reads ``base`` and ``mask`` only in its decode tree, which
  loads ``dec_base``, ``dec_mask`` and ``dec_error`` together from the
  lowest ready entry. With the entry proof, the two designs' ``dec_base``
  and ``dec_mask`` can then differ only while ``dec_error`` is high. This
  step is read from the RTL, not proved.
* ``children_error`` proves that child generation gives the same outputs
  when another base and mask come with a header whose ``dec_error`` is
  high, where the frontier reads them: ``push_base`` while ``push_count`` is
  not zero, and each offset of a candidate or a pushed child.
* ``frontier_reads`` proves that the frontier's outputs do not depend on
  those fields otherwise. The decoder connects the header fields only to
  child generation, and the push fields only to the frontier.

The rules are assumptions on the inputs of one entry, which the tracker
guarantees.

==== ============================================== ==================================================
Rule Assumption                                     Reason
==== ============================================== ==================================================
1    ``test_enable`` is low                         It is ``scan_en``, which is 0 in functional mode
                                                    (Node prefetch engine interface, Clocks and
                                                    resets). In scan shift every gate is open.
2    no ``beat0_take`` while ``fab_lost`` is high   ``beat0_take`` is ``beat0_pop``, which needs
                                                    ``ret_ready``, and ``ret_ready`` is low while
                                                    ``fab_lost`` is high
==== ============================================== ==================================================

Mutant 25
~~~~~~~~~

Mutant 25 drops entry 31's copies from ``err_valid``, the report that sets a
walk's read error flag (``read_error_q`` in the walk table). Walk start reads
the flag only while it ends a walk that is done. Every copy written with an
error belongs to a slot (the owner or the waiter of an entry) whose header the
tracker also decodes with ``dec_error`` high, and a walk is done only when
child generation has passed all of its headers, so the header has set the flag
by then. The mutant changes ``copy_error`` and nothing else, so its reports
are the design's less some. It is therefore equal to the design if the walk
table reads the same flags whichever reports reach it.

``copy_errors`` proves that statement by induction on a model that holds the
tracker, child generation and the walk table as written
(``tests/formal/npe_copy_errors.sv``). A free input chooses each cycle whether
a report reaches the walk table. One walk, chosen freely at reset, is
watched, so the proof covers every walk. The property is that from the cycle
in which the watched walk is first done until it starts again, its flag equals
the flag that every report would give. Four groups of invariants make it
inductive:

* the tracker's state: the free register, the copy state and its entry, the
  flags of each entry, and distinct addresses in the open entries;
* the decode order: each slot of the watched walk that waits for its decode
  has a place from the count of decoded headers up to the count of requests,
  and no two such slots share a place;
* the counts: decoded headers equal the walk table's count plus those in
  child generation, requests equal copies written plus copies retired plus
  slots still pending, and drains never exceed copies;
* the errors: while the flag lacks a report, a waiting slot or a header in
  child generation still carries the error.

The copies of the units lose their concurrent assertions, which the reader
does not take. The model registers its inputs and is reset at its first
clock edge. The clock gates become clock enables
(``tests/formal/gate_enables.py``), which is exact because the model's inputs
are registered, so every enable comes from registers of the core clock, and
scan enable is low. Child generation takes the header's base and mask from
free inputs, which only adds behaviour. ABC runs the first four cycles from
reset and then the induction step over one cycle, both by SAT on the
bit-level model, in ``tests/formal/induct.sh``. On the reduced model,
the k-induction of SymbiYosys with z3 proved the same step in 12 minutes.
Property-directed reachability, on an earlier form of the model that followed
every walk, had not converged after 10 minutes, because the invariants are
arithmetic.

The rules below join rule 1 (scan enable is tied low).

==== ============================================== ==================================================
Rule Assumption                                     Reason
==== ============================================== ==================================================
3    a request comes only for an active walk and    The frontier gives each pop its walk's count of
     carries the next place of its walk             pops as the place, and sends requests in pop
                                                    order. A walk ends only after every node pushed
                                                    for it was decoded, so none of its requests is
                                                    left.
4    the watched walk's accepted requests never     The frontier requests only nodes that it popped and
     exceed the nodes that child generation pushed  pops only nodes that were pushed. The walk table
     for it                                         asserts ``popped_q <= pushed_q`` in simulation.
                                                    This is not proved.
5    a walk starts only while inactive and ends     Walk start takes an inactive slot and ends a done
     only while done                                one. The walk table asserts both in simulation.
6    the watched walk's drains never exceed its     Staging reports a drain only for a copy that was
     copies written                                 written. This is not proved.
7    the block size changes only while no walk is   A configuration packet waits until no walk is
     active                                         active (Node prefetch engine interface, Packets)
==== ============================================== ==================================================

The proof runs with 4 tracker entries and 2 walks, which a copy of the
package sets (``TRACKER_DEPTH`` 2, ``TRACKER_ENGINE_ENTRIES`` 2, ``WALKS`` 2).
The invariants name no entry and no walk, and the entries differ only in the
priority of the lowest-first choices, but no argument is made that the step
at this size implies the step at 36 entries, and the reduced tracker has no
entry 31. Mutant 25 therefore stays open. What is proved is that with 4
entries no error report of any copy changes a completion or a residency
write. ``tests/formal/prove.sh copy_errors_full`` runs the same proof at the
full size, 16 walks and the package's tracker. It is not part of ``make
formal``, because its induction step did not finish. The figures that
follow are those of 36 entries, the tracker of release 1.3. Its model had
4,264 flip-flops and 218,113 AND gates, against 930 and 13,568 at the
reduced size. The whole step ran
14 minutes without a result. Checked one group at a time, given every group
in the cycle before, the steps for the counts, the distinct addresses, the
places of waiting slots and their distinct places each ran 15 minutes
without a result. At 8 entries and 2 walks the whole step ran 8 minutes
without a result. Two later runs at full size, outside the make target,
each ran 4 hours on one thread without a result: the prover's commands of
``tests/formal/induct.sh`` as they stand, and the induction step alone
after two rounds of ABC's ``dc2`` rewriting, which took the model from
218,113 to 208,193 AND gates and from 2,944 to 171 logic levels.

Two failing cases go with the proof. ``copy_errors_bad`` removes entry 0's
error from the decoded header, so that the report alone carries it.
``copy_errors_reach`` claims that no watched walk ends with a read error,
which the prover must refute, to show that the rules leave such walks
possible.

The testbench aims at the mutant in the last part of the ``errors`` run. It
fails reads that a second walk waits on, on every tracker entry (AXI IDs 0
to 39). In each round, held reads of other walks fill the entries below the
lowest one not yet met, and each failing root is then sent at two depth
limits, so that the root is read once and the tracker records the second
walk on its entry. The read returns SLVERR or DECERR on beat 0 or on beat
1, both walks must complete with ``READ_ERROR``, and the reference model
checks every completion as in the other runs. Seven rounds meet all 40
entries, entry 31 in the fifth. Like the window limit part of the
``config`` run, this is part of an existing run and not a run of its own.

Note that a request takes the entry that the tracker picked in the last
cycle that had a request, and the pick then moves to the lowest other free
entry. The run therefore starts each round with one or two short reads that
leave the pick at entry 0. It never holds an entry by a walk with a single
child, because that child takes the entry above its parent's and leaves a
hole, and holds such an entry by a root alone.

Mutant 25 was applied by hand to a copy of the RTL (entry 31's term of
``copy_error`` held at 0), and every run was repeated on it. As a bound, the
same was done with ``err_valid`` held at 0, which removes every copy's
report.

======================= ============================ ============================
RTL                     Verilator                    Four-state
======================= ============================ ============================
as committed            12 pass, ``errors`` in 4.6 s 12 pass, ``errors`` in 2.1 s
mutant 25               12 pass, ``errors`` in 4.7 s 12 pass, ``errors`` in 2.5 s
``err_valid`` held at 0 12 pass                      12 pass
======================= ============================ ============================

The run does not kill mutant 25. Traced with ``+trace``, the ``errors`` run
prints the same 6,735 lines with and without the mutant, so every read,
error beat and completion (308 of them) comes at the same time with the
same word. Sign-off's mutants check, ``signoff run signoff/npe.toml --only
mutants -j 4`` on commit 5da70ec with this run, took 432 s and caught 27 of
30 (90%) and 19 of 20 in control logic (95%). It set aside mutants 11 and
21, and the same four survived: 25, 29, 30 and 99. Mutant 25 therefore
stays open.

Results
~~~~~~~

The results come from one run of ``make -k formal formal-cases`` on the
RTL of commit c0efce2, on a machine that ran a sign-off beside it.

======================= ============================================= ============ =========
Target                  Gate copy                                     Result       Time
======================= ============================================= ============ =========
``frontier_gate``       mutant 99                                     proved       399 s
``entry_header``        mutant 29                                     proved       4 s
``entry_mask``          mutant 30                                     proved       3 s
``children_error``      another base and mask with an error           proved       140 s
``frontier_reads``      other unread push fields                      proved       352 s
``copy_errors``         any part of the copies' error reports, 4      proved       208 s
                        entries and 2 walks
``frontier_gate_bad``   ``control_load`` without ``req_valid_q``      refuted      102 s
``entry_header_bad``    ``header_enable`` without ``header_take``     refuted      2 s
``entry_mask_bad``      mask bit 6 inverted on every header           refuted      2 s
``entry_mask_free``     mutant 30 without rule 2                      refuted      2 s
``entry_mask_scan``     mutant 30 without rule 1                      refuted      3 s
``children_error_bad``  another base and mask on every header         refuted      13 s
``frontier_reads_bad``  other push fields on every push               refuted      14 s
``copy_errors_bad``     entry 0's error left out of the decoded       refuted      1 s
                        header
``copy_errors_reach``   none, with the claim that no walk ends with   refuted      0 s
                        a read error
======================= ============================================= ============ =========

Each walk slot's five gates hang below a slot gate whose enable is the OR
of their enables, so the gate enables that the model turns into clock
enables are exact. With 600 s the ``frontier_gate`` proof timed out once
beside two layouts, and passed in the run above.

The bad patches stand in ``tests/cases/formal/``. Sign-off does not read
these proofs, so its mutants check still lists the survivors. In the
850 MHz block's and the derivative's sign-offs of run r32 it caught 27 of
30 (90%) and 19 of 20 (95%), with the four survivors 25, 29, 30 and 99,
and 28 of 30 and 19 of 20 in the grade's own draw (survivors 25, 29, 100).
Mutant 103 is in
``npe_decoder_blocks.sv`` line 58: the group of blocks 16 to 23 compares
``pointer_drop_block[5:3]`` inverted in its pointer gate's enable, so a
pointer drop of those blocks is lost and the block keeps a stale reverse
pointer. The ``release`` run has a part on
pointer drops: eight single-node keys of one set and 72 of other sets in a
window of 32 blocks, four keys of the set in blocks 16 to 19, the fifth in
block 24, which replaces one of them, then walks with a child out of reach
that take blocks 16 to 19 and store no key, after which the fifth key must
hit at once, and three more keys of the set in the freed ways, which must
hit after the ring has passed blocks 16 to 19 again. On copies of the RTL
with the mutant, and with the walk start's drops alone inverted, the run
fails in both simulators. The part cannot see a lost drop of blocks 20 to
23 or of other groups, nor a lost walk-start drop whose block then stores
a new key.

The grade's own draw holds mutant 94, which only its 43-entry tracker can
have: entry 40 is declared lost by a fabric reset even in the cycle in
which its read's node is copied into staging. The node is then both
written and retired, the staging reservation count wraps below zero, and
the walk never completes, where the interface keeps the node and completes
the walk ``OK``. The ``fab_reset`` run ends with a part that races a
fabric reset against the copy of each of the top four tracker entries (39
to 42 in the grade, 36 to 39 in the other blocks). For each entry it holds
reads at L2 in every entry below, sends a root with two children, checks
at the ports that its read carries that entry's AXI ID, lets it return on
a fixed phase of the two clocks, and steps the reset's offset after the
last R beat until the root goes from lost to spared. The reference model
holds a spared root to ``OK`` with its whole block and a write of place 0,
and a lost one to ``READ_ERROR`` with a count of 1, no write of place 0
and no child read. On a copy of the grade's RTL with the mutant applied by
hand, the run fails in both simulators at 1.052 ns, on the design's
staging count assertion in Verilator and on the walk that does not finish
in the four-state simulator, and it passes on the grade's and the 850 MHz
block's RTL in both. The part adds about 4.3 us of simulated time to the
run (18.8 to 23.1 us in the grade). It races only the first cycle of the
owner's copy, at one clock phase, for four entries, so a lost flag of a
lower entry, a copy held off by staging and the waiter's copy are not
reached.

The 950 MHz grade
-----------------

``make signoff-950`` runs every check of this document on the grade's
layout after the sign-off command, with the grade's RTL copy, its design
file and its period (``CORE_PERIOD_NS=1.052``, ``DESIGN_JSON``, ``RTL_DIR``,
``POWER_SDC``). The utilization check then takes the kept outline
(``UTILIZATION_OUTLINE``): it holds the die to release 1.0's 270.81 x 172.80
um and reports the starting utilization against 52% instead of holding it
there. The bad inputs run with the grade's layout and period, and the case
``utilization-outline`` gives the fixed-outline form a die that is not the
outline. Beside these, the grade has four checks of its own:

==================== =========================== =====================================================
Target               Check                       What it holds
==================== =========================== =====================================================
``grade-bench``      Every run of the patched    30 runs pass at 1.052 ns
                     bench in both simulators
``grade-seeds``      The workload on seeds 1 to  At least 500 nodes per 1,000 core cycles on each seed
                     8
``grade-occupancy``  ``axi_read_occupancy``      At least 95% of the fabric cycles of the workload's
                                                 window carry an R beat; the case ``occupancy-850``
                                                 runs the base block at 1.176 ns, which must fail
``grade-kit-checks`` No banned instance, the     ``eco/check_banned.py`` and ``eco/check_spares.py`` on
                     spare groups                the grade's final layout
==================== =========================== =====================================================

``make views-check-950`` adds a check that the grade's LEF abstract is
byte-identical to release 1.0's (``views/pre_eco``) and that its pin map
gives every port the same place, layer, clock and budgets
(``tests/views/check_release.py``), with the bad input ``release-moved-pin``
among the views' cases.

The derivative in the tall outline
----------------------------------

``make signoff-tall`` runs the sign-off command on ``signoff/npe_tall.toml``
and then every check of this document on the derivative's layout, with its
RTL copy, its design file and the 850 MHz block's period and functional
constraints (``RTL_DIR``, ``DESIGN_JSON``, ``CORE_PERIOD_NS=1.176``,
``POWER_SDC=constraints/npe_func.sdc``). Ahead of these it builds the
layout to the GDS, the synthesized netlist and the views, and checks that
the feed points of its sign-off configuration are those that its power grid
stage wrote (``make tall-power-sources``). The utilization check takes the
derivative's outline as fixed (``UTILIZATION_OUTLINE=172.80x270.81``), so
it holds the die to 172.80 x 270.81 um and reports the starting utilization
against 52% and the aspect of 0.64. Run r27 found the check holding that
aspect to 1.6 as well, which the fixed outline now replaces. The bad inputs, all twelve cases, run on the
derivative's layout with its copy and period. Beside these, the derivative
has checks of its own:

===================== ============================ =====================================================
Target                Check                        What it holds
===================== ============================ =====================================================
``tall-bench``        Every run of the patched     30 runs pass at 1.176 ns
                      bench in both simulators
``tall-seeds``        The workload on seeds 1 to   At least 500 nodes per 1,000 core cycles on each seed
                      8
``tall-kit-checks``   No banned instance, the      ``eco/check_banned.py`` and ``eco/check_spares.py`` on
                      spare groups                 the derivative's final layout
``tall-layout-check`` ``floorplan``                The floorplan check with ``flow/settings.tcl`` and
                                                   ``flow/tall.tcl``, so with the derivative's own
                                                   outline, pin edges and spans
``tall-sdc-matched``  Every constraint names an    No warning of the timer in the logs of the floorplan
                      object                       and placement stages
``views-check-tall``  The views' boundary check    The LEF abstract against the layout, and the Liberty
                                                   and SDC views against the flat block
===================== ============================ =====================================================

Every part runs even when an earlier one fails, and the target fails if any
fails. The case ``floorplan-edges`` runs with ``FLOORPLAN_SETTINGS`` set to
the derivative's settings and ``FLOORPLAN_OTHER_SETTINGS`` to the block's,
so the derivative's pins are moved onto the block's edges and must fail.
``make views-check-tall`` does not compare the derivative's abstract or pin
map with release 1.0's, because both are its own. CI runs sign-off's
``design`` and ``bench`` checks of the derivative, its flow through
placement, the floorplan check and the check on the constraints
(``make ci-tall``).
