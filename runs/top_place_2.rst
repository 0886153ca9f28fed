Top placement, second run
=========================

``make top-place`` at commit 38f9871, six threads: the AXI outputs from registers and the spine stages kept
apart (8,545 flip-flops at synthesis instead of 8,214).

Result: WNS -81.3 ps, TNS -11,250 ps. Every failing path started at ``scan_en``::

    scan_en (input)   u_dim_yi/scan_en (mlse_dim)              -81.31
    scan_en (input)   u_dim_xi/scan_en (mlse_dim)              -73.17
    scan_en (input)   u_spine_det_xq.q[3]_reg/SE               -44.88

With the spine stages kept apart, ``scan_en`` reaches about 9,000 scan-enable pins across the die, and the
functional SDC timed it at the core clock with 200 ps outside. ``scan_en`` is static in the functional mode, so
that SDC now holds it low by case analysis, as it holds ``test_mode``; the shift mode holds it high and times the
tree against ``clk_scan`` at 4 ns (commit e6d0760).

The same database timed again with that SDC (``flow/openroad/report_timing.tcl``): WNS -16.1 ps, TNS -18.4 ps,
hold +15.3 ps, within the target of -47 ps. The two failing endpoints are south output registers driving
``upd_yi_record[67]`` and ``[82]``, whose scan output also loads the flip-flop. A fresh placement with this SDC
has not been run yet.
