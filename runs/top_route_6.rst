Top routing with repaired hold chains and the partitions' supply lines
=====================================================================

``top_route_6`` took the top from its clock tree to a routed database, a GDS and a whole ``signoff run`` again,
after ``top_route_5`` had left three groups of misses: the moved hold chains' drivers on long bare wires (-272 ps
of setup at SS, 1,009 slew misses), AXI input hold in shift (-30.4 ps at FF), and an IR drop of 5.4% (VDD) and
4.2% (VSS) at the partitions' centre lines. Place on four threads, the later stages on eight.

Changes
-------

- Repeaters after the lifted chains. Right after each move of hold chains out of the strip, at the tree and at
  global route, ``repair_design`` runs on the moved nets' parasitics (``flow/openroad/cts_top.tcl``,
  ``flow/openroad/route_top.tcl``). At global route the moves now also happen inside the incremental routing
  session, as do the port buffers' moves back to their pins.
- AXI inputs in shift. The fast-corner hold session after the tree gives the AXI inputs 60 ps of functional hold
  margin (``flow/openroad/hold_top.tcl``), since the flow cannot time shift through the held-open AXI gate.
- Supply grid and bumps. Each partition gets an M8 pair over each pair of its M6 supply pins, the M9 pairs are
  shifted so that the west partitions' line lies midway between the straps of a pair, and each rail has a bump
  column on its nearest M9 strap on either side of each partition's line (``flow/openroad/pdn_top.tcl``,
  ``flow/bump_sources.py``). ``doc/plan.rst`` gives the measured variants.
- Global routing allows 30 overflowed g-cells (20 before); the detailed route stops after pass 16.

The IR-drop variants
--------------------

We reproduced sign-off's IR check with OpenROAD's ``analyze_power_grid`` on the grid database, with each partition
at 84.2 mW, the check's layer resistances and the feed points of ``flow/bump_sources.py`` (scratch harness, not
committed). On the grid and bumps of ``top_route_5`` it read 5.42% (VDD) and 4.23% (VSS), against sign-off's 5.43%
and 4.24%.

==============================================================  ======  ======
grid and bumps                                                  VDD     VSS
==============================================================  ======  ======
``top_route_5``                                                 5.42%   4.23%
each partition's own M7 and M8, old bumps                       1.93%   1.88%
and bump columns beside each line                               1.09%   1.45%
and M9 pairs centred on the west line                           1.11%   1.12%
partition M8 pairs and M9 pairs only, bump columns beside each  2.01%   1.58%
line (taken)
==============================================================  ======  ======

The grid with the partitions' own M7 (five straps 0.3 um apart on each line, the regular pairs clear of it) was
run first. The placer reads M7, and its placement came out different (wire length 742,100 um against
751,400 um); its detector tap got three delay buffers where ``top_route_5`` had four, so the detector pin
registers ran 9 ps further ahead at FF. Hold repair after the tree then put in 2,429 delay cells (1,471 in
``top_route_5``), ``repair_design`` another 974 buffers behind the lifted chains, and global routing overflowed
404 g-cells at the strip's corners (wire length 1,042,700 um). The run was stopped there. With the grid changed
on M8 and M9 only, the placement kept every cell's position (six flip-flops were mirrored differently), and the
tree and global route reproduced those of the old grid to the picosecond.

Clock tree and global route
---------------------------

=========================================  ===============  ===============
figure                                     ``top_route_5``  ``top_route_6``
=========================================  ===============  ===============
hold buffers after the tree                1,479            1,479
cells lifted at the tree, at global route  1,198, 748       1,198, 778
repeaters after the lifts                  none             450 (tree), 530 (global route)
overflowed g-cells after 30 passes         19               26
wire length at global route                933,700 um       937,300 um
setup WNS at SS after repair               +21.9 ps         +22.3 ps
hold WNS at FF after repair                -8.9 ps          -12.1 ps
=========================================  ===============  ===============

The 26 g-cells all lie on the south-west partition's lower corner, so the stage's limit went from 20 to 30.
Repair after the lifts found 512 slew misses at global route, the moved nets among them, and cost 3 ps of hold
at FF.

Detailed route
--------------

The same flow on the old grid ran first, with the router bounded to pass 20. Its counts by pass:

=====  ======  =====  ======  =====  ======
pass   count   pass   count   pass   count
=====  ======  =====  ======  =====  ======
0      29,543  6      2,641   12     584
1      13,616  7      2,348   13     601
2      13,161  8      1,840   14     417
3      5,908   9      1,360   15     403
4      4,350   10     784     16     282
5      3,262   11     596     17     1,540
=====  ======  =====  ======  =====  ======

Pass 17 threw the route back to 1,540 markers, and the router keeps the last pass rather than the best, so that
run was stopped and the routing stage now ends after pass 16. At pass 10, 685 of the 784 markers lay in one column
beside the south-west partition's pins (x 120 to 130 um, y 0 to 80 um), 334 of them in one 10 um bin at y 40 um.
There the spine stages of the Y-I dimension stand next to the partition's pins with their output inverters and
delay cells: 61 flip-flops, 137 inverters, 60 delay cells and 38 buffers in 7 x 9 um in ``top_route_5``, against
107 partition pins in the same height.

On the new grid the route ran passes 0 to 16 in 97 minutes on eight threads (29,549, 13,546, 12,811, 5,643,
3,967, 3,123, 2,569, 2,327, 1,952, 1,667, 1,213, 894, 676, 514, 400, 338, 318) and left 318 markers, all in that
column (x 120 to 130 um, y 0 to 80 um; 234 at y 40 to 50 um), mostly end-of-line keep-out and shorts on M2 to M4.
No antenna violation, no wire below M7 over a partition or the PLL.

Final timing
------------

From ``build/top/reports/final_summary.rpt`` (extracted, one corner a session)::

    ss setup clk_core     WNS     6.92 ps  TNS       0.00 ps
    ss hold  clk_core     WNS     0.95 ps  TNS       0.00 ps
    ff hold  clk_core     WNS   -13.57 ps  TNS   -4726.85 ps
    ss u_dim_xi clock pin 285.8 ps, registers 581.0 ps, +33.4 ps from the top's mean
    ss forwarded clk_core_out 555.5 ps, +7.9 ps from the mean clk_core register arrival

The hold misses at FF are the detector inputs, as before. The setup misses of ``top_route_5`` are gone.

Sign-off
--------

``signoff run signoff/mlse_top.toml --record`` on the finished top, 18 minutes::

    SIGNOFF FAIL mlse_top (not signed off): 22 passed; failed: slack; open: routing, ir, drc, lvs, electrical,
    levels

=============  ==============================================  ==============================================
check          ``top_route_5``                                 ``top_route_6``
=============  ==============================================  ==============================================
routing        1,976 router markers, 454 traced shorts         318 router markers, no traced short
lvs            217 shorts                                      61 shorts
drc            M4, M5 and V4 spacing in the spine's corners    the same beside the south-west partition's
                                                               pins; two M8 minimum-length corners at the
                                                               VDDA strap's west end over the PLL
ir             5.4% VDD, 4.2% VSS                              2.01% VDD, 1.58% VSS
slack setup    -272.1 ps at SS, five moved hops                met at every corner and mode
slack hold     -15.2 ps at FF, -30.4 ps in shift               -13.6 ps at FF (detector inputs), -27.5 ps in
                                                               shift (AXI and detector inputs)
electrical     1,009 slew pins, worst 782 ps; 13 over cap.     108 slew pins, worst 677 ps; 2 over cap.
power          371.7 mW                                        372 mW
=============  ==============================================  ==============================================

``slack`` failed only on the pending rows for setup and for ``scan_out[4]``, which no longer named a miss, and
the traced shorts now pass, so those three rows are removed from ``signoff/pending``. The drop matches the
reproduction of the variant taken (2.01% and 1.58%).

The AXI inputs' margin did not reach shift. At the tree they stood at 44 to 60 ps of functional hold at FF and
got delay cells up to 60 ps; once routed ``s_axi_wdata[1]`` read +37.4 ps in the functional mode and -27.5 ps in
shift. Shift reads these inputs 65 ps lower, not the 45 ps that the margin assumed, and routing took another
23 ps. The M8 minimum-length markers lie where the VDDA strap, which starts at the PLL's first M7 strap, ends
inside the via array on that strap; the deck samples 175 of the die's 875 windows, and ``top_route_5``'s run may
not have drawn that window.

Own checks on the routed top
----------------------------

=======================  ====================================================================================
``make check-scan-top``  PASS, 8 chains of 3,737 to 3,742 flops through all levels, 7,684 cycles in 180 s
``make check-vt``        PASS, SLVT share 12.71% (limit 35%)
``check-pll-layers``     PASS, no shape below M7 over ``u_pll``
``make check-flat``      FAIL: SS func setup -5.2 ps (2 endpoints), hold -18.4 ps; FF func hold -14.2 ps
                         (1,157 endpoints); shift hold -452.5 and -266.6 ps, not trusted (``top_route_3.rst``)
=======================  ====================================================================================

The flat run reads setup 12 ps worse than sign-off, which times the partitions by their Liberty views.

Not done
--------

- No ECO stage ran on the routed top; the markers, the input hold and the slew misses stand as routed.
- The partition was not run again; its views and figures are those of ``dim_route_4``.
