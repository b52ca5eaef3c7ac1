r21 to r23: pins, spare groups and port register clocks of the 950 MHz grade
============================================================================

Three runs of ``make grade-gds``, each taking the one before it further,
decided the grade's layout. Each took about 10 minutes from the netlist to
GDS, with no overflow and no routing violation.

* r21 (commit ba55197 with the floorplan change of 5c56826, before the
  spares were switched on): the pins are
  copied from release 1.0's abstract. The floorplan reads every pin shape of
  ``views/pre_eco/npe.lef`` and writes it into the database as it stands,
  since a pin placer centres the shapes and rounds odd widths (the first try
  with ``place_pin`` left 321 of the 800 pins one database unit off).
* r22 (commit 5c56826): the flow places the spare groups after the chains
  are stitched, with release 1.2's content, grid rule, ties and
  ``dont_touch``.
* r23 (commit 0483211): the clock gates in front of the input port
  registers move up their branches of the tree.

.. image:: final.png
   :width: 600

The picture is r23's routed layout, whose final DEF has the SHA-256 digest
0817ef1e7327. The grade's sign-off runs on it.

Spare groups
------------

The groups go in after the first global placement, the chain stitching
and the check for untimed parts, just before the timing-driven placement,
which then places every other cell around them. The flop of a spare group
sits behind a held-off clock gate, and the layout timer's check counts such
a flop as unclocked, so the groups must follow that check. The pitch comes
from the rows less the floorplan's keep-outs (20.05 um), on release 1.2's
grid, with extra sites until every free place of the rows lies within the
pitch less 1 um of a group. From ``spares.rpt``::

    free standard-cell area 24935.0 um2 (rows 26783.0, 14 pin keep-outs 1848.0), pitch 20.05 um
    55 grid sites, 49 skipped in macros and keep-outs, 19 extra sites for 2911 of 25997 places out of reach
    largest move from the planned place 4.67 um, largest distance from a free place to a group 19.29 um
    74 groups of 21 cells, 148 flops behind 15 held-off clock gates, at most 8 groups on one

Each of the 15 gates (ICGx4, one for each 3 x 3 pitches of groups) has both
enables tied low by its own tie cells, and its clock input on ``core_clk``,
so the tree builder takes it as a sink. The spare flops stay out of the
scan chains. With them in, the functional mode leaves 160 endpoints
unconstrained (132 spare scan inputs, ``scan_out[0]`` behind a chain that
ended on a spare, and 27 functional flops whose scan input follows a spare),
because a held-off gate gives its flops no clock in that mode. Putting the
gates' test enable on ``scan_en`` would make the spares shift but would not
clock them in the functional mode, and a running clock costs the idle power
that the held-off gate saves. The chains therefore hold the 19,067
functional flops alone, as in release 1.2.

Port register clocks
--------------------

In r21 and r22 the input ports held 1,223 and 1,098 hold buffers, more than
release 1.0's 1,078. The port budgets count from the mean clock arrival, and
the hold check of an input sets the early arrival at the reference register
against the late arrival at the port register. The two share only the root
of the tree, so the 5% derates of two whole branches and the 8 ps of hold
uncertainty stand against an input path of one port buffer, and the repairs
filled the difference with two to six buffers a port. In r21, for example,
``dsc_data[5]`` ran through six hold buffers (72 ps) to a channel register
clocked 42 ps after the reference register's early arrival.

The clock tree stage now moves the clock gate in front of each input port
register up its branch, to the net that brings the register nearest a 12 ps
lead on the mean arrival at FF (``flow/port_clocks.tcl``, switched on by the
grade's settings). From ``cts.rpt``::

    u_intake.g_channel\[1\].u_gate.u_icg/CLK to clknet_leaf_4_core_clk, +4.3 ps to -14.5 ps
    u_intake.u_release_gate.u_icg/CLK to clknet_leaf_15_core_clk, -0.6 ps to -18.4 ps
    port registers: 5 clock pins, 3 moved up their branch; register arrival less the mean at FF
      median -0.6 ps and latest +4.4 ps before, about -14.5 ps and -10.2 ps after

The two gates of the AXI read beats stay, because the only net above them
lies one 54 ps leaf buffer nearer the root of ``fab_clk``, which would put
those registers 50 ps ahead of the mean.

Figures
-------

Hold buffers by class come from the hold-buffer report of
``flow/report_hold_buffers.tcl`` on each final layout (flow extraction, both
modes, SS and FF). Slack is the flow's own after the repair on the routed
layout, with the late rules.

========================= ============ ============ ============
Figure                    r21          r22          r23
========================= ============ ============ ============
Setup core_clk SS         +45.1 ps     +15.7 ps     +50.2 ps
Setup fab_clk SS          +126.9 ps    +67.8 ps     +106.9 ps
Hold core_clk FF          +11.8 ps     +13.4 ps     +13.6 ps
Placement WNS core_clk    +87.8 ps     +58.6 ps     +58.6 ps
Utilization after         57.3%        57.7%        57.7%
placement
Hold buffers, input ports 1,223        1,098        1,014
Hold buffers, SRAM inputs 812          680          763
Hold buffers, flop to     303          307          291
flop
Hold buffers, scan paths  386          390          381
Hold buffers in all       2,724        2,515        2,490
========================= ============ ============ ============

Of r23's 1,014 input-port buffers, 669 are on ``axi_rdata`` and 252 on
``dsc_data`` (380 in r21). Setup moves by tens of picoseconds between runs
whose netlists are equal, so r22's lower figure is placement noise rather
than the spares' cost. The sign-off's own figures for r23 are in r24.
