Top clock tree and first global route
=====================================

``top_cts_1`` (the stage scripts of the commit that adds this record). The top was placed again on the views of
the routed partition (``dim_route_3``), then given its clock tree in ``flow/openroad/cts_top.tcl``:

- The tree is built with ``-no_insertion_delay``, because the builder's latency balancing crashed on the
  forwarded-clock ports. The partition clock pins, the AXI clock gate and the forwarded-clock buffers are taken
  off the tree and hung back at the level that their measured arrivals call for.
- The partitions' registers land 1.9 ps (SS) and 9.0 ps (FF) after the top's, with four delay buffers on the
  trunk. The AXI registers land 15.8 ps before (SS) and 4.7 ps after (FF) the core's, with five delay buffers
  ahead of the AXI clock gate.
- Hold to and from ``clk_axi`` is repaired one corner a session (``flow/openroad/hold_top.tcl``), since with both
  corners loaded the generated clock takes its source latency from the other corner.
- ``scan_en`` (8,468 pins) gets a buffer tree before the clock tree. Unbuffered, it stopped global routing.

Figures (``build/top/reports/cts_summary.rpt``, placement parasitics)::

    ss setup WNS   -75.73 ps  TNS  -14226.65 ps
    ss hold  WNS     1.21 ps  TNS       0.00 ps
    ss mean register arrival clk_core 572.1 ps, AXI registers 557.4 ps
    ff hold  WNS    -8.00 ps  TNS    -224.69 ps
    ss clk_core clock arrival 101.7 to 587.6 ps
    u_dim_xi/clk arrival ss 302.1 ps, ff 191.0 ps
    hold buffers 5183

The setup misses are the ``det_*`` input paths. The detector budget counts from the mean arrival at the south pin
registers, and that arrival is 572 ps at SS, since the top's registers are balanced to the partitions' registers
behind their own 290 ps of insertion. An input path has no common clock path to credit, so the 5% derate on that
tree, on the launch and the capture side, costs it about 57 ps at SS. Each delay cell costs 2.4 to 2.8 times its FF delay at
SS, so repairing FF hold pushed SS setup to -76 ps.

Global route (``flow/openroad/route_top.tcl``, M2 to M7, 0.25 layer adjustment) overflowed in the south strip
at the spine's two mouths. Its congestion report lists 3,232 overflowed g-cells, 2,309 of them horizontal, and
nearly all lie below y 40 um at x 100 to 125 um and 220 to 260 um, with a column on M7 over ``u_dim_yq``. The
router was still removing overflow after 28 extra iterations, which had grown to ten minutes each, when it was
stopped. Detailed routing was not started. Of the 5,317 hold buffers in ``build/top/cts.odb`` (5,183 from the tree stage,
the rest from the one-corner AXI sessions), 5,144 stand in the south strip. The south pins also reach 60 um past
each side of the spine, so their bits turn into it within the strip's 22 um of height. ``finish_top.tcl`` and
``report_final_top.tcl`` have not run, so the top has no GDS and no whole sign-off run.

The cause is in the clocking plan, not in the repair settings. Even a tree at its floor of about 470 ps would
win only about 10 ps. The next run must either clock the south pin registers and spine stages early, ahead of
the partitions, and let the spine stages take the skew, or cut the partitions' insertion delay. Either change
also removes most of the hold buffers that crowd the south strip. The cell count (37,153 with taps, against the
specification's 24,000) is driven by the same hold buffers (12,447 repair buffers).
