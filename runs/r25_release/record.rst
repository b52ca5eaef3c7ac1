r25: release 1.3
================

``make release`` of commit 0927209 from a clean checkout with an empty build
folder, uninterrupted, from 05:02 to 08:40. It ended with ``release: pass``. It built every layout and view one make at a time (about 29
minutes), then ran the sign-offs two at a time with 7 cores each: the
pre-ECO block beside the 950 MHz grade, then the post-ECO block beside the
block after the metal-only change, each with ``--release`` and followed by
its own checks and bad inputs, and last the mutant proofs. It is the first
uninterrupted ``make release`` of the three blocks of release 1.2 as well.
All four blocks gave SIGNOFF PASS under the release bars, each with its
``record`` check against ``runs/signoff.csv`` passing, and every own check,
bad input and mutant proof passed.

.. image:: final.png
   :width: 600

The picture is the grade's routed layout, drawn again from this run's DEF.

Two earlier starts did not finish. The first, at commit b3fdfcb, was
stopped by hand after 17 minutes, when CI showed that its test of the
grade's bench needed the late rules built first (fixed in 9e3fc49). The
second, at 9e3fc49, was stopped after 45 minutes, when the machine's disk
filled during its first pair of sign-offs; old build folders were removed,
and the grade's figures were then added to ``runs/signoff.csv`` (0927209),
which its ``record`` check compares with.

Layouts
-------

Every final DEF is bit-identical to the layout that its block was signed
off on before (SHA-256, first 12 digits):

================================= ============ ===============================
Block                             final.def    Same as
================================= ============ ===============================
Pre-ECO (``npe``)                 464f21ebd13f r12, r18 and r19
Post-ECO (``npe_eco``)            0da0032d2bd1 r17, r18 and r19
After the metal-only change       a95d05105e20 r17 and r19
(``npe_metal``)
950 MHz grade (``npe_950``)       0817ef1e7327 r23 and r24
================================= ============ ===============================

The grade's LEF abstract is byte-identical to ``views/pre_eco/npe.lef``,
release 1.0's, and its pin map gives all 800 ports release 1.0's places.

From the run
------------

::

    signoff: SIGNOFF PASS npe: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: own-checks: all passed
    signoff: cases: all 11 passed in 408 s
    signoff-950: SIGNOFF PASS npe_950: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff-950: own-checks: all passed
    signoff-950: 24 passed, 0 failed
    signoff-950: grade-seeds: seed 8 500 nodes per 1,000 core cycles
    signoff-950: RESULT axi_read_occupancy PASS 95.06 % of 3156 fabric cycles carry an R beat, limit 95 %
    signoff-950: check_banned: pass
    signoff-950: RESULT spare_cells PASS 74 groups, 1599 spares (2.44 %), every cell within 19.2 um of a group
    signoff-950: release_check: pass, the LEF abstract and the pin map are those of views/pre_eco, byte for byte in the abstract
    signoff-950: views: the boundary and SDC checks of the 950 MHz core grade pass
    signoff-950: cases: all 11 passed in 398 s
    signoff-eco: SIGNOFF PASS npe_eco: 31 passed; not applicable: antenna, levels, faults
    signoff-eco: own-checks: all passed
    signoff-eco: check_changes: 1470 of 63331 pre-ECO standard cells changed beyond the replacements, spares included, 2.32 % against a limit of 5 %
    signoff-eco: kit_update cases: 20 of 20 ok
    signoff-eco: spares-cases: all 3 bad layouts failed the check as expected
    signoff-metal: SIGNOFF PASS npe_metal: 31 passed; not applicable: antenna, levels, faults
    signoff-metal: own-checks: all passed
    signoff-metal: 24 passed, 0 failed
    signoff-metal: case window-limit, verilator: pass, the bench failed on the unpatched RTL
    signoff-metal: case window-limit, four-state: pass, the bench failed on the unpatched RTL
    RESULT formal_copy_errors_reach PASS refuted in 0 s
    release: pass

Every sign-off figure equals that of the run named in the layouts table
above (worst setup at SS: pre-ECO +93.0 ps, post-ECO +75.8 ps, changed
+55.6 ps, grade +64.8 ps; worst hold at FF +12.4, +10.5, +10.5 and +11.7 ps).
