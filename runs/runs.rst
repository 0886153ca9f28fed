Runs
====

One row per run that reached a stage of the flow. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
28 ps of setup uncertainty and scan flip-flops; before the clock tree the clocks are ideal and the parasitics are
placement estimates. Routed rows are extracted with the platform's rules, ``dim_route_3`` and ``dim_route_4`` after the ECO stage.
Figures that rest on the table macro's typical-only Liberty or on the partition's placed abstract are estimates.

=====================  =========  ========  ========  ==========  ========  =====  ==================  ========
run                    stage      WNS ps    TNS ps    hold ps     overflow  DRC    area                commit
=====================  =========  ========  ========  ==========  ========  =====  ==================  ========
``dim_place_1``        placed     -6.6      -96.5     +11.6       n/a       n/a    116.9 x 105.6 um    e5385ef
``top_place_1``        placed     -49.2     -848      +19.2       n/a       n/a    346.0 x 247.1 um    e5385ef
``top_place_2``        placed     -81.3     -11,250   +15.3       n/a       n/a    346.0 x 247.1 um    38f9871
``top_place_2`` (a)    placed     -16.1     -18.4     +15.3       n/a       n/a    346.0 x 247.1 um    e6d0760
``dim_place_2``        placed     -9.9      -66.2     +13.0       n/a       n/a    116.9 x 105.6 um    e6d0760
``dim_cts_1``          cts        +7.1      0         +2.2 (FF)   n/a       n/a    116.9 x 105.6 um    636bdd6
``dim_route_1``        global     -226.5    -5,088    -48.5 (FF)  0         n/a    116.9 x 105.6 um    636bdd6
``top_place_3``        placed     +8.2      0         +19.1       n/a       n/a    346.0 x 247.1 um    bf4f46a
``dim_route_2``        routed     +1.7      0         +8.5 (FF)   0         0      116.9 x 105.6 um    6fca496
``dim_route_3``        routed     +14.6     0         +6.8 (FF)   0         0      116.9 x 105.6 um    6dc4b83
``dim_route_4``        routed     +5.8      0         +6.1 (FF)   0         0      116.9 x 105.6 um    3aefd97
``top_cts_1``          cts        -75.7     -14,227   -8.0 (FF)   yes (b)   n/a    346.0 x 247.1 um    762ef8d
``dim_route_5`` (c)    routed     +6.7      0         +5.9 (FF)   0         0      116.9 x 105.6 um    none
``top_cts_2``          cts        -1.9      -1.9      +15.4 (FF)  n/a       n/a    346.0 x 247.1 um    74f6406
``top_route_1``        global     +10.9     0         +1.0 (FF)   0 (d)     n/a    346.0 x 247.1 um    74f6406
``top_route_2`` (e)    detailed   +11.1     0         +2.4 (FF)   0 (d)     4204   346.0 x 247.1 um    8c14467
=====================  =========  ========  ========  ==========  ========  =====  ==================  ========

(a) The database of ``top_place_2`` timed again with the functional SDC of e6d0760, which holds ``scan_en``
low (``flow/openroad/report_timing.tcl``).

(b) 3,232 overflowed g-cells in the router's congestion report when it was stopped; no detailed route.

(c) A trial in a separate checkout, not committed: clock leaves split in the tree stage. Figures are the tree
stage's; its ECO stopped on a router error (``dim_route_5.rst``).

(d) After 30 passes with the layer derating of ``flow/openroad/route_top.tcl``. Timing after repair at global
route, two corners in one session, with the detector inputs' hold left to the one-corner sessions. Detailed
routing stopped at pin access on the PLL's ``ref_clk`` (``top_route_1.rst``).

(e) The detailed router's violations after eleven passes, when it was stopped unfinished; timing is that of the
global route after repair (``top_route_1.rst``, second attempt).

Records: ``dim_place_1.rst``, ``top_place_1.rst``, ``top_place_2.rst``, ``top_place_3.rst``, ``dim_cts_route_1.rst``, ``dim_route_2.rst`` (also ``dim_route_3`` and ``dim_route_4``), ``top_cts_1.rst``, ``top_cts_2.rst``, ``top_route_1.rst``, ``dim_route_5.rst``, ``checks_1.rst``,
``bank_count.rst``, ``mutants_1.rst``.
