r04: route and sign-off at TRACKER_DEPTH 24
===========================================

Commit 31d15a3, ``make signoff`` with 4 threads for the layout and 8 for
the sign-off, on the committed RTL of r03 (52,412 cells and 18,600 flops
after synthesis). The layout took 5 minutes and the sign-off 38. The
outline changed with the netlist, so the feed points in the sign-off
configuration were copied again from the power grid stage first, as the
check in ``make signoff`` asks.

A first run of this netlist at commit 11035b9 failed hold by 0.4 ps at
the fast corner, on one input path (``dsc_data[13]`` to its channel
register), because sign-off reads hold 3 to 4 ps below the flow's
extracted figure and the repair kept only 5 ps in hand. It also came
within 1 ps of the clock slew limit: one leaf of the tree spread its 17
``smem_data`` registers over 44 um across three staging channels and gave
them 54.5 ps at the typical corner (59.2 ps on a later trial). The fixes
were a hold margin of 12 ps and leaf clusters of at most 30 um. The root
buffer of each tree now also stands beside its clock pin, where the
builder had put it 68 to 83 um away. The ten unbuffered ports of r02 are
gone, since the clock tree stage buffers every port.

=========================== ================ ================
Figure                      11035b9          31d15a3
=========================== ================ ================
WNS setup (SS)              +82.3 ps         +101.3 ps
WNS hold (FF)               -0.4 ps          +4.0 ps
Clock slew (TT)             54.5 ps          35.0 ps
Register skew               61.7 ps          45.5 ps
Port register from mean     34.7 ps          25.5 ps
Hold buffers                8,835            14,220
Placed cells                68,640           74,930
Cell area                   11,401 um2       11,993 um2
Failed checks               structure,       structure,
                            crossings, drc,  crossings, drc,
                            slack, record    record
=========================== ================ ================

Other figures of the second run: insertion delay 326 ps on ``core_clk``
and 191 ps on ``fab_clk`` at the slow corner, utilization 60.7%, no
overflow in either global route, no router violation, static drop 1.03%
on VDD and 1.91% on VSS (limit 2%), and 128.3 mW on the workload, of which
4.6 mW is in the clock trees.

From the sign-off::

    PASS  slack        36 of 36 items passed, 472 s
    FAIL  drc          3 of 4 items passed, 1525 s
            fail rule/M6.W.2: 700 of 'Max. vertical width of M6 : 640nm' at (218.76, 144.41) in npe, ...
    PASS  clocks       16 of 16 items passed, 2243 s
    SIGNOFF FAIL npe (not signed off): 25 passed; failed: structure, crossings, drc, record

.. image:: final.png

Still open: the 700 M6.W.2 markers, which come from the power grid's M5 to
M8 via stacks as in r02; the lockup latch, 19 constant outputs and 71
unread inputs that ``[[allow]]`` does not list; 28,092 crossings with no
``[[crossing]]`` entry; and the missing row in ``runs/signoff.csv``. The
hold margin is paid mostly on the scan chains: 9,045 of the hold cells
drive a scan input. The VSS drop at the descriptor queue macros stays
within 0.09% of its limit. Not checked: the DRC deck ran on a sample of
the windows, and the SRAMs are black boxes with typical timing views
only, so paths through them are estimates.
