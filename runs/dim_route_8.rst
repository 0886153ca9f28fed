``dim_route_8``: the partition with the shift budget of its ``scan_en`` and port registers moved in the ECO
==============================================================================================================

The partition was built from an empty build folder on a new machine (``make dim-finish dim-abstract``, commit
f5d384f for the flow; constraints of f65b193), with three changes since ``dim_route_7``:

- ``scan_en`` has 2.7 ns outside in shift, so that the top's tree to the partitions' pins keeps 0.9 ns, and the
  tree stage's shift session (``flow/openroad/cts_shift.tcl``) takes the scan enable's chain off and builds it
  again by timing in shift.
- The ECO finds, at SS alone, the port registers over 43 ps from the mean ``clk_core`` arrival and moves each
  to a leaf nearby that brings it within 39 ps, as the top's ECO does (``flow/openroad/port_skew.tcl``).
- The ECO splits a clock leaf whose flop clock pins read over 62 ps at SS (75 ps before).

Stage times: synthesis 26 s, floorplan 9 s, power grid 28 s, placement 394 s, tree 129 s and its shift session
80 s, routing stage 2,462 s, ECO extraction 25 s, skew session 25 s, ECO 1,480 s, finish 16 s, final reports 45
and 40 s, abstracts 28, 28 and 27 s. The tree, routing and ECO ran on 12 threads.

The skew session found 20 port registers over 43 ps, 19 of them the valid and parity flags of banks 4 to 7 on
one late leaf (``clknet_leaf_5_clk_regs``, 55.0 to 56.6 ps from the mean of 295.3 ps at SS), and moved 18; the
parity flags of banks 5 and 7 (56.5 and 55.4 ps) had 37.6 and 32.5 ps of setup at their inputs against moves of
-37.8 and -35.7 ps, short of the 10 ps the move must leave. A trial with that bar at -5 ps moved them too, and
the repair's setup pass then stopped on an incremental global route that found no segment at a pin (GRT-0703),
so the bar stays at 10 ps. The ECO's first attempt stopped on a pin without an access point
(``g_bank[1].u_bank.p6_noise_step[4]_reg/SE``); the second rerouted that net too and ended with no marker.

=================================================  ===============  ===============
figure                                             ``dim_route_7``  ``dim_route_8``
=================================================  ===============  ===============
violations after detailed passes                   13,546, 3,999,   17,115, 4,413,
                                                   3,154, 126, 3,   3,561, 146, 8,
                                                   2, 2, 0          1, 0
ECO                                                1,391 s, 6       1,480 s, 9 cells,
                                                   cells, 2 leaves  2 leaves split,
                                                   split            18 registers moved
ECO's detailed passes                              n/a              642, 301, 290, 0
setup WNS at SS, extracted                         +3.97 ps         -7.47 ps, 2 endpoints
hold WNS at FF, extracted                          +5.91 ps         +3.87 ps
``scan_en`` in shift, setup at SS                  +67.9 ps         +168.4 ps (budget
                                                   (1.8 ns budget)  2.7 ns)
port skew at SS (limit 47.06 ps)                   48.85 ps         41.05 ps
clock slew at TT (limit 60 ps)                     66.0 ps          59.75 ps
wire                                               316,913 um       319,490 um
=================================================  ===============  ===============

``signoff run signoff/mlse_dim.toml --record -j 4`` from the main checkout (23 minutes)::

    FAIL  slack        35 of 36 items passed, 510 s
            fail setup/func/SS: -0.00747 ns (at least 0), done_entry[388]_reg/QN to upd_record[190]_reg/D; 2 of
              11410 endpoints miss, by 0.009107 ns in all
    PASS  clocks       10 of 10 items passed, 1058 s
    SIGNOFF FAIL mlse_dim (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The two endpoints are ``upd_record[190]_reg/D`` (-7.47 ps) and ``g_bank[7].u_bank.done_parity_error_reg/D``
(-1.64 ps). The ECO repaired setup to its 5 ps margin on the extracted routes, and its route of the changed nets
took these paths below zero: the first ends on an AO21x2 that drives 22 fF at 184 ps of slew. A second ECO round
on the routed database would mend them; it did not run, since the top was built on this partition's views, and
the miss is listed in ``signoff/pending``. Shift setup from ``scan_en`` at SS is +168.4 ps, to the test enable of
``g_bank[2].u_bank.u_p7_gate.u_icg``; shift hold at FF +3.87 ps. ``make check-scan-dim`` passes (eight chains of
670 and 671 flops).

With the row in ``signoff/pending``, ``signoff run signoff/mlse_dim.toml --only slack -j 2`` read ``SIGNOFF PARTIAL
mlse_dim (not signed off): 0 passed; open: slack``.
