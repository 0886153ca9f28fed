``top_eco_11``: the top rebuilt, with leaf buffers for late port registers and slow clock pins
==============================================================================================

The machine was new, so the partition and the top were built from an empty build folder with ``make dim-finish
dim-abstract`` and ``make top-place top-finish`` at commit 8b17922 (RTL of 888f4c5). Its ECO adds two steps to
that of ``top_eco_10``; the stages before the ECO are those of 84bdb70.

Why
---

``make signoff`` of 7716565 from a clean checkout, which builds ``top_eco_10`` to its end, failed on items that
``signoff/pending`` did not cover (as reported from that run, not rerun here): port skew at
``u_spine_det_yq.q[10]_reg``, 70.3 ps after the mean ``clk_core`` arrival at SS and 53.5 ps at TT (limit
47.06 ps), clock slew 76.6 ps at TT at ``u_axi.ar_addr_q[3]_reg/CLK`` (limit 60 ps), 54 shorts in LVS and
M4 spacing and bend rules in DRC near (196 to 202, 136 to 138) um, the crossing from ``rst_pll_axi_reg`` into
``u_clkgen.u_pll_ctrl.u_copy_reset_sync``, which the configuration named ``u_clkgen.rst_pll_axi_reg``, and the
recorded cell area, excepted endpoints and exceptions of ``top_eco_6``.

The tree stage's database, timed at SS on placement estimates, showed the two clock misses' causes:

- ``u_spine_det_yq.q[10]_reg`` stands at (228.0, 19.4) um on ``clknet_leaf_161_net12804``, whose BUFx8 stands
  at the end of a level-4 net; every leaf within 15 um arrives as late, so the ECO's skew session, which moves a
  port register only to another leaf, left it (66.9 ps after the mean on ``top_eco_10``'s extraction).
- ``u_axi.ar_addr_q[2]_reg`` and ``u_axi.ar_addr_q[3]_reg`` hang on ``clknet_1_1__leaf_net12803``, a net of the
  AXI clock's second level that also feeds four leaf buffers, one of them 70 um south; ``ar_addr_q[3]`` read
  81 ps of clock slew at SS.

What changed (``flow/openroad/eco_top.tcl``)
--------------------------------------------

- A late port register that no leaf serves gets a BUFx4 of its own, fed from the net one or two levels above
  its leaf whose buffer input within 60 um, plus 37 ps for the new buffer, brings it nearest the mean. Hung on
  the net above without a buffer, ``q[10]`` read 67 ps of clock slew at SS on the tree stage's estimates.
- Registers whose clock pin on a net that also drives clock buffers reads over 60 ps at SS get one BUFx4 at
  their centre, fed from that net.
- The nets that gain a pin so are given guides again inside an incremental global route before the ECO's route.

On the tree stage's database with placement estimates, these took ``q[10]`` from 60.2 ps after the mean to
5.1 ps before it and four other port registers from 47 to 52 ps after it to within 10 ps, and the two AXI
registers' clock slew to 31 ps at SS and 21 ps at TT (their offset from the AXI mean from -35.0 and -44.5 ps to
+1.4 ps).

Stages
------

Stage times on this machine: partition synthesis 38 s, floorplan 11 s, power grid 36 s, placement 440 s, tree
168 and 77 s, routing stage 2,412 s, ECO 25, 26 and 1,548 s, finish 19 s, final reports 44 and 39 s, views 33, 28
and 29 s; top synthesis 10 s, floorplan 6 s, power grid 73 s, placement 902 s, tree 323 s with hold sessions of
22 and 18 s, routing stage 1,037 s, detailed route (pass 0) 537 s, ECO sessions 25 to 58 s each.

The partition's final report equals ``dim_route_8``'s (setup -7.47 ps at SS, hold +3.87 ps at FF). The top's
routing stage equals ``top_route_13``'s: no overflowed g-cell, setup +24.18 ps at SS and hold +7.55 ps at FF after
repair on global-route parasitics, 29,753 markers after pass 0 with every net wired and no wire below M7 inside a
partition.

ECO sessions (``build/top/reports/eco_*.rpt``), on the extraction of the one-pass route, estimates::

    skew:    clk_core at SS: mean 537.2 ps over 8272 registers (as top_eco_10); u_spine_det_yq.q[358]_reg
             (47.0 ps) to another leaf; leaf buffers of their own for u_spine_det_xq.q[340]_reg (43.0 ps),
             u_spine_det_yq.q[10]_reg (66.9 ps) and u_spine_upd_yq.q[31]_reg (48.0 ps) on nets a level above,
             estimated at -14.5, -6.5 and -10.4 ps; one for u_axi.ar_addr_q[2]_reg and [3]_reg
    design:  slew violations 111 before, 11 after, cells added 428
    scan:    197 buffers taken off, 261 built
    hold_func: FF hold WNS -34.84 ps before, -13.03 ps after, 27 cells added; detector input buffers
             swapped: HB1xp67 412, HB2xp67 173; none left below 0 ps of hold at FF
    hold_shift: FF hold WNS -30.19 ps before, +5.20 ps after, 13 cells added
    hold_shift_ss: SS hold WNS +45.37 ps
    setup:   SS setup WNS -8.61 ps on 6 endpoints before, +6.85 ps after

Before its route the route session gave eight nets their guides again.

ECO route and finish
--------------------

The route of the whole top (16 passes, 14 threads) went from 34,177 violations after pass 0 to 630 after pass
16 (913 after pass 13); every net is wired, no wire below M7 lies inside a partition and no antenna fails. Its
630 markers (``build/top/reports/eco_drc.rpt``): 277 end-of-line keep-out, 155 shorts, 81 metal spacing, 69
end-of-line spacing, 37 cut spacing and 11 cut shorts.

Final reports, extracted, one corner a session (``build/top/reports/final_summary.rpt``): setup at SS +1.82 ps
on ``clk_core`` and -1.96 ps on one path to a ``clk_core_out``-timed output; hold at SS +5.91 ps; setup at FF
+143.63 ps; hold at FF -1.34 ps on ``clk_core`` (functional mode). Mean ``clk_core`` register arrival 540.6 ps at
SS, the partitions' registers 36.0 to 44.8 ps after it; forwarded ``clk_core_out`` +22.1 ps from the mean.

Own checks on this layout: ``check-scan-top``, ``check-vt``, ``check-pll-layers`` and the floorplan check
pass; ``check-flat`` fails on the partition's own setup miss (-7.35 ps at SS, as on ``top_eco_8``) and on hold
at FF, -1.36 ps in both modes on the hop that sign-off reads at -1.34 ps; shift at SS passes (setup +558.52 ps,
hold +5.91 ps).

Sign-off
--------

``signoff run signoff/mlse_top.toml --record -j 12`` from the main checkout, 30 minutes (17:34 to 18:04 on the
machine's clock), with ``signoff/pending`` as it stood at 8b17922::

    SIGNOFF FAIL mlse_top (not signed off): 22 passed; failed: drc, lvs, slack, clocks, levels; open: routing, electrical

- ``crossings`` passes, 9 of 9 items: the synchroniser entry now names ``rst_pll_axi_reg``.
- ``gatesim`` passes 24 of 24 runs on the routed netlist.
- ``clocks``: clock slew passes; port skew at SS fails on ``u_spine_det_yq.q[358]_reg``, 48.97 ps after the mean
  of 540.6 ps (limit 47.06 ps), the register that the skew session moved to another leaf at an estimated 37.5 ps;
  the three with leaf buffers of their own are within the limit. The pending row for ``u_clkgen.run_synced_reg``
  in shift had nothing under it.
- ``slack``: setup at SS -1.96 ps on ``u_south_yq.pin_upd_record[211]_reg/QN`` to ``upd_yq_record[211]``; hold
  at FF -1.34 ps on ``u_south_yq.det_dec[23]_reg/QN`` to ``u_spine_det_yq.q[24]_reg/D`` in both modes.
- ``electrical``: slew 320.7 ps at SS at ``_19675_/Y`` in both modes (limit 320 ps).
- ``routing``: the router's markers (above), 626 of 630 at x 180 to 210 um, y 130 to 145 um.
- ``lvs``: 69 shorts (``top_eco_10``: 54, as reported from ``make signoff`` of 7716565).
- ``drc``: 64 spacing violations of M4 to M7 and V4 to V6 at x 193 to 204 um, y 135 to 139 um, on the markers.
- ``levels``: no run of the partition's own had judged this rebuild of its GDS when this run was made.
- ``ir``, ``power``, ``placement``, ``sdc``, ``constrained``, ``exceptions``, ``equiv``, ``bench``, ``mutants`` and the
  rest pass. The run wrote 20 figures to ``runs/signoff.csv``: cell area 5,552.5 um2, 132 excepted endpoints and
  18 exceptions (the clk_core to clk_ref bound and its hold exception for ``rst_pll_axi``, added with the reset
  mend), 1,071,540 um of wire, and power 38.3 mW at TT. With no run of the partition's own on this GDS, the
  ``power`` check counted the four ``mlse_dim`` copies at nothing, so 38.3 mW is the top's own cells and the PLL,
  and ``ir`` judged the top's grid with no current drawn by the partitions. Both figures are superseded by the
  run after the partition's (below).

The rows of ``signoff/pending`` now name these misses with the figures of this run.

With the rows as they now stand, ``signoff run signoff/mlse_top.toml --only
slack,clocks,electrical,lvs,routing,drc,levels -j 12`` (25 minutes, after the partition's own run) read::

    SIGNOFF PARTIAL mlse_top (not signed off): 0 passed; open: routing, drc, lvs, slack, clocks, electrical, levels

so every miss of this layout is on a row and no row is stale; the checks that passed in the whole run were not
run again.


Sign-off after the partition's run
----------------------------------

The partition's whole run on this GDS (``signoff run signoff/mlse_dim.toml -j 10``, 18:40 to 18:51 on the
machine's clock) read ``SIGNOFF OPEN mlse_dim (not signed off): 28 passed; open: slack``, with power 84.08 mW at
TT and IR drop 0.28% (1.93 mV) against its share of 0.5%. Every run of the top below came after a run of the
partition's own on the same GDS and RTL, as ``make signoff`` orders them, with ``signoff/pending`` as at 8ab8719.

``signoff run signoff/mlse_top.toml --record -j 12`` (20:09 to 20:39)::

    SIGNOFF OPEN mlse_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

- ``power``: 374.6 mW at TT on the workload; "each mlse_dim counts with the 84.08 mW of its own run". Of it,
  341.3 mW is macro power (the four partitions at 84.08 mW and the PLL at 5.0 mW) and 33.3 mW the top's own
  cells (16.8 internal, 16.5 switching, 0.0075 leakage). An estimate: the table macros inside the partitions
  rest on a typical-only view, counted at 8.4 mW each, and the PLL's power is what its own view states.
- ``ir``, with the partitions' current drawn: VDD 1.08% (7.56 mV) at ``u_dim_xq``, VSS 1.186% (8.30 mV) at a
  clock leaf buffer in the pin strip, VDDA 0.588% (4.11 mV) at the PLL, each within the top's share of 1.5%;
  with the partition's own 0.28% the worst rail reaches 1.46% of the 2% limit. An estimate, on the power above.
- ``levels`` reads OPEN on the partition's own pending row; the other open checks are those of the first run,
  with the same figures.
- Of the 20 figures written to ``runs/signoff.csv``, only ``power_mw`` changed: 374.616 in place of 38.3007.
  ``top_eco_6``'s run had 372.8 mW.

``signoff run signoff/mlse_top.toml -j 12`` (20:39 to 21:09), comparing with that record, read the same with
``record`` passing 22 of 22 items.

The sign-off loop of ``make signoff SIGNOFF_ARGS=--record`` (the build up to date; the own checks were not run
in it) then ran both levels with ``--record``, the partition 21:09 to 21:18 and the top 21:18 to 21:45. The
partition's run read as at 18:40 and renewed its record, which had come from ``dim_route_8``'s run on an earlier
RTL: bench cycles 4,873 to 4,874, the workload's start and end 2,898 and 4,782 ns to 2,899 and 4,783 ns, power
84.081 to 84.079 mW. The top's run read as at 20:09, with the same figures.

``signoff run`` of each level, the partition then the top, without ``--record`` (21:50 to 22:27)::

    SIGNOFF OPEN mlse_dim (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN mlse_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

``record`` passes at both levels (21 and 22 items), and every failing item of either level is on a row of
``signoff/pending``; power and IR drop of the top read as at 20:09.
