Partition placement, first run
==============================

``make dim-place`` from an empty build folder at commit e5385ef, four threads. Stage times: synthesis 28 s,
floorplan 9 s, power grid 26 s, placement 271 s.

The partition is 116.9 x 105.6 um (core 114.8 x 103.4 um) at 52.9% start utilization, with the eight macros in
facing pairs along the north and south edges and 1,180 pins on the east edge on M4 and M6. Synthesis gave
32,174 cells; placement ends with 34,077 standard cells, 2,196 taps and 8 macros. The threshold-voltage mix is
78.2% RVT, 16.0% SLVT and 5.7% LVT, inside the specification's 35% for SLVT. Eight scan chains of 678 or 679
flip-flops are stitched by location.

Before this run, a placement without timing repair read -90 to -230 ps from weak sizing, and an ABC target of
the full period left the accumulate 147 ps short before placement; the flow now repairs setup after placement
and gives ABC 600 ps. Without SLVT cells the accumulate missed by 45 ps before placement.

Worst paths (``build/dim/reports/place_paths.rpt``)::

    g_bank[1].u_bank.base[0]_reg   g_bank[1].u_bank.base[9]_reg            -6.59
    scan_en (input)                lane_index[20]_reg/SE                   -5.00
    scan_en (input)                beat_dec[2]_reg/SE                      -4.10

The worst path is the one-cycle accumulate: base register, 26-bit Kogge-Stone add, saturation and the P6 base
mux back into the register (858 ps arrival against 855 ps required). The ``scan_en`` paths time a static input
at the core clock; the functional SDC has since held it low (commit e6d0760), as the shift mode times it.

Not checked here: hold at the fast corner, routing congestion (the placer estimated about 2% of tiles over near
the pin edge), and anything after the clock tree.
