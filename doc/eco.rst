Late kit update
===============

The late kit update arrives after ``npe`` is signed off. It bans every
buffer and inverter of fractional drive and every inverting AND-OR or OR-AND
gate with more than four inputs, and it raises the capacitance of wires on
M1 to M4 by 10%. The ECO runs on the signed-off database and must leave no
banned instance, meet every target under the new capacitance, keep the
outline, pins and macro placement, and change at most 5% of the other
instances.

Every released block is now built on the kit as updated, from synthesis
on, so the ECO of this document belongs to the blocks of releases 1.0 to
1.3. Its stages, its sign-off configuration (``signoff/npe_eco.toml``) and
its checks run at commit 426c83a, and the sections on them below describe
that commit. The derived kit files and the checks of banned cells and spare
groups serve every block today.

Nothing of the update is committed. ``make kit-update`` derives it from the
installed kit into ``build/eco/kit/`` and then checks it against the kit.
Synthesis, every layout stage and every sign-off configuration read these
files there.

==================== =======================================================
File                 Contents
==================== =======================================================
``ban_list.txt``     banned cell names, one a line, all three flavours,
                     sorted, after a comment that states the rules
``ban_reasons.csv``  one row a banned cell: cell, flavour, rule, inputs
                     used, and the function in factored form
``rcx_late.rules``   the extraction rules with the M1 to M4 capacitance
                     raised, for every corner
``setRC_late.tcl``   the layer RC estimates with the M1 to M4 capacitance
                     raised
``checked``          written when the check against the kit passes
==================== =======================================================

The scripts are in ``eco/`` and ``eco/kit_update.mk`` holds the targets. You
can run them without the top Makefile as
``make -f eco/kit_update.mk kit-update``.

Banned cells
------------

``eco/ban_list.py`` reads the Liberty files that the platform lists for its
slow, typical and fast corners (the NLDM lists in the platform's
``config.mk``), in the R, L and SL flavours that the project uses: 45 files.
Every corner of a flavour must hold the same cells with the same pins and
functions, or the derivation stops. The SRAM flavour is not read, because
the project uses none of its cells. Sequential cells (those with a flop,
latch or state table) are never banned.

A cell is a buffer or an inverter when it has exactly one input and one
output and the truth table of its output function is that of ``A`` or
``!A``. Its drive is read from the end of its name: ``x``, a whole number,
an optional ``p`` with decimals, and optional letters. The ``p`` is a
decimal point, so ``xp33`` is a drive of 0.33 and ``x5p33`` one of 5.33. A
buffer or inverter is banned under ``fractional_drive`` when its drive is not
a whole number. A buffer or inverter whose name carries no drive stops the
derivation, because the rule cannot be decided for it.

A gate is an inverting AND-OR or OR-AND compound when its output falls
whenever any input rises, and the complement of its function can be written
with each input exactly once, using both AND and OR. The inputs are counted
as those that the function uses. A compound with more than four inputs is
banned under ``compound_inputs``. The decision rests on the function and
the pins, never on the name. Mixed forms are treated like the plain ones:
``A2O1A1O1Ixp25`` computes ``!((A1*A2 + B)*C + D)``, a read-once form of
both operators with five inputs, so it is banned. Plain NAND and NOR gates
need one operator only, and majority and XOR gates have no read-once form,
so they are kept at any width.

The kit gives 31 banned cells in each flavour, 93 in all.

==================== ==================================================================
Rule                 Cells (each in R, L and SL)
==================== ==================================================================
fractional_drive     CKINVDCx5p33, CKINVDCx6p67, CKINVDCx9p33, HB1xp67, HB2xp67,
                     HB3xp67, HB4xp67, INVxp33, INVxp67
compound_inputs      A2O1A1O1Ixp25, AOI221x1, AOI221xp5, AOI222xp33, AOI311xp33,
                     AOI321xp33, AOI322xp5, AOI32xp33, AOI331xp33, AOI332xp33,
                     AOI333xp33, AOI33xp33, OAI221xp5, OAI222xp33, OAI311xp33,
                     OAI321xp33, OAI322xp33, OAI32xp33, OAI331xp33, OAI332xp33,
                     OAI333xp33, OAI33xp33
==================== ==================================================================

Borderline cells
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Cells
     - Decision
     - Reason
   * - CKINVDCx5p33, CKINVDCx6p67, CKINVDCx9p33
     - banned
     - inverters of drive 5.33, 6.67 and 9.33, which are fractional although above one
   * - HB1xp67 to HB4xp67
     - banned
     - one input, function ``A`` and drive 0.67 (the digit after ``HB`` belongs to the family name)
   * - AOI221x1
     - banned
     - five inputs, and the compound rule ignores drive
   * - A2O1A1O1Ixp25
     - banned
     - inverting mixed form with five inputs
   * - BUFx4f, BUFx6f, BUFx12f, BUFx16f
     - kept
     - whole drive followed by a variant letter
   * - NAND2x1p5, NOR2x1p5, ICGx2p67DC
     - kept
     - fractional drive, but neither buffer nor inverter
   * - FILLERxp5
     - kept
     - a filler, which has no Liberty view and no function
   * - NAND5xp2, NOR5xp2
     - kept
     - five inputs, but one operator only
   * - AO221 to AO333, OA221 to OA333, AND5, OR5
     - kept
     - not inverting
   * - A2O1A1Ixp33, O2A1O1Ixp33, O2A1O1Ixp5, AOI211, AOI22, AOI31, OAI211, OAI22, OAI31
     - kept
     - inverting compounds of four inputs
   * - MAJIxp5
     - kept
     - inverting, but majority has no read-once form
   * - FAx1, HAxp5
     - kept
     - two outputs
   * - XOR2, XNOR2
     - kept
     - neither rising nor falling in every input
   * - TIEHIx1, TIELOx1
     - kept
     - no input

The derivation prints the kept cells of more than four inputs and the kept
buffers, inverters and compounds, so that a change in the kit shows in its
log.

Starting point
~~~~~~~~~~~~~~

``eco/check_banned.py`` on the signed-off layout of run r07
(``final.v`` and ``final.def``) finds 5,913 banned instances among 75,672
standard cells: 2,953 under ``fractional_drive`` and 2,960 under
``compound_inputs``. No clock inverter of the CKINVDC family is placed.

============= ===== ===== ===== =====
Cell          R     L     SL    All
============= ===== ===== ===== =====
INVxp33       2,908 2     7     2,917
OAI221xp5     931   247   226   1,404
AOI221xp5     853   8     9     870
OAI33xp33     89    23    10    122
AOI322xp5     114   1     1     116
OAI322xp33    104   6     1     111
AOI221x1      101   0     0     101
OAI321xp33    79    1     1     81
AOI33xp33     68    7     0     75
OAI32xp33     22    18    0     40
HB1xp67       0     19    0     19
INVxp67       16    1     0     17
AOI32xp33     9     4     1     14
AOI311xp33    4     1     1     6
AOI332xp33    5     0     0     5
OAI311xp33    5     0     0     5
OAI332xp33    3     1     1     5
OAI331xp33    2     1     0     3
AOI222xp33    1     0     0     1
AOI321xp33    1     0     0     1
All           5,315 340   258   5,913
============= ===== ===== ===== =====

Late capacitance
----------------

The sign-off command extracts every corner with the platform's single set
of rules, ``rcx_patterns.rules`` (its parasitics log of r07 reads that file,
and its report notes that one set serves the slow and the fast corner). The
flow's routing stages extract with the same file. ``eco/late_rc.py``
therefore writes one late file, ``rcx_late.rules``, which the ECO's stages
and every corner of its sign-off configuration name.

The rules number their layers by routing level. The script reads the
routing layers of the technology LEF in order (M1 to M9 and Pad as 1 to 10)
and stops if their count differs from the rules' ``LayerCount``. Each table
is headed by the layer of the wire that it describes (``Metal 3 OVER 1 UNDER
5`` is an M3 wire between M1 and M5), and each of its rows holds a spacing,
a coupling capacitance, a fringe capacitance and a resistance. The
``RESOVER`` tables hold spacings and resistance only.

The rule is that the wire on M1 to M4 is the one whose capacitance rises:

- In every ``OVER``, ``UNDER``, ``OVERUNDER`` and ``DIAGUNDER`` table of
  Metal 1 to 4, the coupling and fringe columns are multiplied by 1.1 and
  written with seven significant digits. This includes the tables that
  couple such a wire to another layer, such as ``Metal 4 UNDER 5`` or
  ``Metal 2 DIAGUNDER 3``.
- The tables of Metal 5 to 10 stay as they are, also where the other layer
  is M1 to M4 (``Metal 5 OVER 4``), because that capacitance belongs to the
  upper wire.
- Spacings, resistances, ``RESOVER`` tables, headers and blank lines are
  copied unchanged. A line of any other form stops the script.

In ``setRC_late.tcl`` the ``set_layer_rc`` capacitance of M1 to M4 is
multiplied by 1.1 (the kit's placeholder of 1e-10 on M1 included). M5 to
M7, every resistance and the vias stay as they are. The ``set_wire_rc``
values for signal and clock wires name no layer, so they stay too: the
clock tree stage replaces the clock value with M5's, and the signal value
serves only estimates before global routing, whereas the ECO times from
extracted wires.

An extraction of the r07 database with the flow's extractor, once with the
kit's rules and once with ``rcx_late.rules``, gave these totals over its
77,559 nets.

======================== ============ ============
Figure                   Kit rules    Late rules
======================== ============ ============
Total net capacitance    126.15 pF    133.06 pF
Ratio per net            1            1.000 to 1.100, median 1.100
======================== ============ ============

No net rose by more than 10%, and none fell.

Check of the derived files
~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/check_update.py`` compares the derived files with the kit's, line by
line, and runs as the last step of ``make kit-update``. It fails when:

- a file has another number of lines than the kit's, or a line that is not
  a row of numbers differs in any character,
- a capacitance of an M1 to M4 table is not 1.1 times the kit's within a
  relative 1e-6, or a zero is not kept as zero,
- any other number (a spacing, a resistance, a capacitance of Metal 5 to 10)
  differs from the kit's text,
- the layer RC file raises other values than the four capacitances,
- the ban list is unsorted, names a cell that the flavour's LEF lacks, bans
  a cell in some flavours only, or differs from the rows of
  ``ban_reasons.csv``.

On the kit it reports 185, 331, 416 and 514 raised values on M1, M2, M3 and
M4, and 9,656 other numbers identical.

ECO stages
----------

``make eco`` runs three stages on the signed-off database
(``build/layout/final.odb``) and writes the post-ECO layout into
``build/eco/layout/``. Every stage reads the ban list and the late RC files
of ``make kit-update``, and bars every banned cell (with the flow's own
don't-use list) from every repair.

``flow/eco_replace.tcl`` times the signed-off layout with the late RC in
both modes at SS, TT and FF, then replaces each banned instance at its
place:

* an xp inverter becomes ``INVx1`` and ``HB1xp67`` becomes ``BUFx2``, of
  the same flavour, in place and under the same name;
* an inverting compound gate with a non-inverting twin of the same pins
  (``AO221`` for ``AOI221``, ``OA33`` for ``OAI33`` and so on) takes the
  twin's smallest legal size under the same name and drives a new inverter
  ``eco_*_inv``;
* a gate without such a twin (``OAI322``, ``OAI321``, ``OAI32``,
  ``OAI311``, ``AOI311``, ``AOI321``) becomes a legal pair of gates,
  ``eco_*_a`` and ``eco_*_b``.

Each twin and pair was checked by truth table against the kit's Liberty
functions. A banned cell that has no replacement stops the stage
(``make eco-cases`` shows that on a ban list that also bars
``NAND2xp33``). Every other cell is locked while the new and changed cells
are legalized, only the nets whose pins changed are routed again, and the
stage stops on any router violation. It writes ``replaced.csv``.

``flow/eco_repair.tcl`` times the result with the late RC and repairs with
the fewest changes. Setup is repaired by sizing alone. Hold is repaired
only when an end misses the flow's 6 ps margin, because the repair
otherwise pads every narrow end (1,670 buffers in a trial, where no end
missed). Buffers and pin swaps come in only if sizing leaves setup
negative. Changed cells are legalized, their nets routed again, and the
layout is filled and written as ``eco_repair.odb`` with a SPEF extracted
with the late rules. The third stage adds the spare groups (see Spare
cells below) and writes the post-ECO layout, its netlist and its SPEF. The
GDS is merged as for the pre-ECO block.

The sign-off configuration ``signoff/npe_eco.toml`` includes the same
locked limits, extracts every corner with ``rcx_late.rules``, and freezes
the ports, pins, pin order, outline, clock tree and placement of the
signed-off layout (``[frozen]``). Its ``except`` list frees the
synthesized gates (``_N_``), which are the only cells that the replacement
moves or removes, and the spares (``spare_*``), which are new cells and
new clock sinks. ``make signoff-eco`` runs that sign-off, then the own
checks and the three ECO checks on the post-ECO layout, then the bad
inputs of the kit update, the ECO and the spare check.

Spare cells
-----------

The kit update's ECO is the last change that may touch the base layers, so
it also places the spare cells that a later change in metal alone can use.
``flow/eco_spares.tcl`` runs after the repair, on its routed layout
(``eco_repair.odb``), and writes the post-ECO layout, netlist and
parasitics (``final.odb``, ``final.def``, ``final.v`` and ``final.spef``).
It then times the result with the late rules, as the repair does.

A late change in control logic decodes a field, compares it with a limit,
adds an offset, selects between values and may hold the result for a
cycle. Each group of 21 cells serves such a change:

===== ===================== ===== ========================================
Type  Cell                  Count Use
===== ===================== ===== ========================================
inv   INVx2_ASAP7_75t_L     3     polarity and decode
buf   BUFx2_ASAP7_75t_L     2     repeater, or delay for hold
nand2 NAND2x1_ASAP7_75t_L   2     decode
nor2  NOR2x1_ASAP7_75t_L    2     decode
and2  AND2x2_ASAP7_75t_L    1     enable
or2   OR2x2_ASAP7_75t_L     1     merge
xor2  XOR2x1_ASAP7_75t_L    1     compare
xnor2 XNOR2x1_ASAP7_75t_L   1     compare
aoi22 AOI22x1_ASAP7_75t_L   1     select
oai22 OAI22x1_ASAP7_75t_L   1     select
fa    FAx1_ASAP7_75t_L      1     add, or the carry of a compare
flop  SDFHx1_ASAP7_75t_R    2     register
clk   BUFx4_ASAP7_75t_L     1     clock of the group's two flops
tielo TIELOx1_ASAP7_75t_L   1     ties the group's inputs low
tiehi TIEHIx1_ASAP7_75t_L   1     a 1 for the later change
===== ===================== ===== ========================================

The gates are LVT, and the flop is the design's own RVT scan flop. No spare
is of a type that the update bans, and the stage stops if a cell is missing
from the kit's LEF or Liberty. A spare is named
``spare_g<group>_<type>_<k>``, such as ``spare_g07_nand2_1``.

Grid
~~~~

The groups lie on a square grid over the standard-cell area. The stage
takes the free standard-cell area from the rows, which already leave out
the macros and their halos, less the pin keep-outs along the macro
channels. The routing stage lifted those keep-outs to fill them, so the
stage rebuilds them from the macros' pin edges and holds them while the
spares are legalized. The pitch is the square root of the free area
divided by the number of whole 20 um squares that it holds.

Grid points inside a macro or a keep-out are skipped. That leaves cells in
the channels between macros out of reach, so extra groups go where each
covers the most of those cells, until every standard cell is within the
pitch less 1 um of a group's site. The 1 um allows for legalization. Each
group is put down around its site in rows of about 3 um and legalized with
every other cell locked. Only the new nets and the clock leaf nets that
gained a sink are routed again, and the layout is filled again.

Tie-off, dont_touch and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group is tied low by the group's own TIELOx1, the D, SE
and SI pins of the flops included. Outputs stay open, and the output of the
TIEHIx1 as well. Every spare carries the database's dont_touch flag and
set_dont_touch in the session, so that no repair sizes or removes it. Note
that the database refuses a new connection to a cell with the flag, so the
change that uses a spare must clear it first.

Each spare flop is clocked from the nearest leaf net of core_clk that no
clock gate controls, so that a later change can use it as an ordinary
register. Such a net is driven by a clock tree buffer, loads flop clock
pins and has no ICG between the root and itself. Because 99% of the flops
are behind clock gates, only 25 such nets exist, all in the middle of the
core, and a spare flop can lie 90 um from the nearest.

Three steps of the clock came from the runs (run r15). Hung on the leaf
itself, the long wires slowed the leaf's own flops by up to 19 ps and left
hold at FF 5.8 ps short, so each leaf that serves spare flops gets a cell
of its own (``spare_clk_<n>``) beside its driver, and the leaf gains one
pin and a short wire. Driving the flops over the long wires, that cell left
87 ps of clock slew at the farthest flops at TT, over the sign-off's 60 ps,
so it drives one ``BUFx4`` in each of its groups, which drives the group's
two flops. Clocked every cycle, the spare flops, their buffers and the long
wires took idle power from 12.7% to 14.8% of sustained (limit 15%), so the
leaf's cell is a clock gate (``ICGx4``) whose enable and test enable are
tied low by a ``TIELOx1`` beside it (``spare_clk_<n>_tielo``), with a
``TIEHIx1`` beside it too (``spare_clk_<n>_tiehi``). The spare flops get no
clock until a change ties their gate's enable to that ``TIEHIx1``. The
gates, their tie cells and the group buffers count as spares.

The spare flops stay out of the scan chains, with SE and SI tied low.
Stitching them in would rewire and reroute the signed-off chains and
unbalance the eight chains, and an unused spare holds a constant.

Spare check
~~~~~~~~~~~

``eco/check_spares.py`` reads the post-ECO DEF, the ban list and the
platform's cell LEFs. It prints the count of each type and the figures
below, ends with a ``RESULT spare_cells`` line, and fails when:

* a group holds another count of a type than the table, or a cell of
  another master,
* a spare is of a banned cell,
* an input of a spare, the flops' clock aside, is on a net that the
  TIELOx1 of its own group does not drive,
* a spare flop's clock does not reach the core_clk port through buffers
  alone,
* a standard cell lies further than 20 um from the centre of the nearest
  group,
* the spares and their clock buffers exceed 2.5% of the post-ECO standard
  cells.

``make eco-checks`` runs it on ``POST_DEF``. ``eco/check_changes.py``
counts the spares among the changed cells, on a line of their own, so that
the 5% limit covers the repairs and the spares together.
``make spares-cases`` builds three bad layouts from the post-ECO DEF and
passes only when the check fails on each with the expected fault:

=============================================== ============================
Bad layout                                      Expected fault
=============================================== ============================
one spare INVx2 swapped for the banned INVxp33  a spare of a banned cell
the TIELOx1 of one group taken out              inputs not tied in the group
the group nearest the die's centre and those    a cell too far from a group
within 30 um of it taken out
=============================================== ============================

Figures
~~~~~~~

These come from the stage's report and the check on the post-ECO layout of
``make eco`` at commit 5237c27. Slack is the flow's with the late rules;
the sign-off's is in the results below.

==================================== =====================================
Figure                               Value
==================================== =====================================
Core area                            44,898.2 um2
Free standard-cell area              24,935.0 um2 (rows 26,783.0 um2, less
                                     14 pin keep-outs of 1,848.0 um2)
Pitch                                20.05 um
Groups                               67 (55 grid sites, 49 grid points
                                     skipped, 12 extra sites for 3,476
                                     cells out of reach)
Spares                               1,407 in groups, 21 clock gates and
                                     42 tie cells beside them: 1,470
Share of post-ECO standard cells     2.17% of 67,771
Largest legalization move            5.14 um
Largest distance from a cell to a    18.96 um
group
Spare flops                          134, fed from 21 of the 25 leaf nets,
                                     at most 16 from one, the farthest
                                     89.9 um from its leaf
Nets routed again                    197, no router violation
Setup func SS / TT / FF              +60.7 / +192.3 / +249.2 ps
Hold func SS / TT / FF               +38.6 / +23.3 / +10.8 ps
Run time of the stage                about 30 s on 4 threads
==================================== =====================================

The timer passes no clock through a gate that is held off, so the spare
flops are not timed until a change ties their gate on. Timed with a
buffer in place of the gate, a spare flop was clocked up to 76 ps after the
latest other flop at SS, so a change that uses one must check hold at its D
pin and the setup of the paths that it launches against that.

ECO checks
----------

``make eco-checks PRE_DEF=... POST_DEF=...`` runs the banned-cell check,
the change count and the spare check on the ECO's layout. ``PRE_DEF`` defaults to ``build/layout/final.def`` and ``POST_DEF``
to ``build/eco/layout/final.def``. The record of replacements is taken from
``replaced.csv`` beside ``POST_DEF`` (``ECO_REPLACED`` names another).

``eco/check_banned.py`` reads netlists (``.v``) and DEF files (``.def``),
prints the banned instances by cell and fails on any, and also on a file
without instances. ``eco-checks`` runs it on ``POST_DEF`` and on the
``final.v`` beside it.

``eco/check_changes.py`` compares the pre-ECO and post-ECO DEF. Its base is
the standard cells of the pre-ECO layout. Fill, tap and decap cells (the
LEF classes ``CORE SPACER`` and ``CORE WELLTAP``) are left out, because they
carry no logic and the ECO's refill redraws them wherever a cell moves, so
they would swamp the share. Macros are left out, and both layouts must
hold the same macro names and masters. Tie cells count as standard cells.

The ECO names every new cell with the prefix ``eco_`` and writes
``replaced.csv`` with the columns ``old_instance``, ``old_master``,
``new_instances`` and ``new_masters``, where the two lists are separated
by spaces. A row is accepted as a replacement when the old instance is of
the banned master it names in the pre-ECO layout and is gone from the
post-ECO one, and each new instance has its listed master, which is not
banned, keeps the old name (a swap in place) or begins with ``eco_``, and
lies within 10 um of the old instance. A row that fails any of these fails
the check. The accepted old and new instances are not counted.

Every other standard cell that is added, removed, resized (its master
changed) or moved (its location or orientation changed) counts once. The
check fails when these exceed 5% of the base. A change of connections alone
is not counted. On r07 against itself the base is 75,672 cells and the
share 0.00%.

Bad inputs
----------

``make kit-update-cases`` builds each bad input from the kit or the derived
files under ``build/eco/kit/cases/``, runs the script on it and passes only
when the script fails with the expected message. Three good inputs must
pass. The generators are in ``tests/cases/kit_update/run_cases.py``.

=================================================== ===================
Input                                               Script that fails
=================================================== ===================
an xp buffer renamed so that its name has no drive  ``ban_list.py``
an inverter whose function is ``A`` at FF only      ``ban_list.py``
an extraction table one row short                   ``late_rc.py``
a layer RC line of an unknown form                  ``late_rc.py``
late rules with the M5 tables raised too            ``check_update.py``
late rules with one M3 value left as the kit's      ``check_update.py``
late rules with a line dropped                      ``check_update.py``
layer RC with the M2 resistance raised              ``check_update.py``
a ban list without the SL flavour of one cell       ``check_update.py``
a netlist with two banned instances                 ``check_banned.py``
a DEF with a banned clock inverter                  ``check_banned.py``
a netlist without instances                         ``check_banned.py``
a layout with 2 of 31 cells moved                   ``check_changes.py``
a replacement that the record lacks                 ``check_changes.py``
a replacement placed 20 um away                     ``check_changes.py``
a recorded replacement of a cell that is not banned ``check_changes.py``
a layout without its record of replacements         ``check_changes.py``
=================================================== ===================

``make eco-cases`` runs the replacement stage with ``NAND2xp33`` banned too
and passes only when the stage stops on it.

Results
-------

Release 1.1 took the update again with the same scripts, on its own
signed-off layout (run r12), and run r13 signed off the post-ECO layout with
the late rules (SIGNOFF PASS, every own check and both ECO checks passed).
Slack is the sign-off's, in ps, before the ECO with the kit's rules and
after it with the late rules.

===================================== =============== ===============
Figure                                Before the ECO  After the ECO
                                      (r12)           (r13)
===================================== =============== ===============
Banned instances                      5,926           0
Standard cells                        63,331          66,301
Changed beyond the replacements       --              0 (0.00%)
Hold buffers                          2,672           2,672
Setup func SS / TT / FF               +93.0 / +196.0  +75.8 / +195.0
                                      / +251.5        / +251.3
Hold func SS / TT / FF                +38.6 / +23.0   +37.4 / +22.5
                                      / +12.4         / +12.5
Setup shift SS / TT / FF              +4,659.6 /      +4,646.0 /
                                      +4,760.9 /      +4,751.4 /
                                      +4,813.9        +4,806.2
Hold shift SS / TT / FF               +38.6 / +23.0   +37.4 / +22.5
                                      / +12.4         / +12.5
Static drop VDD / VSS                 0.80% / 1.53%   0.80% / 1.53%
===================================== =============== ===============

For release 1.0, run r09 timed the signed-off layout with the late rules
before any change, and run r10 signed off the post-ECO layout with them
(SIGNOFF PASS, every own check and both ECO checks passed).

===================================== =============== ===============
Figure                                Before the ECO  After the ECO
                                      (r09)           (r10)
===================================== =============== ===============
Banned instances                      5,913           0
Standard cells                        75,672          78,632
Changed beyond the replacements       --              1 (0.00%)
Setup func SS / TT / FF               +77.8 / +208.1  +22.3 / +208.1
                                      / +255.3        / +255.8
Hold func SS / TT / FF                +37.1 / +20.8   +37.1 / +20.9
                                      / +8.5          / +9.0
Setup shift SS / TT / FF              +4,741.7 /      +4,742.0 /
                                      +4,812.5 /      +4,812.7 /
                                      +4,853.8        +4,854.0
Hold shift SS / TT / FF               +25.9 / +20.3   +25.9 / +20.4
                                      / +8.5          / +9.0
Static drop VDD / VSS                 not run         0.80% / 1.53%
===================================== =============== ===============

The replacements add a stage to each replaced path. After release 1.0's
ECO the worst setup path at SS, through replaced gates into the walk-start
block counters, kept 22.3 ps. After release 1.1's it runs from the
frontier's request register to the tracker's free-entry register and keeps
75.8 ps. Their record (``replaced.csv``) and the sign-off's ``frozen``
check show that the ports, pins, pin order, outline, clock tree and the
placement of every cell but the synthesized gates are unchanged.


Metal-only change
-----------------

Release 1.2 changes one rule after the base layers are fixed: a
configuration whose window runs past the end of shared memory is malformed
(Node prefetch engine interface, Packets). The change is made in metal
alone on the post-ECO layout, from the spare groups that the kit update's
ECO placed, and the cluster takes the block that results.

RTL
~~~

The RTL change is ``eco/window_limit_rtl.patch``, and the bench change that
goes with it is ``eco/window_limit_bench.patch``. ``make metal-src`` applies
both to a copy of the sources in ``build/metal/src/``, and ``rtl/`` and
``tb/`` stay as they are. Intake registers the window check of the head
packet (``head_over``), together with the head's valid flag and read
pointer of that cycle. A packet whose type has bit 1 set, the configuration
type among them, is answered only in its second cycle at the head, once the
check has seen it, and a configuration whose check is set is answered
``MALFORMED``. A configuration waits at intake in any case, and the other
such types are malformed, so only the answer's timing changes for them.
Descriptors pass as before.

The check was first written on the head packet without a register, and
then on the arriving packet with a register beside each channel entry. Run
r16 records why both missed timing in metal alone, and why the hold covers
the type bit rather than every packet.

Stages
~~~~~~

``make metal`` runs on the post-ECO database (``build/eco/layout``) and
writes ``build/metal/``:

1. ``eco/metal_points.py`` finds the nets that the change joins by
   simulating the post-ECO netlist with random register states: the head
   packet's fields, its valid flag, the read pointer, and the input of the
   gate that makes ``is_config`` which, held low, holds ``is_config`` low.
   A net counts only where it equals the wanted signal, or its complement,
   in 1,024 random states.
2. ``eco/metal_plan.py`` chooses the spare flops and the taps, and writes
   the change as a small module. Each register takes the free spare flop
   nearest the driver of the net it joins. Each existing net that the change
   reads gains one spare buffer or inverter beside its driver (a tap), so
   that the net's own paths see one more pin and a short wire.
3. ``tools/spare_map.tcl`` maps the module onto the spare gate types.
4. ``eco/metal_plan.py`` takes a spare for each gate: in order from the
   inputs, the free spare of its type nearest the mean place of what it
   connects to, and then, six times over, the free spare nearest that mean
   where the gate's wires get shorter. It writes the edits and a report
   with the count of each spare type within 40 um of intake's packet
   registers.
5. ``flow/metal_edit.tcl`` clears ``dont_touch`` on the spares that it uses,
   connects them and unroutes every net whose pins changed. It then writes a
   scratch copy in which every other net's wires are special wiring.
6. ``flow/metal_route.tcl`` routes that copy. The router sees the held
   wires as fixed shapes of their nets and routes the changed nets alone, on
   M2 to M7. ``eco/metal_splice.py`` puts their wiring into the changed
   layout's DEF and stops if the router touched any other net. Every other
   line of the DEF, held nets, clock nets, cells and fill, is the post-ECO
   layout's.
7. ``flow/metal_final.tcl`` writes the database and netlist, extracts with
   the late rules and times every path through the changed nets.
8. The GDS is merged as before, and ``eco/compare_layers.py`` compares it
   with the post-ECO GDS layer by layer (``layers.txt``).

Timing is repaired by the taps, the choice of spares and the routing of the
changed nets alone. No cell is added, removed, moved or resized.

Sign-off
~~~~~~~~

``signoff/npe_metal.toml`` includes the locked limits and the same common
file, extracts every corner with the late rules, and compares the changed
layout with the post-ECO one (``[frozen]``): ports, pins, pin order,
outline, clock tree and base layers (every cell in its place, fill too)
are kept, and the wires and vias on V7, M8, V8 and M9 are held. Its goals
allow no cell added, removed, moved or resized, and at most 126 rerouted
nets, the count of changed nets that ``flow/metal_edit.tcl`` lists. Its
design is the patched copy (``build/metal/design.json``), so ``equiv``
compares the final netlist with the resynthesized patched RTL
(``make metal-synth``), and the bench, coverage and mutants run on the
patched copy.

``make signoff-metal`` runs that sign-off, then the project's own checks on
the changed layout, then ``make metal-bench`` (every run of the patched
bench in both simulators on the patched RTL) and ``make metal-bench-cases``
(the ``config`` run of the patched bench on the unpatched RTL, which must
fail), and prints the changed layers.
