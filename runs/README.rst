Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and the constraints' uncertainty; before the
clock tree it uses ideal clocks. Hold slack is at the fast corner (FF).
Area is the standard-cell area without taps and macros. A dash means that
the stage was not reached. Stage "late RC" times a signed-off layout with the
late kit update's extraction rules, "ECO" is the sign-off of the layout
after the ECO, with those rules, and "metal" the sign-off of the layout
after the metal-only change, with those rules too. Rows r20 to r24 and r31
are the 950 MHz core grade, timed at its 1.052 ns core period with the late
rules; stage "route" is the flow's own slack after its repair on the routed
layout. Rows r26 to r28 and r30 are the derivative in the tall outline at
850 MHz, with the late rules. From r29 on every block is a new layout of the
shared RTL on the updated kit: r29 the 850 MHz block, whose first row gives
the flow's own figures on the first layout, r30 the derivative and r31 the
grade. The rows of r32 are the 850 MHz block, the derivative and the grade,
each laid out again with the walk slot gate on its gates' enables.

====== ========= ========== ============ ============ ============ ======== ======== ===== ==========
Run    Commit    Stage      WNS core     WNS fabric   TNS          Hold     Overflow DRC   Cell area
====== ========= ========== ============ ============ ============ ======== ======== ===== ==========
r01    905eeef   placement  +124.6 ps    +197.3 ps    0            --       none     --    10,454 um2
r02    d5e9392   sign-off   +112.8 ps    +115.9 ps    0            +1.5 ps  none     704   11,945 um2
r03    d210233   placement  +91.8 ps     +211.0 ps    0            --       none     --    10,381 um2
r04    31d15a3   sign-off   +129.1 ps    +101.3 ps    0            +4.0 ps  none     700   11,993 um2
r05    15c3a4c   sign-off   >= +53.0 ps  +53.0 ps     0            +9.0 ps  none     0     11,847 um2
r06    53aeb01   stopped    --           --           --           --       --       --    --
r07    dd3bf37   sign-off   +85.3 ps     >= +85.3 ps  0            +8.4 ps  none     0     12,029 um2
r08    70b4f59   sign-off   +85.3 ps     >= +85.3 ps  0            +8.4 ps  none     0     12,029 um2
r09    b46b559   late RC    +77.8 ps     >= +77.8 ps  0            +8.5 ps  --       --    12,029 um2
r10    badc874   ECO        +22.3 ps     >= +22.3 ps  0            +9.0 ps  none     0     12,401 um2
r11    ab33d2e   release    +85.3 ps     >= +85.3 ps  0            +8.4 ps  none     0     12,029 um2
r11    ab33d2e   release    +22.3 ps     >= +22.3 ps  0            +9.0 ps  none     0     12,401 um2
r12    3d986ea   sign-off   +110.1 ps    +93.0 ps     0            +12.4 ps none     0     10,908 um2
r13    d962054   ECO        +75.8 ps     >= +75.8 ps  0            +12.5 ps none     0     11,284 um2
r14    956e08c   release    +110.1 ps    +93.0 ps     0            +12.4 ps none     0     10,908 um2
r14    956e08c   release    +75.8 ps     >= +75.8 ps  0            +12.5 ps none     0     11,284 um2
r15    de55a31   ECO        +75.9 ps     >= +75.9 ps  0            +12.5 ps none     0     11,455 um2
r16    5237c27   metal      +58.0 ps     >= +58.0 ps  0            +10.5 ps none     0     11,467 um2
r17    1fc1cb0   ECO        +75.8 ps     >= +75.8 ps  0            +10.5 ps none     0     11,467 um2
r17    1fc1cb0   metal      +55.6 ps     >= +55.6 ps  0            +10.5 ps none     0     11,467 um2
r18    5dbf9a3   release    +110.1 ps    +93.0 ps     0            +12.4 ps none     0     10,908 um2
r18    5dbf9a3   release    +75.8 ps     >= +75.8 ps  0            +10.5 ps none     0     11,467 um2
r18    5dbf9a3   stopped    --           --           --           --       --       --    --
r19    a00b0ab   release    +75.8 ps     >= +75.8 ps  0            +10.5 ps none     0     11,467 um2
r19    a00b0ab   release    +55.6 ps     >= +55.6 ps  0            +10.5 ps none     0     11,467 um2
r20    ba55197   placement  +78.3 ps     +218.1 ps    0            --       none     --    10,737 um2
r21    5c56826   route      +45.1 ps     +126.9 ps    0            +11.8 ps none     0     --
r22    5c56826   route      +15.7 ps     +67.8 ps     0            +12.6 ps none     0     --
r23    0483211   route      +50.2 ps     +106.9 ps    0            +11.9 ps none     0     --
r24    33e0412   sign-off   +64.8 ps     +113.1 ps    0            +11.7 ps none     0     11,465 um2
r25    0927209   release    +110.1 ps    +93.0 ps     0            +12.4 ps none     0     10,908 um2
r25    0927209   release    +64.8 ps     +113.1 ps    0            +11.7 ps none     0     11,465 um2
r25    0927209   release    +75.8 ps     >= +75.8 ps  0            +10.5 ps none     0     11,467 um2
r25    0927209   release    +55.6 ps     >= +55.6 ps  0            +10.5 ps none     0     11,467 um2
r26    898bdc4   placement  +109.5 ps    +190.2 ps    0            --       none     --    10,951 um2
r26    a26ba0e   placement  +101.7 ps    +188.6 ps    0            --       none     --    10,916 um2
r26    a26ba0e   route      +107.1 ps    +41.1 ps     0            +12.0 ps none     0     --
r27    f358158   sign-off   +132.4 ps    +38.9 ps     0            +10.9 ps none     0     11,428 um2
r28    a14a483   sign-off   +89.2 ps     +44.4 ps     0            +12.7 ps none     0     11,498 um2
r29    2f654bd   route      +31.9 ps     +131.5 ps    0            +9.7 ps  none     0     --
r29    6b286c7   sign-off   +127.8 ps    >= +127.8 ps 0            +11.2 ps none     0     11,554 um2
r30    6b286c7   sign-off   >= +53.8 ps  +53.8 ps     0            +2.2 ps  none     0     11,711 um2
r31    89d923f   sign-off   +25.1 ps     >= +25.1 ps  0            +8.7 ps  none     0     11,808 um2
r32    b69d524   sign-off   +116.6 ps    >= +116.6 ps 0            +11.3 ps none     0     11,521 um2
r32    b69d524   sign-off   >= +61.1 ps  +61.1 ps     0            +12.7 ps none     0     11,699 um2
r32    f031efc   sign-off   +75.4 ps     >= +75.4 ps  0            +8.9 ps  none     0     11,653 um2
====== ========= ========== ============ ============ ============ ======== ======== ===== ==========

Records
-------

* ``r01_first_placement/record.rst``: first synthesis of the full RTL and
  the first placement of the whole block.
* ``r02_first_route/record.rst``: the first clock trees, routing, GDS and
  whole sign-off, on the RTL on its way to r03.
* ``r03_final_rtl_placement/record.rst``: placement after the rate changes,
  at ``TRACKER_DEPTH`` 24.
* ``r04_route_depth24/record.rst``: route and sign-off of that netlist, with
  the hold margin and leaf clusters that closed hold and clock slew.
* ``r05_whole_signoff/record.rst``: the grid's via stacks, the reset
  select, the chain ends and the configuration's entries, which left one
  failing check (the slew of the ``test_mode`` net) and one own check
  (idle power). Sign-off gives only the worst setup path, which was on
  ``fab_clk``, so the core figure is a bound.
* r06 (no record): a whole sign-off of the staging ring's nested gates,
  stopped after four checks once the routed layout's hold and the tracker
  gates called for the changes that r07 carries.
* ``r07_freeze_signoff/record.rst``: the frozen RTL from a clean checkout,
  with the timing repair stage on the routed layout and the nested clock
  gates; SIGNOFF PASS and every own check passed. Its worst setup path is
  on ``core_clk``, so the fabric figure is a bound.
* ``r08_closure_signoff/record.rst``: the frozen block again from a clean
  checkout, with the outline goal, the exact rate figure, the rebuilt
  views and the own checks' bad inputs; SIGNOFF PASS on a layout
  bit-identical to r07's. It holds the supply drop's maps and cause, the
  hold buffers by endpoint class and the worst paths of each mode.
* ``r09_eco_start/record.rst``: the layout of r08 under the late kit
  update before the ECO: 5,913 banned instances by cell, and the sign-off's
  slack in both modes at every corner with the late extraction rules.
* ``r10_eco_signoff/record.rst``: the ECO of the late kit update on the
  signed-off layout and its sign-off with the late rules; SIGNOFF PASS, no
  banned instance, one cell changed beyond the replacements, and every own
  check passed.
* ``r11_release/record.rst``: release 1.0, ``make release`` from a clean
  checkout; both blocks SIGNOFF PASS under the release bars, on layouts
  bit-identical to r08's and r10's (the first row is the signed-off block,
  the second the post-ECO block).
* ``r12_hold_recovery/record.rst``: release 1.1's block, with hold margins
  derived from each stage's estimate error, scan chains stitched by clock
  gate and the shift mode's exception on ``D`` pins between the clocks;
  SIGNOFF PASS with 2,672 hold buffers in place of 13,989, and the hold
  buffers by class against r08. Its worst setup path is on ``fab_clk``
  (an ``axi_arready`` input), and the core figure is from the path report
  on the sign-off's extraction.
* ``r13_eco_signoff/record.rst``: the late kit update's ECO on r12's layout
  with the scripts of release 1.0; SIGNOFF PASS with the late rules, no
  banned instance, no cell changed beyond the replacements, and the same
  2,672 hold buffers.
* ``r14_release/record.rst``: ``make release`` of release 1.1 from a clean
  checkout; SIGNOFF PASS under the release bars for both blocks, the
  pre-ECO layout bit-identical to r12's, every figure equal to r12's and
  r13's, and 2,672 hold buffers in both blocks.
* ``r15_spares/record.rst``: the spare groups in the late kit update's
  ECO. Its sign-off failed on the clock slew at the farthest spare flops
  (87 ps at TT), and the idle power rose to 14.8% of sustained; a clock
  buffer in each group and a clock gate held off on each leaf's feed fixed
  both.
* ``r16_metal_change/record.rst``: the metal-only change of release 1.2,
  the three ways of making its check and why two missed timing, and its
  sign-off, which failed on one goal (a tie cell counted as added) and
  whose own idle check met a rounding fault; both were fixed.
* ``r17_final_signoffs/record.rst``: whole sign-offs of the post-ECO and
  changed blocks on the layouts of those fixes, SIGNOFF PASS with the late
  rules, and the figures that the release compares with; the changed
  block's own RTL checks were found reading the base RTL.
* ``r18_release_attempt/record.rst``: the first ``make release`` of
  release 1.2. The pre-ECO and post-ECO blocks gave SIGNOFF PASS under the
  release bars on layouts bit-identical to r12's and r17's; the changed
  block's views stopped on a missing make prerequisite (third row).
* ``r19_release/record.rst``: release 1.2. At commit a00b0ab, the
  post-ECO and changed blocks' release targets and the mutant proofs from
  clean checkouts, side by side: both SIGNOFF PASS under the release bars
  (first row post-ECO, second row changed), layouts bit-identical to
  r17's, every figure equal. A third run beside them, of the pre-ECO
  block, was stopped by the out-of-memory killer; r18 holds that block's
  release sign-off.
* ``r20_grade_first_placement/record.rst``: the post-ECO block timed at
  the grade's 1.052 ns (dedup loop -48.3 ps at SS), the grade's first
  synthesis and placement on the updated kit, its path classes after
  routing (all positive) and the pin fault that followed.
* ``r21_grade_closure/record.rst``: r21 to r23, the grade's pins copied
  from release 1.0's abstract, its spare groups placed by the flow, and
  the port register clocks that brought the input-port hold buffers from
  1,223 to 1,014.
* ``r24_grade_signoff/record.rst``: the whole sign-off of the grade on
  r23's layout, SIGNOFF PASS with the late rules at every corner, its own
  checks, bench, seeds, occupancy and kit checks, and the figures that the
  README gives for the grade.
* ``r25_release/record.rst``: release 1.3, one uninterrupted ``make
  release`` of 0927209 from a clean checkout: the four blocks' layouts
  bit-identical to their earlier sign-offs, and SIGNOFF PASS under the
  release bars for the pre-ECO block, the grade, the post-ECO block and the
  changed block (rows in that order), with every own check, bad input and
  mutant proof passing.
* ``r26_tall_first_placement/record.rst``: the derivative in the tall
  outline at its first placement, the three orders of its middle row judged
  at placement, its bands, path classes and congestion map, and the grid
  origin that brought its spare groups from 81 to 74.
* ``r27_tall_signoff/record.rst``: SIGNOFF PASS of the derivative in the
  tall outline with the late rules, its own checks and bad inputs, the two
  checks that failed (the utilization check's aspect and the views'
  boundary figure of the scan inputs, both fixed after it), and its hold buffers
  beside the 850 MHz changed block's.
* ``r28_tall_port_buffers/record.rst``: the derivative with a buffer beside
  every input pin whose first cell lay far inside, which brought its views'
  boundary figures within 0.6 ps; SIGNOFF PASS with every own check and bad
  input passing.
* ``r29_block_850/record.rst``: the 850 MHz block as a new layout on the
  updated kit with the shared RTL (residency set, 16 engine entries, the
  window check in ``rtl/``); idle power at SS read 15.7% on the first
  layout, the cause in the ungated top of the core tree, and 13.6% after
  the walk slots' and block pointers' gates were nested; SIGNOFF PASS with
  every own check and bad input.
* ``r30_tall/record.rst``: the derivative with the shared RTL and no patch;
  SIGNOFF PASS with every own check and bad input, its pins moved inside
  their spans.
* ``r31_grade/record.rst``: the 950 MHz grade with the shared RTL, depth 27
  and 16 engine entries; every check passed but clocks, sdc, constrained and
  exceptions, whose slow-corner audit timed out on the loaded machine; the run of those four checks alone had not finished.
* ``r32_three_blocks/record.rst``: the three blocks laid out again with the
  walk slot gate on the OR of its five gates' enables, which the copy error
  proof needs; a whole sign-off of each with its own checks and the
  ``fab_reset`` run's race part, which catches the grade's mutant 94.
