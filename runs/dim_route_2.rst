Partition routed, first whole sign-off runs
===========================================

``dim_route_2`` (commit 6fca496). Three changes took the partition through detailed routing: the macro rows move
inward by less than one M4 pitch so that every macro pin centre lies on a track, leaf clusters of the clock tree
are held to 20 um across, and the routing stage keeps 25 ps of setup margin and 30 ps of slew margin because the
extracted wires read worse than the global routes. Global route ended with no overflow, and detailed routing
with 0 markers in 43 minutes on eight threads. Extracted figures (``build/dim/reports/final_summary.rpt``)::

    ss setup WNS     1.72 ps  TNS       0.00 ps
    ss hold  WNS    25.13 ps  TNS       0.00 ps
    ff hold  WNS     8.52 ps  TNS       0.00 ps
    ss flops clock arrival 262.3 to 351.0 ps

The first whole ``signoff run`` on it failed five checks:

=============  ==================================================================  ============================
check          item                                                                cause
=============  ==================================================================  ============================
structure      ``stat_frozen[2:0]`` constant                                        by specification (steps of 8)
rtl            648 registers' next states                                          merged or unpaired registers
ir             VDD 1.08%, VSS 0.96% at the macros (limit 0.5%)                      one or two M5 straps a macro
clocks         106.5 ps of clock slew at TT on 36 pins (limit 60)                   leaf buffer 25 um from flops
record         no row in ``runs/signoff.csv``                                       first run
=============  ==================================================================  ============================

Structure and rtl were settled in the configuration (commit a7f7c60): the frozen counter's low bits are allowed
as constant outputs, and the registers that synthesis merged (the eight banks' P4 copies of the broadcast write
word) or that the check does not pair by name (the allocator's lane pointers) are listed, so that what they
feed rests on the check's random runs (208 of 18,978 points).

IR was first tried on a copy of the routed database with only the grid rebuilt and ``signoff --only ir``:

====================================================================  =========  =========
grid                                                                  VDD        VSS
====================================================================  =========  =========
as routed: M5 every 5.4 um, M4 bars of the macros to the core's M5    1.08%      0.96%
M5 straps of the macros' own every 1.08 um                            0.52%      0.73%
the same, core M5 every 2.7 um                                        0.45%      0.61%
the same, core grid up to the macro edges                             0.31%      0.58%
====================================================================  =========  =========

The last hot spot was four pins under the two clock buffers of one macro, side by side at a row end. The buffers
now stand 4 um into the channel and one on each side of the pin row.

``dim_route_3`` (commits 10535e4 and 6dc4b83) took the new grid, the moved macro clock buffers, and a move of
every leaf clock buffer more than 8 um from the middle of its flops to that middle (117 buffers). After routing,
the ECO stage on the extracted routes repaired 16 slew violations and two hold misses with 9 cells and rerouted
18 nets, with 0 router markers. Extracted figures after the ECO::

    ss setup WNS    14.58 ps  TNS       0.00 ps
    ss hold  WNS    26.59 ps  TNS       0.00 ps
    ff hold  WNS     6.80 ps  TNS       0.00 ps
    ss flops clock arrival 257.8 to 379.0 ps

Its whole sign-off run passed 26 checks, IR (VDD and VSS under 0.5%), slack, drc, lvs, equiv and rtl among
them, and failed three:

- ``clocks``: port skew 88.7 ps at SS against 47.1 ps on 72 of 1,435 port registers, and clock slew of 139 ps at
  TT on 3 pins. The leaf buffer moves cured the slew of ``dim_route_2`` but spread the flop arrivals by 30 ps.
- ``electrical``: 9 pins at SS with up to 367.5 ps of slew (limit 320) on three long nets, which the ECO's
  ``repair_design`` judged met on its own estimate.
- ``record``: no row yet; a run with ``--record`` follows.

``dim_route_4`` (the commit that adds this section) repeats ``dim_route_3`` from the same placement with the leaf
buffer move limited to buffers more than 20 um from the middle of their flops, on four threads for the clock
tree, routing and ECO. Routing ended with 0 markers. Before the ECO the extracted routes missed SS setup by
21.6 ps and had 4 slew violations; the ECO added 9 cells, rerouted 22 nets and left::

    ss setup WNS     5.83 ps  TNS       0.00 ps
    ss hold  WNS    27.07 ps  TNS       0.00 ps
    ff hold  WNS     6.13 ps  TNS       0.00 ps
    ss flops clock arrival 266.5 to 380.7 ps

=====================================  ===================  ===================
signoff item                           ``dim_route_3``      ``dim_route_4``
=====================================  ===================  ===================
port skew at SS (limit 47.1 ps)        88.7 ps, 72 over     passes
clock slew at TT (limit 60 ps)         139.1 ps, 3 pins     95.6 ps, 6 pins
data slew at SS (limit 320 ps)         367.5 ps, 9 pins     passes
=====================================  ===================  ===================

The flop arrivals spread about as far as in ``dim_route_3``, yet port skew passes. That points at the nearer moves
of ``dim_route_3`` rather than at the spread. They lengthened the wires into some leaf buffers of the port
registers, such as ``clkbuf_leaf_2_clk_regs``, which took 105 ps at SS there. The clock slew that
is left sits on six clock pins, worst ``done_index[12]_reg``. One leaf net of bank 1's P7 clock
(``clknet_3_4_0_g_bank[1].u_bank.p7_clk``) serves flops 52 um apart, in the bank's channel and beside the east
pins, so neither the 20 um cluster limit nor the buffer move split it. The miss stands in ``signoff/pending``.

A trial on a scratch copy of ``dim_route_4`` gave every leaf net with a flop clock pin over 60 ps at SS a copy of
its leaf buffer for the far group of loads, inside the ECO stage. Four nets were split (17 cells added, 41 nets
rerouted, 0 router markers), but the extracted FF hold fell from +6.1 to -22.3 ps, since the split branches run
early and the ECO's hold repair saw them only with estimated wires. The trial was not taken into the flow. The
clock slew needs the split in the clock-tree stage, ahead of hold repair.

