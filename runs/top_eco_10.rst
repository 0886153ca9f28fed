``top_eco_10``: the detailed route and ECO of ``top_route_13``
==============================================================

The run continued ``top_route_13`` (RTL of 888f4c5, flow of 84bdb70) in the same build folder with
``make top-finish``, from its global route with no overflowed g-cell.

Routing stage, detailed route
-----------------------------

Pass 0 alone, at 14 threads, took 1,362 s and left 29,753 markers (``top_eco_9``'s second attempt: 34,429 in
14 minutes on a faster host), with every net wired and no wire shape below M7 inside a partition
(``build/top/reports/droute_summary.rpt``). No antenna violation.

ECO sessions
------------

One corner each, extracted wires of the one-pass route with estimates on new nets
(``build/top/reports/eco_*.rpt``)::

    skew:    clk_core at SS: mean register arrival 537.2 ps over 8272 registers; one port register to move,
             u_spine_det_yq.q[358]_reg at 47.0 ps from the mean to a leaf whose sinks nearby arrive 37.5 ps
             from it; u_spine_det_xq.q[340]_reg (43.0 ps), u_spine_det_yq.q[10]_reg (66.9 ps) and
             u_spine_upd_yq.q[31]_reg (48.0 ps) left, no leaf within 15 um bringing them under 39 ps
    design:  slew violations 111 before, 11 after (estimated new nets), cells added 424
    scan:    scan enable tree taken off: 197 buffers, 8475 loads; built again: 261 buffers
             worst shift setup at SS from scan_en to the top's registers: 691.3 ps
             worst shift setup at SS from scan_en to the partitions' pins: 509.7 ps (bound 3,367.4 ps)
    hold_func: FF hold WNS before -34.84 ps, after -13.03 ps, cells added 20; detector input buffers
             swapped: HB1xp67 5, none widened; inputs left below 0 ps of hold at FF: 0
    hold_shift: FF hold WNS before -21.17 ps, after 5.20 ps, cells added 5
    hold_shift_ss: SS hold WNS 50.69 ps, nothing to repair
    setup:   SS setup WNS before -8.61 ps on 6 endpoints, after +6.85 ps on 0, 32 cells resized or removed

The sessions took 48 to 169 s each. After ``hold_func`` two hops into the spine read -13.03 ps
(``u_spine_det_xq.q[545]_reg/D``) and -5.11 ps; as on ``top_eco_8`` (-11.18 ps there), these are nets that
kept their names through a change and so took the one-pass route's SPEF values (the README's weak points).
These figures are estimates: only the extraction after the ECO's route counts.

The route session's own report, with both corners loaded (``build/top/reports/eco.rpt``), reads 11 slew
violations and setup -245.56 ps at SS before its route. Its path was not read; in a session with two corners
loaded a generated clock's latency mixes them, which moves the paths timed from the forwarded clocks (the
README's weak points), and the one-corner setup session above read +6.85 ps. 513 cells have been added since the
routing stage, and 10,318 nets changed.

ECO route
---------

The detailed route of the whole top (at most 16 passes, 14 threads) had not finished when this record was
written. Violations after passes 0 to 12, which took about 2 hours 50 minutes: 33,593, 15,601, 14,407, 5,176,
3,721, 3,031, 2,688, 2,312, 2,123, 1,663, 1,190, 1,081 and 970; ``top_eco_9`` had 41,634, 21,118, 19,834,
8,935, 6,690 and 5,193 after passes 0 to 5, 1,341 after pass 12 and 860 after pass 16, ``top_eco_8`` 87 after
pass 16. So this route lies below ``top_eco_9``'s at every pass so far, but far above ``top_eco_8``'s end.
Whether it ends clean, and where its markers lie, is not known.
