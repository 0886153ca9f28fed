Top clock tree, second run
==========================

``top_cts_2`` (commits e3986b4 and 74f6406). The top was placed again on the views of ``dim_route_4`` and given a
new clock structure, after ``top_cts_1`` had missed setup on the detector inputs by 76 ps and overflowed in
global routing. Three changes went in together, each from a cause read in ``top_cts_1``'s paths and layout.

Detector inputs
---------------

In ``top_cts_1`` the worst input path at SS read::

    clock network delay (propagated)    609.8   (reference register, late)
    input external delay                612.0
    hold15153/Y (HB2xp67)                70.1
    hold19441/Y (HB2xp67)                83.1
    input8502/Y (BUFx2)                  41.9
    hold15154/Y (HB2xp67)                60.3
    clock network delay (propagated)    535.7   (pin register, early)
    slack                               -75.7

The reference register and the pin register share no clock path, so the 5% derate falls on both whole
latencies: 74 ps here. At FF the same derate and the pin register's 20 ps lateness asked for 56 ps of hold
delay, and three delay cells cost 213 ps at SS. The pin registers now hang on a tap buffer of their own, fed from
the root gate's output through a repeater, with delay buffers that set their lead on the budgets' reference
register (``det_clock_lead`` in ``flow/openroad/cts_top.tcl``). A lead of 30 ps at FF left the worst input at
-0.9 ps of hold (``SDFHx1`` needs 7.8 ps), so the lead is 45 ps. Hold at the detector inputs is repaired only in
the one-corner sessions of ``flow/openroad/hold_top.tcl``, with ``HB1xp67`` alone, since with two corners loaded
the SDC's reference register is not the one that each corner picks. The one-corner sessions also read the SDC
only after the parasitics; read before them, the SDC picked a reference register 38 ps off the mean at SS.

Pins and regions
----------------

The south pins take two tracks in three and span 150 um instead of 230 um. Left free, the placer spread the
pin registers and spine stages along their buses (a third of the detector pin registers above the strip, a
quarter of the detector spine stages inside it), and the pin registers' tree came out with 70 ps of skew. The
placement stage now gives each south pin block the strip and each partition's spine stages the half of the
spine beside it, for the global placement only. Detailed placement with the regions kept ran for over 15
minutes without ending, so they are removed after global placement. Holding the stages apart lengthens the
hops, and repair put 4,558 buffers on 2,407 long nets.

Forwarded clock
---------------

Hung on the main tree's nearest leaf, ``clk_core_out`` ran 93 ps after the mean (SS, placement parasitics).
It now takes a leaf of the pin registers' tree, with two delay buffers ahead of its output buffer, and lands
9 ps before the mean at SS and 3 ps before it at FF.

Figures
-------

``build/top/reports/cts_summary.rpt`` and the one-corner sessions, placement parasitics:

============================================  ================  ================
figure                                        ``top_cts_1``     ``top_cts_2``
============================================  ================  ================
setup WNS at SS, after the tree               -75.7 ps          -1.2 ps
setup WNS at SS, one-corner session           n/a               -1.9 ps
hold WNS at FF, one-corner session            -8.0 ps           +15.4 ps
mean register arrival, SS / FF                572 / 331 ps      587 / 320 ps
pin registers' arrival spread, SS             n/a               486.6 to 500.8 ps
hold buffers                                  5,317             2,444
cells, with taps                              37,153            35,400
============================================  ================  ================

The setup miss left at SS is one detector input whose FF hold repair took a delay cell. These figures rest on
the partition's routed views and placement parasitics at the top.
