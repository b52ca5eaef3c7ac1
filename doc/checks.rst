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
floorplan's. The check prints the layout's utilization beside these.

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
net. Every pin must be annotated. The power is computed at the typical
corner with the typical libraries of all three flavours. Parasitics come
from ``final.spef`` beside the DEF where it exists, and are estimated from
the placement otherwise, which makes the figure an estimate. Standard-cell
power is the sum of the sequential, combinational and clock groups, and
the macros are left out. The idle standard-cell power must be at most 15%
of the busy one.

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
``idle-swapped``       ``idle_power``      the two power reports of the layout   888.5%
                                           swapped
``latency-sync``       ``return_latency``  every synchronizer with six stages    14.8 core cycles
                                           (``six_stage_synchronizers.patch``)
====================== =================== ===================================== ==============================

The ``idle-swapped`` case runs the whole idle power check on the layout
first, which takes about a minute of the total, and needs both of its power
reports.
