r09: the signed-off block under the late kit update
===================================================

This run measures what the ECO of the late kit update has to fix, before
anything is changed. It took the layout of r08 (commit b46b559, identical
to r07's) and ran two checks on it:

* ``eco/check_banned.py`` against the ban list that ``make kit-update``
  derives from the installed kit (93 cells, 31 in each flavour), on
  ``final.v`` and ``final.def``;
* ``signoff run signoff/npe_eco.toml --only slack,electrical -D
  layout=build/layout``, which times the signed-off layout with the late
  extraction rules (M1 to M4 wire capacitance raised by 10%) at SS, TT
  and FF in both modes, with four jobs in 6 min 27 s.

Banned instances
----------------

The signed-off netlist holds 5,913 banned instances among its 75,672
standard cells (7.8%): 2,934 fractional-drive inverters, 19 ``HB1xp67``
buffers and 2,960 inverting compound gates of more than four inputs. Every
one is a gate that synthesis named ``_N_``, and none lies on a clock path.
The 19 buffers drive the constant AXI outputs.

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
Other 8 cells 30    7     3     40
All           5,315 340   258   5,913
============= ===== ===== ===== =====

The other cells are ``AOI32xp33`` (14), ``AOI311xp33`` (6), ``AOI332xp33``,
``OAI311xp33`` and ``OAI332xp33`` (5 each), ``OAI331xp33`` (3), and
``AOI222xp33`` and ``AOI321xp33`` (1 each).

Timing under the late capacitance
---------------------------------

Sign-off's slack, in picoseconds, with the kit's rules (r08) and with the
late rules (this run). The late capacitance costs 7.5 ps of setup at the
slow corner and 1 to 2 ps at the others, and no hold. Electrical limits
(slew, capacitance, fanout) still pass.

===== ====== ========= ========= ======== ========
Mode  Corner Setup r08 Setup r09 Hold r08 Hold r09
===== ====== ========= ========= ======== ========
func  SS     +85.3     +77.8     +37.2    +37.1
func  TT     +209.8    +208.1    +21.1    +20.8
func  FF     +256.3    +255.3    +8.4     +8.5
shift SS     +4,748.1  +4,741.7  +25.0    +25.9
shift TT     +4,816.3  +4,812.5  +19.8    +20.3
shift FF     +4,856.9  +4,853.8  +8.4     +8.5
===== ====== ========= ========= ======== ========

From the sign-off::

    PASS  electrical   13 of 13 items passed, 385 s
    PASS  slack        36 of 36 items passed, 387 s
    setup/func/SS | 0.077846 ns (at least 0), u_decoder.u_frontier.g_head[1].root_q[0]$_DFF_P_/QN to u_decoder.u_frontier.req_q[32]$_DFF_P_/D
    hold/func/FF  | 0.008468 ns (at least 0), axi_rdata[240] to u_fetch.u_master.g_entry[1].beat[249]$_DFF_P_/D

So the layout meets every timing target under the late capacitance as it
stands, and the ECO's work is the replacement of the banned cells, whose
legal replacements are slower (an AO or OA gate with an inverter in place
of one AOI or OAI gate). The flow's own timing reads the slow corner's
setup 13 to 19 ps below the sign-off's (+63.0 ps here), so the ECO's
repair stage judges with that offset in mind.

Not run: the other checks of the sign-off on this layout under the late
rules, which the ECO's own sign-off (r10) runs on the post-ECO layout.
