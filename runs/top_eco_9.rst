``top_eco_9``: the ECO of ``top_route_12``, stopped by its own check
===================================================================

The run continued ``top_route_12`` (RTL of 888f4c5, flow of 8e88aa2) in the same build folder with
``make top-finish``, from its global route with 256 overflowed g-cells in the strip's corners.

Routing stage, detailed route
-----------------------------

The first attempt ran passes 0 to 4 as before, in 55 minutes at 14 threads (37,023 violations after pass 0,
19,385, 18,368, 7,969 and 5,712 after pass 4; ``top_route_11`` took 36 minutes). The stage's check then found
five wire shapes of one strip net (``_06424_``, from ``hold19203`` to two pin registers of ``u_south_yq``) on M2
to M6 inside ``u_dim_yq``, stopped, and wrote no database. Since these wires serve only the ECO's extraction,
2314772 stops this route after pass 0 and counts such shapes instead of stopping on them; the ECO's route of the
whole top keeps the check. The second attempt took 14 minutes, with every net wired, 34,429 markers and 87 shapes
inside a partition.

ECO sessions
------------

One corner each, extracted wires of the one-pass route with estimates on new nets::

    skew:    clk_core at SS: mean register arrival 578.9 ps over 8272 registers; no port register to move
             (u_spine_det_xq.q[340]_reg 43.7 ps and u_spine_upd_yq.q[31]_reg 54.1 ps from the mean, no
             leaf within 15 um brings them under 39 ps)
    design:  slew violations 99 before, 13 after (estimated new nets), cells added 313
    scan:    scan enable tree taken off: 196 buffers, 8475 loads; built again: 255 buffers
             worst shift setup at SS from scan_en to the top's registers: 619.8 ps
             worst shift setup at SS from scan_en to the partitions' pins: 511.8 ps (bound 3,404.0 ps)
    hold_func: FF hold WNS before -30.82 ps, after -9.01 ps, cells added 40; detector input buffers
             HB1xp67 279, HB2xp67 128, HB3xp67 6, the six widened ones moved at most 2.92 um;
             inputs left below 0 ps of hold at FF: 0
    hold_shift: FF hold WNS before -50.61 ps, after 5.29 ps, cells added 4
    hold_shift_ss: SS hold WNS 42.75 ps, nothing to repair
    setup:   SS setup WNS before -17.81 ps on 12 endpoints, after -1.55 ps on 1, 69 cells resized or removed

The sessions took 34 to 75 s each. These figures are estimates in the sense of ``top_eco_8.rst``: only the
extraction after the route counts, and this run has none.

ECO route
---------

The detailed route of the whole top (16 passes, 14 threads) took 3 hours 43 minutes, against 95 minutes in
``top_eco_8``: 41,634 violations after pass 0, 21,118, 19,834, 8,935, 6,690, 5,193, 4,292, 3,858, 3,505, 2,830,
2,162, 1,689, 1,341, 1,087, 1,024, 919 and 860 after pass 16. From pass 10 on, each pass used about two of the 14
threads for 10 to 30 minutes, on the few regions left. Of the 860 markers (378 end-of-line keep-out, 201 shorts,
101 metal spacing, 83 end-of-line spacing, 72 cut spacing), 675 lie at x 210 to 240 um and y under 40 um, where
the strip meets the spine under the corner of ``u_dim_yq``, 112 at x 110 to 130 um by ``u_dim_yi``, and 70 at
x 190 to 210 um with y 40 um and above; by layer M4 293, M3 193, M2 182, M5 72. Antennas: none. The stage's check
then found five wire shapes below M7 inside a partition and stopped, and the database was not written, so this
run has no routed top, no extraction, no final reports and no sign-off run. The top with the reset mend is
therefore not laid out.

The ECO now writes its routed database before the checks (``build/top/eco_unchecked.odb``, read by nothing in the
flow), so that a route that fails a check can be read.

Where the congestion comes from
-------------------------------

A count of cells on the databases of ``top_route_12`` (a script of its own, not part of the flow) in the two
corners of 20 x 40 um (x 220 to 240 um and 110 to 130 um, y under 40 um): cell area 332.0 and 375.7 um2 on the
placed database, 335.3 and 386.2 um2 after the tree stage, about 42 to 48% of each corner's area either way. The
tree stage did not add much area there, but it exchanged cells: each corner holds 414 hold buffers after it, where
the placed database had none, and 211 and 189 repeaters. Of the 828 hold buffers, 254 lie on chains that end on
the scan input of a pin register (hops from a detector sample or decision register to an update pin register, often of
the next south block, such as ``u_south_xq.det_sample[*]`` to ``u_south_yq.pin_upd_record[*]/SI``), and 336 on
chains that end on a data input. Each buffer brings two more pins into the two corners that every wire between
the spine and a pin register under a partition crosses on M2 to M6. All but eight of them are HB2xp67 (820), from the tree
stage's own hold repair, which is offered the HB1xp67 and HB2xp67 only.

Two global routes of the tree stage's database (the layer adjustments and 30 passes of the routing stage,
scripts of their own, not part of the flow, eight threads) test this. With the 828 hold buffers of the two
corners taken out (``remove_buffers``, hold then broken), the route found no overflowed g-cell, in 47 s. With the
same buffers legalized out of the corners instead (placement blockages over both, every other cell locked; mean
move 6 um, at most 17.3 um), it found 246 (251 with them in place), in 14 minutes. So the congestion is the
wiring of these chains into the corners, whose registers they serve, and not where the buffers stand. A next
layout should need fewer of them there: the chains on hops into scan inputs have the shift clock's 4 ns of
setup and could take HB4xp67 (three or four HB2xp67 on many hops now), and the scan order could avoid hops between
registers on distant leaves.
