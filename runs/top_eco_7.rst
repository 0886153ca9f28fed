Both resets decided once, the forwarded clocks as the budgets' reference, and scan_en timed in shift
=====================================================================================================

Three faults of the top were mended in one change and laid out at both levels on a new machine, from an empty
build folder: two single-domain resets in a row reset the PLL control, the detector and AXI budgets counted from
the mean register arrival while the detector and the AXI master run on the forwarded clocks, and ``scan_en`` was
held by case analysis in both modes, so its trees were timed nowhere.

The RTL change and its test
---------------------------

``mlse_clkgen`` formed "both resets" twice, as the AND of two separately synchronized resets: on ``ref_clk``
for the PLL control and on ``clk_core`` for the AXI copy of the PLL word and ``lost_seen``. A reset released
through its synchronizer stays asserted about four edges after its pin rises, so a reset that falls within
about two edges of the other's release overlapped it, on ``ref_clk`` for about two reference cycles and on
``clk_core`` for a fraction of one. The two copies then disagreed. Now the reference domain alone decides, once
both synchronizers have been asserted together for eight reference cycles (``ctrl_reset``), and the core domain
takes that decision through a reset synchronizer of its own (``u_pll_reset``), which holds ``rst_pll_axi``
eight cycles beyond it and until the AXI reset has ended.

The bench's ``reset_pair`` run (chained after ``pllcfg`` by ``+then``, since sign-off allows 12 runs) drives a
core reset then an AXI reset and the reverse, 16 reference cycles each, at gaps of 0, 1 and 2 reference cycles
and four phases; the same after a cleared loss of lock; and both resets together for 16 reference cycles after a
loss of lock left set. On the RTL before the change (commit 2d4f0cf)::

    ERROR 10081.3 ns tick 3286: core reset, then AXI reset, gap 0, quarter 0: clk_core_out stopped for 279.0 ns
      (59.3 reference cycles), a PLL reload; core period 0.9420 ns, expected 0.7843 ns for x6; PLL_CFG reads
      0x0005, expected 0x0006
    24 errors
    BENCH FAIL

Gaps 0 and 1 failed in both orders, gap 2 passed, and after a cleared loss of lock ``STATUS`` read 0xb. On the
mended RTL (commit eeffbf9) every run of the bench passes, the four-state run passes, and CI's ``bench``,
``mutants`` and ``coverage`` pass at both levels (the top's two survivors are those listed before).

Constraints
-----------

The detector budgets (612 ps) count from ``clk_core_out`` and the AXI budgets (750 ps) from ``clk_axi_out``,
generated clocks on their ports. Before the layout, a trial block with a forwarded clock passed sign-off's
``sdc``, ``constrained``, ``slack`` and ``clocks`` with such budgets under the default ``against = "mean"``,
and with ``-clock clk`` and no reference pin its ``sdc`` failed (``[-0.03904, 0.561] ns against the mean clock
arrival``). With both corners loaded a generated clock's latency mixes them, so the top's tree and routing
stages count these budgets from the mean register arrival as before (``budgets_from_mean``).

In shift ``scan_en`` is free and takes the shift budget (1.8 ns outside) at both levels; ``test_mode`` keeps its
case analysis.

``dim_route_7``: the partition
------------------------------

The partition's tree stage on this machine, timed in shift on placement estimates, left the scan enable's paths
to two flops 18.3 ps (FF) and 13.3 ps (SS) inside their hold window. A session of its own after the tree
(``flow/openroad/cts_shift.tcl``) repairs those paths at both corners: two hold buffers, worst scan enable hold
+52.6 ps after it. Its detailed placement undid the tree stage's mirroring (HPWL +2%), so it mirrors again
(263,838 um against 263,377 um before the session). The tree, routing and ECO ran on 12 threads.

=================================================  ===============  ===============
figure                                             ``dim_route_6``  ``dim_route_7``
=================================================  ===============  ===============
route stage                                        11,957 s (4 th)  2,971 s (12 th)
violations after detailed passes                   16,483 ... 0     13,546, 3,999,
                                                   (7 passes)       3,154, 126, 3, 2,
                                                                    2, 0
ECO                                                5,799 s          1,391 s, 6 cells,
                                                                    2 clock leaves split
setup WNS at SS, extracted                         +5.81 ps         +3.97 ps
hold WNS at FF, extracted                          +3.77 ps         +5.91 ps
``scan_en`` in shift, setup at SS / hold at FF     not timed        +67.9 / +59.6 ps
port skew at SS (limit 47.06 ps)                   46.6 ps          48.85 ps, 10 registers
clock slew at TT (limit 60 ps)                     53.3 ps          66.0 ps, 2 pins
wire                                               317,100 um       316,913 um
=================================================  ===============  ===============

``signoff run signoff/mlse_dim.toml --record -j 4`` from the main checkout (23 minutes)::

    FAIL  clocks       7 of 10 items passed, 1086 s
            fail port_skew/func/SS/clk_core: 0.04885 ns (at most 0.047059), u_stats.dropped_step[1]_reg/CLK at
              0.3432, mean 0.2944; 10 of 1435 port registers over
            fail slew/func/TT: 66.002 ps (at most 60), g_bank[0].u_bank.p5_kind[0]_reg/CLK; 2 of 5366 pins over
            fail slew/shift/TT: 66.002 ps (at most 60), g_bank[0].u_bank.p5_kind[0]_reg/CLK; 2 of 5366 pins over
    SIGNOFF FAIL mlse_dim (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
      rebuilt, levels, faults, record

The two misses are listed in ``signoff/pending``; ``signoff run ... --only clocks`` then read ``SIGNOFF PARTIAL
... open: clocks``. The two hold buffers moved the routed clock leaves enough to take both figures, which
``dim_route_6`` met by 0.5 ps and 6.7 ps, over their limits. The ECO splits a clock leaf only above 75 ps at SS
(the two pins read about 70 ps there), and no stage of the partition moves a port register to an earlier leaf.
``make check-scan-dim`` passes (eight chains of 670 and 671 flops).

The scan enable's paths in the partition, on the final database and SPEF, in shift::

    lane_sample[473]_reg/SE (SDFHx1_ASAP7_75t_R)  186.86  246.49   59.63 (MET)     FF hold
    g_bank[1].u_bank.p5_wdata[14]_reg/SE        4153.87 4085.98   67.89 (MET)     SS setup

The tree behind the second is a chain of 14 buffers, each driving about 50 flops and the next buffer, built by
gain in the tree stage: 1.95 ns at SS from the pin.

``top_route_10``, ``top_eco_7``: the top
----------------------------------------

The top was built from an empty build folder on the new partition (``make top-finish``): synthesis 13 s,
floorplan 9 s, power grid 122 s, placement 1,108 s, tree 474 s with its one-corner hold sessions of 36 and 27 s,
routing stage 2,813 s (eight threads), detailed route 7,026 s (14 threads).

==========================================================  ===============  ================
figure                                                      ``top_route_9``  ``top_route_10``
==========================================================  ===============  ================
tree stage, setup WNS at SS / hold WNS at FF (estimates)    n/a              -7.0 / -49.8 ps
overflowed g-cells after 30 global routing passes           0                0
setup WNS at SS after repair (global-route parasitics)      +21.45 ps        +25.16 ps
hold WNS at FF after repair (global-route parasitics)       +5.97 ps         +2.19 ps
violations after detailed passes 0 to 4                     27,315, 11,186,  22,600, 11,664,
                                                            10,613, 2,531,   11,463, 4,000,
                                                            1,205            2,262
violations after passes 12 to 16                            42, 42, 7, 2, 2  221, 135, 82,
                                                                             86, 83
==========================================================  ===============  ================

The two-corner sessions counted the detector and AXI budgets from the mean register arrival, as before. The
routing stage's route ended with 83 markers after pass 16; the ECO routes the whole top again.

The ECO's sessions before its route (one corner each, extracted wires with estimates on new nets)::

    skew:    clk_core at SS: mean register arrival 546.9 ps over 8270 registers; 1 port register to move
    design:  slew violations 75 before, 3 after (estimated new nets), cells added 250
    scan:    scan enable tree taken off: 197 buffers, 8475 loads; built again: 258 buffers
             worst shift setup at SS from scan_en to the top's registers: 598.5 ps
             worst shift setup at SS from scan_en to the partitions' pins: -1338.0 ps (bound of 1.95 ns)
    hold_func: FF hold WNS before -30.88 ps, after -10.85 ps, cells added 51; detector input buffers
             HB1xp67 786, HB2xp67 442; inputs left below 0 ps of hold at FF: 2
    hold_shift: FF hold WNS before -50.78 ps, after 5.09 ps, cells added 18
    hold_shift_ss: SS hold WNS 83.60 ps before and after, cells added 0
    setup:   SS setup WNS before -33.65 ps on 5 endpoints, after -13.28 ps on 2, 40 cells resized

The functional hold misses left are hops from the Y-Q and Y-I detector pin registers into the spine
(``u_spine_det_yq.q[414]_reg/D`` -10.85 ps, ``q[509]`` -8.17 ps); the setup misses are two update outputs against
``clk_core_out`` (``upd_yq_record[33]`` -13.28 ps, ``upd_yq_record[171]`` -5.68 ps). Shift setup from
``scan_en`` to the top's own scan flops, -2,644 ps on the tree stage's chain at placement, reads +598.5 ps on
the tree built again.

The ECO's detailed route of the whole top (14 threads) had 24,075 violations after pass 0 and was still running
when this record was written, so the top has no final report, finish stage or sign-off run on this layout: no
figure of ``top_eco_7`` after its route, and none of the flat timing or the own checks that read the final top,
was taken. A probe of the partition's tree stage rebuilt its scan enable tree by timing in shift: 990 ps from the
pin at SS against 1.95 ns for the chain, which with the top's 1.64 ns to the partitions' pins would still miss a
flat path (1.8 + 1.64 + 0.99 ns against about 3.9 ns).
