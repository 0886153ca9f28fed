``top_route_11``, ``top_eco_8``: the top on ``dim_route_8``
===========================================================

The top was built from an empty build folder on the partition of ``dim_route_8`` (``make top-finish``, flow of
f5d384f and 4f7fef8), with the RTL of eeffbf9, the detector and AXI budgets counted from the forwarded clocks
and ``scan_en`` timed in shift (constraints of 5e0bb9a and f65b193). Two flow changes since ``top_route_10``:

- The routing stage's detailed route stops after pass 4, since its wires serve only the ECO's extraction and
  the ECO routes the whole top again in sixteen passes. It took 2,134 s at 14 threads against 7,026 s for
  sixteen passes in ``top_route_10``.
- The ECO's scan session hangs the four partitions' ``scan_en`` pins on a buffer of their own beside the input
  buffer, fed from the port; the rest of the scan enable's loads get a tree built again by timing in shift.

Stage times: synthesis 9 s, floorplan 7 s, power grid 90 s, placement 986 s, tree 520 s with its one-corner
hold sessions of 45 and 35 s, routing stage 2,076 s (eight threads), detailed route 2,134 s (14 threads), the
ECO's sessions before its route 22 to 58 s each (7 minutes in all).

==========================================================  ================  ================
figure                                                      ``top_route_10``  ``top_route_11``
==========================================================  ================  ================
tree stage, setup WNS at SS / hold WNS at FF (estimates)    -7.0 / -49.8 ps   +5.7 / -50.8 ps
overflowed g-cells after 30 global routing passes           0                 0
setup WNS at SS after repair (global-route parasitics)      +25.16 ps         +25.01 ps
hold WNS at FF after repair (global-route parasitics)       +2.19 ps          +4.60 ps
violations after detailed passes 0 to 4                     22,600, 11,664,   25,608, 11,689,
                                                            11,463, 4,000,    11,443, 3,923,
                                                            2,262             2,384
==========================================================  ================  ================

The two-corner sessions counted the detector and AXI budgets from the mean register arrival, as before.

The ECO's sessions before its route (one corner each, extracted wires of the five-pass route with estimates on
new nets)::

    skew:    clk_core at SS: mean register arrival 547.7 ps over 8270 registers; no port register to move
    design:  slew violations 61 before, 10 after (estimated new nets), cells added 241
    scan:    scan enable tree taken off: 197 buffers, 8475 loads; built again: 248 buffers
             worst shift setup at SS from scan_en to the top's registers: 314.4 ps
             worst shift setup at SS from scan_en to the partitions' pins: 518.7 ps (bound of 3,375.7 ps: the
             pin's arrival 2,475.7 ps and 900 ps for the tree)
    hold_func: FF hold WNS before -31.82 ps, after -11.18 ps, cells added 80; detector input buffers
             HB1xp67 760, HB2xp67 429; inputs left below 0 ps of hold at FF: 12
    hold_shift: FF hold WNS before -14.23 ps, after 2.42 ps, cells added 15
    hold_shift_ss: SS hold WNS before 0.19 ps, after 46.83 ps, cells added 1
    setup:   SS setup WNS before -8.22 ps on 5 endpoints, after 7.06 ps on 0, 45 cells resized

The functional hold misses left are hops from the Y-Q detector pin registers into the spine
(``u_spine_det_yq.q[594]_reg/D`` -11.18 ps, nine endpoints below 0), as in ``top_eco_7``. The repair reported
them at +5.04 ps; read back after legalization, with the SPEF's values on the nets that kept their names, they
read -11.18 ps, and with placement estimates on every net -6.13 ps. On the worst path the design session's slew
buffer drives a net that the SPEF gives 1.04 fF and the estimator 11.98 fF: a net that keeps its name through an
ECO change takes the SPEF's old values when the SPEF is read again, so the sessions' figures after a change are
estimates in a second sense, and only the extraction after the new route counts.

The first scan session stopped on the cell suffix, which the shift session did not set; the second, with the
partitions' buffer placed on the input buffer, stopped on an incremental route that found no segment at a pin
(GRT-0703), and a rebuffering from that buffer found no solution (RSZ-2005), since the partitions' pins have no
arc in their views. The third, committed in 4f7fef8, is the one above.

The ECO's first detailed route of the whole top took 70 minutes at 14 threads, from 29,536 violations after
pass 0 to 70 after pass 16, and then stopped on its check: the partitions' scan enable net had no wire. The scan
session made that net before its incremental global route started, and no repair changed it after, so it had
no guide. The route session now makes each net without a guide again inside an incremental global route, which
gives it one (tried on the database of the setup session: 16 guides), and the route ran again.

The ECO's second route took 5,683 s, from 30,024 violations after pass 0 to 87 after pass 16; finish 131 s,
final reports 65 and 72 s. The final reports, functional mode: setup WNS at SS +4.41 ps (``clk_core_out``),
hold WNS at FF +0.88 ps; ``clk_core_out`` 12.7 ps after the mean ``clk_core`` register arrival at SS.

``signoff run signoff/mlse_top.toml --only slack,clocks,electrical,routing -j 8`` (no whole run was made on this
layout: the session ended first)::

    FAIL  electrical   slew/func/SS and slew/shift/SS: 3 pins over, worst u_south_yq.pin_upd_record[173]_reg/D
                       0.3271 ns (at most 0.32)
    FAIL  slack        hold/shift/FF: -0.001731 ns, det_yq_dec[126] to u_south_yq.det_dec[126]_reg/D; 6 of 28446
                       endpoints miss
    FAIL  routing      4 of 21 items passed: the router's markers, in the strip near x = 233 um
    FAIL  clocks       port_skew/shift/SS/clk_scan: 0.45903 ns (at most 0.2), u_clkgen.run_synced_reg/CLK
    SIGNOFF FAIL mlse_top (not signed off): 0 passed; failed: routing, slack, clocks, electrical

``make check-flat`` fails: worst setup -7.35 ps, worst hold -6.62 ps (FF, shift). ``make check-scan-top``,
``check-vt``, ``check-pll-layers``, ``check-scripts-selftest`` and ``top-check`` pass.

Each miss then got a row in ``signoff/pending``, and the same four groups, run again on this layout with the
constraints of 888f4c5 (``--only slack,clocks,electrical,routing -j 4``), read OPEN on each.
