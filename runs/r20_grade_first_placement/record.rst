r20: the 950 MHz grade's first placement, and its path classes
==============================================================

The path list of the grade starts from the post-ECO block of release 1.2,
which is on the updated kit. Its final layout of r17 was timed at 1.052 ns
with ``constraints/npe_950_func.sdc`` and sign-off's SS extraction of r17
(``make path-reports LAYOUT_DIR=build/eco/layout
SDC_FUNC=constraints/npe_950_func.sdc``). The grade was then synthesized at
1.052 ns on the updated kit and placed (``make grade-place`` at commit
ba55197), and taken to GDS the same day to see the classes after the tree
and routing.

.. image:: place.png
   :width: 600

Post-ECO block at 1.052 ns
--------------------------

The worst endpoint of each class at SS, with the late rules:

=============================== ========= ======================================================
Class                           Slack     Worst path and its cause
=============================== ========= ======================================================
Dedup compare and allocate      -48.3 ps  ``u_frontier.req_q[31]`` to ``u_dedup.free_entry[20]``:
                                          21 cells, 826 ps, mapped in RVT for 1.176 ns
                                          (OR5x1 90.6 ps, XNOR2x2 71.9 ps), and the launch
                                          clock 69 ps later than the capture clock
Block counters of the decoder   -44.5 ps  ``u_intake.release_block[3]`` to a block's
                                          ``count_q[5]``: 20 cells, 868 ps, AOI211xp5 at
                                          130 ps on a heavy load
Tracker entry update            -20.6 ps  ``u_dedup.dec_place[1]`` to an entry's
                                          ``owner_next``: three repair buffers of 94 to 110 ps
Core input port (DR-18)         -14.9 ps  ``dsc_data[127]`` to ``u_intake.dsc_ready``: the type
                                          compare (5 cells, 199 ps) behind 4 hold buffers of
                                          162 ps, which the 850 MHz period had room for
Clock-gate enable               -6.7 ps   ``u_frontier.req_q[31]`` to the enable of
                                          ``u_frontier.u_output_gate``
=============================== ========= ======================================================

Each class is logic built for the longer period, 95% of it RVT, with
the repairs of the 850 MHz flow. The port class shows that hold buffers
at the ports cost setup at the new period too.

Grade at its first placement
----------------------------

Synthesis at 1.052 ns, with the banned cells left out and the late wire
values, gave 53,645 cells (19,067 registers; LVT 2.5%, RVT 95.9%, SLVT
1.6%), and its own estimate put the worst path 2 ps inside the period once
the trees are built. In the outline of the 850 MHz block (core 266.49 x
168.48 um) the netlist fills 52.47% at the floorplan, against the 52% that
set that outline. From ``place.rpt``::

    core_clk: worst slack 78.281494 ps, total negative slack 0.0 ps, 0 failing endpoints
    fab_clk: worst slack 218.092529 ps, total negative slack 0.0 ps, 0 failing endpoints
    utilization: cells 10736.9 um2, macros 14970.5 um2, core 44898.2 um2, 57.3 % of the core
    overflow: none, global route completed
    static drop VDD: 66765 pins, worst 5.22 mV, 0.83 %, within the limit of 2.0 % (estimate)
    static drop VSS: 66765 pins, worst 6.23 mV, 0.99 %, within the limit of 2.0 % (estimate)

The same layout went on to GDS in 8 minutes with no overflow and no
routing violation. Sign-off's ``slack``, ``electrical`` and ``corners``
checks on it (``--only``, with the late rules) passed:

===================== ==================== ====================
Mode                  Setup SS / TT / FF   Hold SS / TT / FF
===================== ==================== ====================
func, core_clk        +55.9 / +170.4 /     +32.1 / +18.6 /
                      +235.3 ps            +12.6 ps
func, fab_clk         +117.2 / +209.5 /    +47.4 / +26.7 /
                      +258.5 ps            +13.1 ps
===================== ==================== ====================

Its ``clocks`` check was stopped after 45 minutes, once the pin fault
below was found. The classes on the routed layout, in the flow's
extraction at SS:

=============================== ========= ==============================================
Class                           Slack     Worst endpoint
=============================== ========= ==============================================
Header hand-over to the decoder +61.1 ps  ``u_dedup.dec_base[21]``
Core input port                 +63.2 ps  ``u_intake.dsc_ready`` from ``dsc_data[125]``
Decoder arithmetic into the     +79.0 ps  ``u_frontier.req_q[42]``
request register
Clock-gate enable               +93.8 ps  ``u_intake.g_channel[0].u_gate`` from
                                          ``dsc_valid``
Dedup compare and allocate      +98.3 ps  ``u_dedup.free_entry[33]``
Block counters of the decoder   +109.4 ps ``count_q[5]`` of block 6
=============================== ========= ==============================================

Synthesis at the new period fixed every class at its cause: it maps the
loop and the arithmetic with SLVT and LVT cells where they are short
(0.9% SLVT in all) and gives the repairs no path far out of reach. The
tracker as its own placement group, balanced gate clocks in the decoder,
a move of the macros and an RTL change of the grade were not needed, and
none was made. ``dsc_ready`` closed by placement and threshold voltage
alone, so the grade's patch holds only the sizing.

What failed
-----------

The floorplan placed the pins on the grade's own netlist, which moved 665
of the 800 signal pins away from release 1.0's places (the views' release
check, for example ``axi_araddr[0]`` at y 33.79 um against 94.75 um). The
grade's floorplan now copies every pin shape from release 1.0's abstract
(``views/pre_eco/npe.lef``), and r21 starts from there.
