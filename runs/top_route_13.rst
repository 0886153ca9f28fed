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
