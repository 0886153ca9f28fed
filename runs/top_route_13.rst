``top_route_13``: the top with the reset mend, fewer hold cells in the strip's corners
=====================================================================================

Changes to the flow
-------------------

``top_eco_9.rst`` traced the overflow of ``top_route_12`` to the wiring of the tree stage's 828 HB2xp67 delay
cells in the strip's two corners under the south partitions, about 250 of them on scan hops from a detector
pin register to another flop. Two changes aim at them:

- Scan order (``flow/openroad/place_top.tcl``). The detector pin registers hang on a clock tap of their own,
  80 ps (SS) and 45 ps (FF) ahead of the other registers, so a scan hop from one of them to any other flop
  needs that much hold delay, even in the functional mode, where the cells' scan-input hold check has no
  condition on the scan enable. In plain band order such hops came at about every third flop of the chains
  in the strip. Each chain now runs through its other flops first and then through its detector pin
  registers, each group in its own serpentine, so each chain has one such hop, to the first partition.
  Chains 0 to 3 hold 448, 715, 1,053 and 348 of the 2,564 detector pin registers; the chains' members are
  unchanged.
- Delay cells (``flow/openroad/cts_top.tcl``). The tree stage's hold repair is offered the HB3xp67 and
  HB4xp67 besides the two smaller ones, and takes the HB4xp67 (about 34 ps at FF, against 18 ps for the
  HB2xp67), so a hop needs about half as many cells. The detector inputs, whose narrow window once kept the
  larger cells out of this list, have since been left to the one-corner sessions (``hold_top.tcl``).

Trial on the placed partition's views (``top_cts_4``)
-----------------------------------------------------

While the partition was being laid out again, the top was placed and its tree built in a build folder of its
own, on the partition's views from its placed database (a fake partition insertion delay of 1 ps, and the
placed views' ``clk`` and ``scan_en`` input capacitances, 946 and 6,278 fF, set to 1.5 fF; scripts of their
own, not part of the flow). Placement took 1,627 s at four threads beside the partition's routing. Both tree
stages below ran on the same placed database with the new scan order:

===============================================  ====================  ====================
tree stage                                       HB1xp67, HB2xp67      HB1xp67 to HB4xp67
===============================================  ====================  ====================
endpoints with hold violations at the repair     1,710                 1,710
hold cells inserted by the repair                3,857                 2,470
HB cells after the one-corner sessions           3,946                 2,557
global route, 30 passes, overflowed g-cells      0                     0
===============================================  ====================  ====================

The trial does not reproduce the strip's hold picture: with the placed partition's views the tree built no
delay chain on the detector tap (its check was turned into a message in the trial's copy), and almost no delay
cell landed in the strip (22 below y 60 um); the cells sat by the partitions' pins, whose placed views have no
clock tree. So it shows only the cell count of the two lists on the same endpoints, not the corners. The real
run below is judged at its tree stage and global route.

The run (``top_route_13``)
--------------------------

RTL of 888f4c5, flow of 84bdb70, on the views of the partition's routed database, rebuilt on this machine with
``make dim-finish dim-abstract``: its final reports equal those of ``dim_route_8`` (setup -7.47 ps at SS, hold
+3.87 ps at FF), and its detailed route passed through the same violation counts (17,115, 4,413, 3,561, 146,
8, 1, 0). Stage times on this machine (a 2.0 GHz host, slower than that of ``top_route_12``): synthesis 17 s,
floorplan 10 s, power grid 149 s, placement 1,517 s on four threads, tree 473 s with its hold sessions of 36
and 32 s, routing stage 1,983 s.

Scan chains as stitched (``build/top/logs/place.log``): chains 0 to 3 end their top segment with 448, 715,
1,053 and 348 detector pin registers, as in the trial.

Tree stage (``build/top/reports/cts_summary.rpt``, estimates)::

    ss setup WNS    -2.31 ps  TNS      -2.31 ps
    ss hold  WNS   -38.31 ps  TNS   -4506.80 ps
    ff setup WNS   154.24 ps  TNS       0.00 ps
    ff hold  WNS   -28.41 ps  TNS   -5373.45 ps
    delay buffers: trunk 6, detector tap 2, AXI gate 6, clk_core_out 3
    ss detector pin registers' clock arrival 464.3 to 476.7 ps
    ff detector pin registers' clock arrival 253.7 to 262.8 ps
    hold buffers 1665

With the routed partition's views the tree did build the detector tap's delay chain: three buffers, of which
the stage takes one out after its hold repair, as its script describes, so two are left. Its hold repair found 1,467 endpoints and inserted 1,665 cells, against
2,447 in ``top_route_12``, and took the HB4xp67 for all but 12 of them.

Delay cells in the strip's corners, counted on the databases by a script of its own (not part of the flow),
cells whose origin lies in x 110 to 130 um or x 220 to 240 um, y under 40 um:

==========================================  ====================  ====================
database                                    x 110 to 130 um       x 220 to 240 um
==========================================  ====================  ====================
placed: cell area                           376.7 um2             319.3 um2
placed: delay cells                         0                     0
tree stage and its sessions: cell area      385.1 um2             315.9 um2
tree stage and its sessions: delay cells    206 HB4xp67           163 HB4xp67
``top_route_12``, tree stage: delay cells   414 HB2xp67           414 HB2xp67
==========================================  ====================  ====================

Global routing of the routing stage, 30 passes, took 2 minutes 47 seconds and left no overflowed g-cell, where
``top_route_12`` took 14 minutes 29 seconds and left 256::

    [INFO GRT-0096] Final congestion report:
    M2             1069662        180216           16.85%             0 /  0 /  0
    M3             1422443        599439           42.14%             0 /  0 /  0
    M4             1138583        214459           18.84%             0 /  0 /  0
    M5             1096559        342188           31.21%             0 /  0 /  0
    M6              739803         84274           11.39%             0 /  0 /  0
    M7              747441        130086           17.40%             0 /  0 /  0
    Total          6214491       1550662           24.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 960026 um
    overflowed g-cells after global routing: 0

The stage's repairs: ``repair_design`` 147 buffers in 111 nets; setup repair at SS, 208 endpoints, to
+25.03 ps; hold repair at FF, 770 endpoints and 773 buffers, then a second round with its margin on 536
endpoints that inserted none (RSZ-0064, the worst +12.9 ps on a scan input); 1,229 cells of hold chains lifted
out of the strip and 1,042 spread beside the partition pins; the ``repair_design`` after them, 1,505 buffers in
863 nets. Final figures on global-route parasitics (``build/top/reports/route_repaired.rpt``)::

    ss setup WNS    24.18 ps  TNS       0.00 ps
    ss hold  WNS    27.62 ps  TNS       0.00 ps
    ff setup WNS   161.29 ps  TNS       0.00 ps
    ff hold  WNS     7.55 ps  TNS       0.00 ps

So the two changes of 84bdb70 took the corners' delay cells from 828 to 369 and the global route from 256
overflowed g-cells to none, and the routing stage took 1,983 s against 13,226 s. The detailed route and the ECO
follow.
