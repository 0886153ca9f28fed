Partition supply lines and a trial of room beside the partition pins
====================================================================

``top_route_6`` left the top with an IR drop of 2.01% (VDD) and 1.58% (VSS) against 1.5%, 318 router markers in
one column beside the south-west partition's pins, 108 slew pins behind the lifted hold chains, AXI input hold in
shift at -27.5 ps, and two M8 minimum-length markers at the VDDA strap's west end. Two runs followed:

- ``top_route_7``, a trial of the whole flow from placement with five changes, stopped in detailed routing. Its
  scripts are kept on the branch ``top-route-7-trial`` (728e358) and are not in the main flow.
- ``top_route_6b``, the routed database of ``top_route_6`` taken through a new finish stage that adds the
  partitions' own M7 straps and carries the VDDA strap past its via arrays.

Partition straps on M7
----------------------

The IR check draws each partition's current along its vertical centre line, on its M6 supply pins. With only the
core's M7 pair on the line, the drop lay in the M6 run from the line to the pair and in the pair's vias. We tried
straps of the partitions' own, added by ``pdngen`` to the grid database, in the scratch reproduction of the check
that ``runs/top_route_6.rst`` describes:

=================================================================  ======  ======
M7 straps added on each partition's line                           VDD     VSS
=================================================================  ======  ======
none (``top_route_6``)                                             2.01%   1.58%
one of each net 0.8 um beyond the core's pair                      1.70%   1.28%
two of each net 0.8 um beyond the pair                             1.60%   1.22%
three of each net 0.8 um beyond the pair                           1.59%   1.21%
two of each net 0.3 um beyond the pair                             1.49%   1.13%
three of each net 0.3 um beyond the pair                           1.47%   1.12%
two of each net 0.3 um beyond the pair and a 0.288 um VDD strap    1.08%   1.13%
on the line (taken)
=================================================================  ======  ======

A 0.544 um VDD strap on the line did not fit between the straps of the pair, and ``pdngen`` left it out without a
message, so the finish stage counts the straps it finds. The straps go in after routing
(``flow/openroad/supply_top.tcl``, sourced by the finish stage). The stage fails if a signal wire lies on M7 within
3 um of a line; with that band widened to 60 um on ``top_route_6`` it found 134 wires and stopped, as it should.

The trial ``top_route_7``
-------------------------

Changes, all on the branch:

- The partition straps in a stage of their own after placement.
- Room beside the partition pins. The placer packed the spine stages against each partition's pin edge: in
  ``top_route_6`` the first 6 um beside the halo stood 93% to 100% full and the next 6 um under 15%. Before the
  tree and after each hold repair, the cells within 10 um of a pin edge were spread away from it, row by row,
  until no run of them from the halo outwards filled more than 60% of its span. On the tree database of
  ``top_route_6`` that took the column beside the south-west partition to 50% to 62%.
- The cells of a lifted hold chain spaced along the way back to their register, the last one nearest it.
- 100 ps of functional hold margin for the AXI inputs in the fast-corner session (60 ps before).
- The VDDA strap on M8 carried half its width past the via arrays, in the grid stage.

Placement came out the same as in ``top_route_6``, every cell in its place (six flip-flops mirrored differently).

=========================================  ===============  ===============
figure                                     ``top_route_6``  ``top_route_7``
=========================================  ===============  ===============
cells spread before the tree               none             6,744
hold buffers after the tree                1,471            1,478
delay cells, fast-corner hold session      231              1,901
overflowed g-cells after 30 passes         26               0
global routing stage                       4,300 s          3,154 s
setup WNS at SS after repair               +22.3 ps         +17.6 ps
hold WNS at FF after repair                -12.1 ps         -13.9 ps
cells after global route                   32,263           34,945
=========================================  ===============  ===============

Global routing cleared every g-cell, but the detailed route did not converge:

===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
pass             0       1       2       3       4       5       6       7       8       9       10
===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
``top_route_6``  29,549  13,546  12,811  5,643   3,967   3,123   2,569   2,327   1,952   1,667   1,213
``top_route_7``  39,633  24,439  23,722  15,904  13,925  12,681  12,023  11,492  10,944  10,435  8,952
===============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

It was stopped after pass 10. Of its 8,952 markers, 8,812 lay in the strip's bottom 11 um, at x 80 to 260 um, and
13 in the column beside the south-west partition's pins, which had held all 318 of ``top_route_6``.

The strip's bottom rows took the delay cells of the fast-corner hold session, which put 1,824 of them on the
detector inputs (211 in ``top_route_6``). The detector inputs are timed from the register nearest the mean core
arrival, which the SDC helper picks when the constraints are read. With the tree built on the spread placement it
picked ``u_south_xi.pin_upd_record[119]_reg`` in place of ``u_spine_det_yq.q[486]_reg``, whose early arrival at
FF is 298.6 ps against 307.2 ps, while the mean moved 0.6 ps. The detector inputs lost 8.6 ps of hold at FF, and
1,824 of them got a delay cell beside the pin:

==================================  ===================================  ===================================
x (um), strip y 0 to 11 um          ``top_route_6``: area, delay cells   ``top_route_7``: area, delay cells
==================================  ===================================  ===================================
100 to 120                          67%, 52                              76%, 240
140 to 160                          45%, 16                              51%, 212
180 to 200                          51%, 24                              57%, 193
220 to 240                          68%, 162                             77%, 337
==================================  ===================================  ===================================

The pick is unsteady because no register stands at the mean. At FF on the tree databases (placement
parasitics), the clk_core registers fall into two groups, one 30 to 40 ps ahead of the mean and the rest 5 to
35 ps after it:

============================  ======================  ======================
clock arrival from the mean   ``top_route_6``         ``top_route_7``
============================  ======================  ======================
-40 to -30 ps                 2,559                   2,455
-5 to 0 ps                    0                       1
+5 to +35 ps                  5,693                   5,692
nearest register              +6.0 ps, a spine stage  -3.9 ps, an update pin
                              register                register
============================  ======================  ======================

A single update pin register, which the tree should hold after the mean, fell into the gap and became the
reference. The room beside the partition pins did what it was meant to do, and the failure lies in the detector
inputs' reference register, which moves with any change to the tree. That has to be made steady before the trial's
changes can be taken. Neither the slew repair behind the spaced chains nor the AXI margin was reached.

``top_route_6b``
----------------

``make top-finish`` on the restored databases of ``top_route_6`` reran only the finish stage and the final
reports. The straps went in on the routed database (20 of 20) and the VDDA strap now runs from 152.92 um to
191.06 um on M8.

The signal nets of the new ``final.def`` are identical to those of ``top_route_6``, and so are the final timing
report's figures (SS setup +6.92 ps, FF hold -13.57 ps).

Sign-off
~~~~~~~~

``signoff run signoff/mlse_top.toml --record``, 22 minutes::

    SIGNOFF FAIL mlse_top (not signed off): 22 passed; failed: routing, ir; open: drc, lvs, slack,
    electrical, levels

``ir`` failed only on its pending row, which no longer named a miss::

    drop/VDD pass 1.0813 % (at most 1.5), 7.57 mV at u_dim_xq (286.443, 190.929)
    drop/VSS pass 1.2286 % (at most 1.5), 8.6 mV at clkbuf_leaf_167_net12929 (219.942, 5.94)
    drop/VDDA pass 0.58771 % (at most 1.5), 4.11 mV at u_pll (172.988, 217.24)

The worst VSS drop now lies at a clock buffer in the strip, not at a partition. ``routing`` failed on an item that
the run of ``top_route_6`` had passed on the same signal wires: 88 shorts traced in the marker column, for
example ``_05480_`` to ``dim_det_dec[285]`` on M2 at (125.00, 23.37) um. They come from the router's short
markers there and are now listed. ``drc`` shows the 13 spacing markers in the column and no M8 minimum-length
marker. The deck samples 175 of the die's 875 windows, and we did not find out whether this run's sample held the
VDDA strap's west end, so the fix there is not shown by sign-off. ``lvs`` reads the same 61 shorts as before.

With ``signoff/pending`` updated, ``signoff run signoff/mlse_top.toml --only routing,ir,drc`` read ``routing`` and
``drc`` OPEN and ``ir`` PASS, and the whole run again, 20 minutes::

    SIGNOFF OPEN mlse_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, levels

The own checks on ``top_route_6b``: PLL layers pass, SLVT share 12.71%, scan flush of
eight chains of 3,737 to 3,742 flops passes. The flat timing script was not run again, since the netlist and the
signal routing are unchanged.

Not run
-------

- The trial's detailed route past pass 10, its finish and its sign-off.
- A DRC check of the partition straps outside the sign-off run's sampled windows.
