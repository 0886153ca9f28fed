Partition clock tree and first global route
===========================================

The partition placed again with the functional SDC that holds ``scan_en`` low (commit e6d0760): WNS -9.9 ps,
TNS -66.2 ps, hold +13.0 ps at SS with ideal clocks.

Clock tree (``flow/openroad/cts.tcl``, eight threads, 154 s). The macros' clock pins hang on the register tree,
clock wires are estimated on M5, and the SDC is read again once the tree is built, so that port budgets follow
the real arrivals. Setup and hold were then repaired, hold at the fast corner too, with 1,867 hold buffers
(``build/dim/reports/cts_summary.rpt``)::

    ss setup WNS     7.11 ps  TNS       0.00 ps
    ss hold  WNS    27.87 ps  TNS       0.00 ps
    ff hold  WNS     2.24 ps  TNS       0.00 ps
    ss flops clock arrival 263.7 to 339.6 ps
    ss macros clock arrival 255.9 to 279.1 ps

Global route (``flow/openroad/route.tcl``, M1 to M6). The router needed many extra iterations and ended with no
overflow (M3 at 56% use, M2 at 48%, 376,530 um of wire), but the timing of the routed guides fell far::

    ss setup WNS  -226.50 ps  TNS   -5088.13 ps
    ss hold  WNS   -28.46 ps  TNS    -199.35 ps
    ff hold  WNS   -48.52 ps  TNS   -1876.30 ps

The script stops before detailed routing when setup at global route is worse than -60 ps, and it did. The
detours that removed the overflow lengthen the paths through the middle band, where the allocator, the crossbar
and the pins share the area next to the east edge. Detailed routing, GDS and the partition's routed views have
not been made. The next step is to find the congested region in the router's map and relieve it at its source
(placement density in the middle band, or the pin edge), not to raise the router's effort.
