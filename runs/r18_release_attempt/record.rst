r18: release 1.2, first run of the release target
=================================================

``make release SIGNOFF_CORES=12`` from a clean checkout of commit 5dbf9a3
with an empty build folder, with 4 threads for synthesis and layout. It
ran for 2 h 1 min and ended with ``release: FAIL``: the pre-ECO and the
post-ECO block gave SIGNOFF PASS under the release bars with every own
check and bad input, and the mutant proofs passed, but the changed block's
sign-off did not start. Its fix is commit a00b0ab, which run r19 signs off.

What failed
-----------

::

    metal: synthesis of the patched RTL into build/metal/synth
    views: FAIL, the block after the metal-only change has no build/metal/layout/final.odb
    make[1]: *** [flow/views.mk:108: build/views/metal/inputs.stamp] Error 1
    release: FAIL

The metal-only change writes its DEF and GDS in one stage and its final
database, netlist and parasitics in the next. ``make signoff-metal`` asked
only for the DEF and GDS, and the views of the changed block, which read
the database, found none. Every earlier run of the target had started from
a build folder where ``make metal`` had already written it. The target and
the views now ask for the database (commit a00b0ab).

What passed
-----------

The pre-ECO ``final.def`` is bit-identical to r12's (SHA-256
``464f21ebd13f…``), and the post-ECO ``final.def`` to r17's
(``0da0032d2bd1…``). Every figure of the post-ECO sign-off equals r17's
but the simulator's run time, and every figure of the pre-ECO sign-off
equals r12's.

::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe: 30 passed; not applicable: frozen, antenna, levels, faults
    cases: all 9 passed in 120 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS npe_eco: 31 passed; not applicable: antenna, levels, faults
    check_banned: build/eco/layout/final.def: 603551 instances, 0 of banned cells
    check_changes: 1470 of 63331 pre-ECO standard cells changed beyond the replacements, spares included, 2.32 % against a limit of 5 %
    RESULT spare_cells PASS 67 groups, 1470 spares (2.17 %), every cell within 19.0 um of a group, inputs tied in their groups, flops on core_clk
    spares-cases: all 3 bad layouts failed the check as expected
    RESULT formal_copy_errors PASS proved in 67 s
    RESULT formal_copy_errors_reach PASS refuted in 0 s

The metal-only stages ran before the failure and gave the change of r17:
63 gates, 3 flops and 21 taps on 87 spares, 349 edits, 126 nets changed
and routed with 0 violations, no cell added, removed or moved, and the
layers M1 to M7 and V1 to V6 changed.
