The top rebuilt, and its ECO with port registers moved before the route
=======================================================================

The rebuild from an empty build folder (``rebuild_1``, ``runs/patch_trial_1.rst``) went on from the top's tree
stage through its routing stages (``top_route_9``), and the ECO stage then ran with one change read off the
sign-off of ``top_eco_5`` (``top_eco_6``).

``top_route_9``: the routing stages rebuilt
-------------------------------------------

The stage scripts of the routing stage and the detailed route are those of ``top_route_8`` (commit 59d0f58); the
floorplan, grid, placement and tree came from the same scripts in ``rebuild_1`` (``runs/patch_trial_1.rst``).
The routing stage ran on eight threads as before and took 4,417 s (3,148 s on the old machine). The detailed
route ran on 14 threads (``TOP_DROUTE_THREADS`` in the ``Makefile``; eight for ``top_route_8``) and took
5,700 s (4,374 s).

==========================================================  ===============  ===============
figure                                                      ``top_route_8``  ``top_route_9``
==========================================================  ===============  ===============
overflowed g-cells after 30 global routing passes           0                0
setup WNS at SS after repair (global-route parasitics)      +21.5 ps         +21.45 ps
hold WNS at FF after repair (global-route parasitics)       +6.0 ps          +5.97 ps
violations after detailed routing passes 0, 1, 2, 3, 4      27,315, 11,186,  27,315, 11,186,
                                                            10,613, 2,531,   10,613, 2,531,
                                                            1,205            1,205
violations after passes 12 to 16                            42, 42, 7, 2, 2  42, 42, 7, 2, 2
==========================================================  ===============  ===============

The two markers left are those of ``top_route_8``: a short between VSS and ``net22794`` at (195.93, 138.76) um
and a spacing marker between VDD and ``dim_det_sample[1851]`` at (217.43, 64.51) um, both on M3
(``build/top/reports/droute_drc.rpt``). The detailed route at 14 threads thus repeated the one at eight pass for
pass on this design.

``top_eco_6``: port registers moved before the route
----------------------------------------------------

Sign-off of ``top_eco_5`` found one port register, ``u_spine_det_yq.q[358]_reg``, clocked 47.6 ps after the mean
core arrival at SS against the limit of 47.1 ps; it had stood at 46.7 ps in ``top_eco_4`` on the same tree. The
ECO stage now has a session (``skew``, ``flow/openroad/eco_top.tcl``) that finds, on the extracted routed
database, every port register more than 43 ps from the mean and gives it the leaf of the same clock source within
15 um whose nearest sinks bring it within 39 ps, where its inputs keep 10 ps of setup at SS; the slew session
makes the moves when it reads the database, and the hold, setup and route sessions follow as before. The
procedures (``flow/openroad/port_skew.tcl``) are shared with the patch stage.

Two faults of the first form were found on the way:

- Asked register by register whether a timed path joins it to a port, each question was a search of the whole
  top, 25 s each at placement, and the top had 1,436 registers beyond 43 ps that are not listed as clocked apart.
  The port registers are now found first, in one search from the input ports (2,637 instances) and on the netlist
  back from the output ports (998 registers), whose paths are then asked one at a time. On the flow scripts'
  example design the patch's edit then made the same moves as before.
- Made in the slew session after the parasitics were set up, the move stopped the estimator at its incremental
  route (EST-0104). The moves are therefore found in a session of their own and made before any parasitics.

The first list also held a reset synchronizer's first stage (``u_clkgen.u_core_reset.u_sync.d_reg``, 46.7 ps
from the mean), whose move would have put the two stages on different leaves; a synchronizer's stages now keep
their leaf. The skew session on ``top_route_9`` (45 s): mean register arrival 540.5 ps over 8,259 registers at SS,
one move, ``u_spine_det_yq.q[358]_reg`` at 46.9 ps from ``clknet_leaf_156_net12929`` to
``clknet_leaf_143_net12929``, whose sinks nearby arrive 27.6 ps after the mean (427.1 ps of setup at its
inputs).

The slew session then made 410 repairs and added 313 cells, as in ``top_eco_5``.
The other sessions gave the figures of ``top_eco_5``: the detector inputs' buffer choice swapped 899 buffers to
HB1xp67 and 454 to HB2xp67 and left 4 inputs below 0 ps of hold at FF; functional hold at FF went from
-37.75 ps to -15.94 ps with 70 cells, shift hold to +5.06 ps with 9 more, and the setup session resized 5 cells,
leaving ``scan_out[1]`` at -2.97 ps on the estimate; 392 cells were added in all. Session times on 14 threads:
extraction 34 s, skew 48 s, slew 82 s, the three tables 44 to 53 s, functional hold 70 s, shift hold 68 s, setup
73 s and the route 5,332 s.

The route of the whole top, violations after each pass:

==========  ===============  ===============
pass        ``top_eco_5``    ``top_eco_6``
==========  ===============  ===============
0           28,693           28,901
1           11,804           11,362
3           2,355            2,621
7           563              424
10          not read         82
11          60               55
12          not read         42
13          not read         0
15          6                not run
16          1                not run
==========  ===============  ===============

The router ended clean after pass 13 (``build/top/reports/eco.rpt``: 2 markers before the ECO, 0 after).

Final reports on the extracted database (one corner a session, ``flow/openroad/report_final_top.tcl``):

==========================================  ===============  ===============
figure                                      ``top_eco_5``    ``top_eco_6``
==========================================  ===============  ===============
setup WNS at SS, clk_core                   +1.91 ps         +0.48 ps (``scan_out[1]``; registers +6.22 ps)
hold WNS at FF, clk_core                    +1.75 ps         +1.89 ps
pins over the slew limit at SS              1 (342 ps)       1 (341.6 ps, the same pin)
mean clk_core register arrival at SS        539.8 ps         539.6 ps
partition registers from the top's mean     not read         +28.0 to +38.3 ps
at SS
clk_core_out from the mean at SS, FF        +14.0, +4.1 ps   +13.8, +3.9 ps
==========================================  ===============  ===============

The slew pin is ``u_south_yi.pin_upd_valid[4]_reg/D`` again, fed from the spine by an AND2x2 126 um away: the
route of the whole top takes that net above the limit whatever the ECO's repair before it reads.

A probe in a scratch folder (the port register sets and clock arrivals of ``flow/openroad/port_skew.tcl`` on the
final database and its SS SPEF; not committed) found one register of its port register sets outside 40 ps of the
mean: the reset synchronizer's first stage, ``u_clkgen.u_core_reset.u_sync.d_reg``, at 47.5 ps (46.7 ps on the
routing stage's wires), which the skew session had left on its leaf as a synchronizer's stage.
``u_spine_det_yq.q[358]_reg``, moved, is no longer among them. Sign-off does not count the synchronizer: the reset
inputs are timed by ``set_max_delay`` alone, with no port budget, and its ``clocks`` check passed port skew (below).

Own checks on this database (``make check-scan-top check-flat check-vt check-pll-layers``):

- scan flush: ``PASS 8 chains of 3737 to 3742 flops``;
- flat timing: SS functional setup +4.33 ps and hold +18.57 ps, SS shift hold +6.33 ps, FF functional and FF
  shift hold +1.89 ps;
- SLVT share 12.63% of the whole top (15.41% in the partition);
- layers over the PLL: ``PLL LAYERS PASS``, no shape below M7 over ``u_pll``.

Sign-off
~~~~~~~~

``signoff run signoff/mlse_top.toml --record -j 8`` from the main checkout (locked limits compared), 46 minutes,
with ``signoff/pending`` holding rows for the slew pin and for port skew at the reset synchronizer::

    SIGNOFF FAIL mlse_top (not signed off): 26 passed; failed: slack, clocks; open: electrical

``routing`` passes (no marker), as do ``lvs``, ``ir``, ``power``, ``sdc``, ``constrained`` and ``exceptions``.
``electrical`` is open on its listed row: the slew pin, 341.6 ps at SS in both modes. ``slack`` failed on one
item with no row: hold in shift at FF, 3 detector inputs short by 0.88 ps in all, the worst
``det_yq_sample[495]`` to ``u_south_yq.det_sample[495]_reg`` by 0.45 ps, through its HB1xp67 input buffer
(the buffer choice had found no cell meeting both modes with its margins for 4 inputs). ``clocks`` failed only on
the port skew row, under which nothing failed: sign-off does not hold the reset synchronizer to the mean, and
every port register stands within the limit (clk_core at SS: 35.5 ps at ``u_spine_upd_yq.q[49]_reg``, mean
575.1 - 35.5 = 539.6 ps; the worst port skew figure of the run 46.6 ps). The rows now in ``signoff/pending`` are those of the slew pin and
of the detector inputs' shift hold; the port skew row is taken out.


Other figures of the run: IR drop 1.08% VDD at ``u_dim_xq``, 1.22% VSS at a detector clock leaf buffer in the
strip and 0.59% VDDA; power 372.8 mW at TT; clock slew 54.1 ps; DRC on 175 of the die's 875 windows; 964,528 um
of wire. ``runs/signoff.csv`` holds the run's recorded figures.

With the rows of ``signoff/pending`` as they now stand, ``signoff run signoff/mlse_top.toml --only
slack,clocks,electrical --out build/signoff/top_recheck -j 8`` read ``OPEN slack`` (the detector inputs' shift
hold, on its row) and ``OPEN electrical`` (the slew pin) after 396 s; its ``clocks`` check had not ended when this
record was written, so the top's verdict with the rows as they stand is not yet read.
