r16: the metal-only change
==========================

``make metal`` and then ``make signoff-metal SIGNOFF_RECORD=1`` at commit
5237c27, on the post-ECO layout of the same build (r15's final stage),
with 4 threads for the layout and 8 for the sign-off. The change makes a
configuration whose window runs past 512 KB malformed. It was mapped onto
87 spares and routed alone, with every other net held. The sign-off passed
29 checks, ``frozen`` with the layers V7 to M9 among them, and failed one
goal; the own idle-power check failed as well. Both led to fixes (commits
a2fb470 and 41af618), whose layout the release run signs off.

.. image:: final.png
   :width: 600

Three ways of making the check
------------------------------

The change had to fit paths that were already timed, with spares that lie
on a 20 um grid. Each way below was taken through the whole ``make metal``
and timed with the late rules in the flow's extraction.

================================================ ================ ===========
Way                                              Worst setup at   Spares
                                                 SS, flow
================================================ ================ ===========
1. The check on the head packet, joined after    -687.0 ps;       about 60
   the gate that makes ``is_config``             -215.2 ps with
                                                 taps
2. The check on the arriving packet, registered  -896.4 ps        about 70
   beside each channel entry
3. The check on the head packet, registered, and +29.6 ps         87
   such a packet held at the head for a cycle
================================================ ================ ===========

1. ``is_config`` is made at about 740 ps and kept 160 ps of slack. The
   head's fields arrive from weak multiplexers at 620 to 680 ps, and the
   spare gates' loads slowed them: the multiplexer of bit 16 drove 11
   loads with 424 ps of slew. Taps beside each field's driver brought the
   miss to 215 ps, still more than the adder and its wires can give back.
2. The fields reach intake at 950 ps, the 590 ps port budget counted from
   the reference register's clock, and pass six hold buffers on their way,
   which leave about 190 ps for an adder of spare gates.
3. With the check registered, the adder has a whole cycle. What joins the
   old logic is one gate on an input of the gate that makes ``is_config``
   and one gate on the head's valid flag. Holding every packet for a cycle
   gave +49.5 ps, but the patched bench then measured 499 nodes per 1,000
   cycles against the goal of 500, so only packets with type bit 1 set
   wait. Reading that bit from both entries' registers cost about 20 ps.

Along the third way, the timing came from where the change joins and where
its gates sit, not from the router: taps on the field nets where they
are made with full drive, ahead of the hold buffers (-168 to -124 ps), the
joined input of the ``is_config`` gate in place of its output (+3 to
+34 ps), the head's valid flag behind its buffer (+64 ps), and gates moved
six times over towards the mean place of their connections (-95 to
+41 ps, after the adder was made to follow the RTL at block size 3, which
``equiv`` asked for).

What failed
-----------

::

    FAIL  goals        6 of 7 items passed, 0 s
            fail cells_added: 1 (at most 0)
    SIGNOFF FAIL npe_metal (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
    RESULT idle_power FAIL the simulation did not repeat

No cell was added, moved or removed: the layer compare and ``frozen``
agree. The sign-off counts only cells with a connection, and the
``TIEHIx1`` beside the spare clock gate had none until the change tied the
gate's enable to it, so it counted as added. Each spare ``TIEHIx1`` now
drives a net of its own in the post-ECO layout, and the change ties the
gate's enable to that net (commit a2fb470); a sign-off of ``frozen`` and
``goals`` on that layout counts no cell added.

The own idle-power check runs the workload, then each window again, and
requires the idle window's run to print the same figures. On the changed
block the workload ends at 9,894.38 ns (9,904.96 ns on the post-ECO block),
which its figures give as 9,894 ns, and the idle run stopped there, ahead
of the bench's last lines. That run now goes on 1 ns past the rounded
end (commit 41af618); the check passed on the changed block at 13.0% of
sustained power.

The change
----------

From the change's report and the layer compare::

    change: 63 gates, 3 flops and 21 taps
    spares used: 87
    farthest spare used: 87.2 um from the packet registers
    spare clock gates tied on: spare_clk_02
    metal: 351 edits applied
    metal: 126 nets changed and unrouted
    metal: detailed route: 0 violations left
    metal_splice: 126 changed nets routed into build/metal/layout/final.def, 68329 nets kept as they were
    layers: cells: 603551 placed, 0 added or moved, 0 removed or moved
    layers: changed layers: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The 63 gates of the change take 6.24 um2, about 71 two-input NAND gates by
area. The spares used are 29 ``INVx2``, 15 ``OAI22x1``, 12 ``AND2x2``, 8
``BUFx2``, 7 ``NAND2x1``, 6 ``NOR2x1``, 4 ``AOI22x1``, 2 ``OR2x2``, 1
``XOR2x1`` and 3 ``SDFHx1``, and the clock gate ``spare_clk_02`` with its
``TIEHIx1``. V7, M8, V8 and M9 are unchanged.

Paths through the changed nets, flow's timing with the late rules, in ps,
at commit 5237c27 (at a2fb470 the worst setup at SS is +26.4 ps and hold at
FF +32.5 ps):

====== ====== ======= =======
Mode   Corner Setup   Hold
====== ====== ======= =======
func   SS     +29.6   +76.0
func   TT     +375.6  +53.4
func   FF     +574.1  +32.6
shift  SS     +8853.6 +76.0
shift  TT     +9199.6 +53.4
shift  FF     +9398.1 +32.6
====== ====== ======= =======

The worst setup path at SS runs from the read pointer through a multiplexer
of the head's fields, the change's gate on the joined input and the gate
that makes ``is_config``, into the configuration register's clock gate.
The wire from the joined input's driver to the nearest spare ``AND2x2``
costs most of it.

From the sign-off, at 5237c27::

    setup/func/SS 0.058006 ns (at least 0), u_intake.channel_read$_SDFFE_PP0P_/QN to u_intake.u_cfg_gate.u_icg/ENA
    hold/func/FF 0.010547 ns (at least 0), u_fetch.u_return_fifo.u_write_gray_sync.stage[0][2]$_DFF_P_/QN to u_fetch.u_return_fifo.u_write_gray_sync.stage[1][2]$_DFF_P_/SI
    PASS  frozen       10 of 10 items passed, 355 s
    PASS  equiv        6 of 6 items passed, 912 s
    PASS  drc          3 of 3 items passed, 1731 s
    PASS  mutants      2 of 2 items passed, 1838 s
    PASS  clocks       16 of 16 items passed, 2452 s

The patched bench passed all 24 runs on the patched RTL, and its ``config``
run failed on the unpatched RTL in both simulators, at 9,862.624 ns:
"malformed packet tag 0061 type 2 completed as 80000061, expected
MALFORMED". Setup in the sign-off's extraction was 58.0 ps at SS, against
29.6 ps in the flow's.

Not checked: the change's spare flops are not in the scan chains, so the
scan check does not reach them. The DRC deck samples windows, and the
SRAMs' timing, power and the static drop are estimates, as for r12.
