The top rebuilt on the partition's new views
============================================

``top_route_6b`` left the top with hold misses at the detector and AXI inputs, 108 slew pins behind lifted hold
chains and 318 router markers in one column beside the south-west partition's pins. The partition's ECO now
splits its long clock leaves (``dim_route_6``), which changes its timing views, so the top is rebuilt from its
floorplan. This record covers the changes taken into that rebuild, one trial of the tree stage that decided where
the detector tap loses its buffer (``top_cts_3``), and the rebuild itself (``top_route_8``).

Changes
-------

Taken from the trial ``top_route_7`` (``runs/top_route_7.rst``), without its grid stage, since the partitions' M7
straps stay in the finish stage:

- room beside the partition pins: the cells within 10 um of a pin edge are spread, row by row, until no run of
  them from the halo outwards fills more than 60% of its span, before the tree and after each hold repair
  (``spread_pin_edges`` in ``flow/openroad/hold_moves.tcl``);
- the cells of a lifted hold chain spaced along the way back to their register, the last one nearest it;
- 100 ps of functional hold margin for the AXI inputs in the fast-corner hold session (60 ps before).

New:

- the detector tap's last delay buffer taken out at the start of the routing stage, and one delay buffer more in
  front of the ``clk_core_out`` output buffer, which hangs on a leaf of the same tree
  (``flow/openroad/route_top.tcl``). Timed on sign-off's parasitics of ``top_route_6``, one buffer less left the
  detector inputs with 4.5 ps of setup at SS and cleared their hold at FF (``runs/top_eco_1.rst``).

``top_cts_3``: the buffer taken out in the tree stage
-----------------------------------------------------

A trial in a separate checkout on the placement of ``top_route_6`` and the partition views of ``dim_route_4``, with
the changes above but the buffer taken out in the tree stage, right after the tap's balance (four buffers, then
three). Not committed in that form.

====================================================  ================  ===============
figure                                                ``top_route_6``   ``top_cts_3``
====================================================  ================  ===============
cells spread before the tree                          none              6,744
detector tap delay buffers                            4                 3
detector pin registers ahead of the mean at FF        36.9 ps           47.3 ps
hold buffers in the tree stage's repair               1,471             2,394
delay cells, fast-corner session, detector inputs     231               109
overflowed g-cells after 30 global routing passes     26                58
====================================================  ================  ===============

On placement estimates the pin registers' lead reads about 30 ps larger at FF than routed (42.5 ps against the
reference register in the tree stage of ``top_route_6``, about 15 ps on its sign-off parasitics), and the tree stage's
repair, which has no margin to spare there, bought 923 more hold buffers for the hops from the pin registers into
the spine. Global routing then overflowed 58 g-cells, 44 of them at the south-east partition's corner beside the
spine (x 226 to 229 um, y 0 to 30 um) and 14 at the south-west one's, where the strip's wires turn into the
spine; the stage stops above 30. The buffer therefore comes out after the tree's repair, at the start of the
routing stage, whose hold repair reads global-route parasitics.

``top_route_8``
---------------

``make top-finish`` from the top's floorplan, on the partition views of ``dim_route_6``, four threads for
placement and eight for the tree and routing stages. In progress when this record was first written.
