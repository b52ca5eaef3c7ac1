r05: whole sign-off with the grid, crossing and scan fixes
=========================================================

Commit 15c3a4c, ``make signoff SIGNOFF_RECORD=1`` with 4 threads for the
layout and 8 for the sign-off, then the project's own checks on the same
layout. Synthesis gave 53,425 standard cells and 18,600 flops. The layout
took under 5 minutes and the sign-off 32.

Four changes since r04 took sign-off from four failing checks to one:

* The power grid's stacks from M5 to M8 now have at most eight rows of
  cuts. Their M6 pads were as tall as the 1.4 um M8 strap (1.38 um) and
  broke M6's largest width of 0.64 um in 700 places; they are now 0.6 um.
  M8 and M9 straps lie at 5 um for each net over the whole core, since
  neither layer carries signals.
* The reset synchronizer's test-mode select is built from two library
  cells. Synthesis had mapped the expression to an AOI222 whose redundant
  third term joined the raw ``core_rst_n`` and the last stage, so sign-off
  traced the raw pin to all 3,014 registers of the core domain.
* A scan chain that ended on a ``fab_clk`` flop drove ``scan_out[0]``,
  which is timed on ``core_clk``. Every chain now ends on a core flop.
* The configuration lists the three lockup latches, the 19 fixed AXI
  outputs and the 71 ignored packet bits under ``[[allow]]``, and the
  reset pins, Gray pointers, reset handshake levels and FIFO words under
  ``[[crossing]]``.

=========================== ================ ================
Figure                      r04 (31d15a3)    r05 (15c3a4c)
=========================== ================ ================
WNS setup (SS)              +101.3 ps        +53.0 ps
WNS hold (FF)               +4.0 ps          +9.0 ps
Clock slew (TT)             35.0 ps          35.9 ps
Register skew               45.5 ps          29.8 ps
Static drop VDD / VSS       1.03% / 1.91%    0.80% / 1.53%
DRC markers judged          700              0
Unlisted crossings          28,092           0
Failed checks               structure,       electrical
                            crossings, drc,
                            record
=========================== ================ ================

The worst setup path is ``axi_arready`` to the enable of the AXI skid
register's clock gate, since a gate's clock arrives ahead of its
registers'. Power on the workload was 127.9 mW, 111.6 mW of it in the
macros. From the sign-off::

    FAIL  electrical   9 of 13 items passed, 377 s
            fail slew/func/SS: 5 pins over; worst u_core_reset.u_select/A1 0.4862 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 380 s
    PASS  ir           2 of 2 items passed, 932 s
    PASS  drc          3 of 3 items passed, 1238 s
    SIGNOFF FAIL npe (not signed off): 27 passed; failed: electrical; ...

The slew failure is the ``test_mode`` net. Its input buffer drove both
reset selects, 250 um apart, and the flow held ``test_mode`` at 0, so
repair never saw the net. The layout constraints now leave it free from
the clock tree on, as ``scan_en`` is.

Of the own checks, six passed and one failed::

    idle_power FAIL idle standard-cell power 2.99 mW is 19.9 % of sustained 15.04 mW, limit 15 %

Idle power in the clock group was 2.78 mW, and the leaf buffers that drive
the 512 slot gates of the two staging rings took 0.87 mW of it. The rings'
slot gates and the tracker entries' gates now hang below gates of their
own that close while nothing can change.

.. image:: final.png

Not checked: the DRC deck ran on 101 of the 504 windows, the SRAMs are
black boxes with typical timing views, so paths through them and the
power figures are estimates.
