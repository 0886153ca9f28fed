Top routing with the strip relieved
===================================

``top_route_5`` took the top from placement to a routed database, a GDS and a whole ``signoff run`` again, after
``top_route_3`` had shown that the detailed router does not converge in the strip below the spine. It also
changes the power grid and the bumps, after the IR-drop check of ``top_route_3`` read 8.0% against 1.5%.
Place on four threads, the later stages on eight.

The strip
---------

In ``top_route_3`` the strip under the spine (x 100 to 260 um, y 0 to 23.3 um) held 12,513 cells at global route,
taps included, with about 33,000 signal pins, 9 per um2: mainly the pin registers (3,496), the port buffers
(3,432), the inverters after the scan flops' inverted outputs (2,387) and hold repair's delay cells (2,402). Of the delay cells in the strip,
2,134 delayed the hops from the detector pin registers to the spine stages, which the pin registers' lead makes
hold-critical; they stood beside their driver, since hold repair places them there. The spine's middle, 40 to
100 um away, held 0 to 12% cell area.

Two changes take out of the strip what need not stand there:

- The update outputs keep no port buffer (``flow/openroad/place_top.tcl``). Their pin registers stand at the pins,
  and the registers' output inverter drives the port. 48 output buffers remain, on the other outputs.
- After each hold repair, at the tree and at global route, a chain of delay cells in the strip that ends at a
  register above it moves, with the inverters and buffers after it, to that register's height and 60% of the way
  to the spine's middle (``flow/openroad/hold_moves.tcl``). The tree stage moved 1,198 cells, the global-route
  stage 748.

At global route the strip held 9,160 cells and 1,675 um2 of cell area, against 12,513 and 1,888 um2.

A third idea was tried first and not taken: the pin registers held to a 48 um band of the spine right above the
strip, with the strip left to the port buffers. The placer's wire length rose from 805,000 to 1,082,000 um, and
three passes of global routing left 29,533 overflowed g-cells (``top_route_3``'s placement: 116), across the band's
foot and at the west channel's mouth. The run was stopped at global route.

Power grid and bumps
--------------------

The IR-drop check draws each partition's 84 mW along the partition's vertical centre line, one node on each of
the partition's M6 supply straps, and the worst node of each net lies on that line. We repeated its analysis with
OpenROAD's ``analyze_power_grid`` on variants of ``pdn.odb`` (partitions at 84.2 mW each, the check's layer
resistances; scratch scripts, not committed). The first row reproduces the check's 8.0%:

==========================================================  ==========  =================
grid and feed                                               VDD         note
==========================================================  ==========  =================
as ``top_route_3``, each bump a single point                7.98%
M7 pitch 5.4 um in place of 10.8                            7.19%
bumps as 16 um pads on their M9 strap                       5.26%       VSS 4.43%
16 um pads, bumps 20 um apart in place of 30                5.22%
16 um pads, M8 and M9 straps 2.0 um wide                    5.22%
16 um pads, a VDD M7 strap on the west partitions' line     3.77%       west 2.5%
16 um pads, the line midway between a VDD and a VSS strap   4.40%       VSS 4.11%
12 um pads, the line midway                                 5.30%       VSS 4.19%
==========================================================  ==========  =================

The drop is local to the line. A finer bump pitch or a heavier M8 and M9 mesh change little; the feed's size and
the run of the partition's own 0.288 um M6 strap from the line to the nearest M7 strap of each net count most.
The grid now shifts the M7 pairs so that the line falls midway between the straps of a pair
(``flow/openroad/pdn_top.tcl``), and each bump feeds its strap under a 12 um pad, which leaves 3 um to the nearest
bump of the other rail (``flow/bump_sources.py``). On these figures the top's 1.5% is out of reach while the
partition's M6 stays as it is.

Place, tree and global route
----------------------------

=====================  ===============  ===============  ===============  ===========================
stage                  setup SS         hold FF          time             note
=====================  ===============  ===============  ===============  ===========================
placement              +0.2 ps          +19.8 ps (SS)    693 s            estimates, ideal clocks
clock tree             +25.0 ps         -4.4 ps          316 s            1,479 hold buffers (2,444)
global route           +21.9 ps         -8.9 ps          3,176 s          after repair, two corners
=====================  ===============  ===============  ===============  ===========================

Global routing left 19 overflowed g-cells after 30 passes (limit 20), all on the south partitions' corners beside
the spine, where the partition's obstruction leaves a g-cell two tracks; ``top_route_3`` left none. Wire length
933,700 um. The stage took 53 minutes, most of it in the repair after global routing: ``repair_design`` (893 slew
violations against 303 in ``top_route_3``) and hold repair.

Detailed route
--------------

Passes 0 to 7 (``-droute_end_iter 7``), 46 minutes on eight threads:

=====  =============  ===============
pass   top_route_5    top_route_2
=====  =============  ===============
0      27,905         36,619
1      12,472         22,076
2      11,887         22,183
3      5,028          13,715
4      3,395          11,374
5      2,850          10,061
6      2,338          9,118
7      1,976          8,188
=====  =============  ===============

1,501 of the 1,976 markers lie in the spine's west lower corner (x 110 to 140 um, y 0 to 60 um) and 353 in the
east one; end-of-line keep-out (880) and shorts (488) lead. No antenna violation, no wire below M7 over a
partition or the PLL.

Final timing
------------

From ``build/top/reports/final_summary.rpt`` (extracted, one corner a session)::

    ss setup clk_core     WNS  -272.09 ps  TNS    -776.70 ps
    ss hold  clk_core     WNS    -0.90 ps  TNS      -0.90 ps
    ff setup all          WNS   168.30 ps  TNS       0.00 ps
    ff hold  clk_core     WNS   -15.18 ps  TNS   -4874.03 ps
    ss u_dim_xi clock pin 282.8 ps, registers 578.0 ps, +32.1 ps from the top's mean
    ss forwarded clk_core_out 557.7 ps, +11.9 ps from the mean clk_core register arrival

The setup misses are five hops from the pin registers to the spine stages, and they are the moved chains' cost.
Where a chain moved up, the scan flop's output now drives the long wire to it alone::

    u_south_xq.det_dec[114]_reg/QN   36.3 fF   578.1 ps slew   310.2 ps
    hold20624/Y (HB2xp67)            30.6 fF   716.7 ps slew   510.0 ps

The same nets break the slew and capacitance limits. The move needs a driver at the chain's old place, or repair
of the moved nets before detailed routing. The hold misses at FF are the detector inputs, as in ``top_route_3``.

ECO on the routed top, tried
----------------------------

A first ECO stage on ``route.odb`` (extraction, ``repair_design``, setup and hold repair, the changed nets rerouted)
repaired 606 slew violations with 599 buffers and the setup misses (+11.2 ps on its estimate). Its detailed route,
though, started again from a full first pass (39,622 markers after pass 0) rather than from the routed state, and
was stopped. It is not committed; the routed database of this run is the detailed route's.

Sign-off
--------

The finish stage of this session rewrote the partition's GDS (the merge script had changed since its last run),
so the partition's whole run was repeated on it first: ``SIGNOFF OPEN mlse_dim``, 27 passed, ``clocks`` open, with
the figures of ``dim_route_4`` (setup +5.8 ps, hold +6.1 ps, 84.2 mW). A top run made before it read the
partitions at no power (34.9 mW for the whole top, 0.99% drop), since ``levels`` found the partition's GDS
unjudged; its figures are not used.

``signoff run signoff/mlse_top.toml --record`` on the finished top, 18 minutes::

    SIGNOFF FAIL mlse_top (not signed off): 21 passed; failed: slack, clocks, electrical; open: routing, ir,
    drc, lvs, levels

=============  ==============================================  ==============================================
check          ``top_route_3``                                 ``top_route_5``
=============  ==============================================  ==============================================
routing        22,183 router markers, 4,623 traced shorts      1,976 router markers, 454 traced shorts
lvs            922 shorts                                      217 shorts
ir             8.0% VDD, 8.2% VSS                              5.4% VDD, 4.2% VSS
clocks         port skew 68.9 ps (limit 47.1)                  passes, with the update pin registers listed
slack setup    -14.9 ps at SS, one output                      -272.1 ps at SS, five moved hops
slack hold     -13.8 ps at FF, -35.3 ps in shift               -15.2 ps at FF, -30.4 ps in shift
electrical     140 pins over the slew limit, worst 494 ps      1,009 pins, worst 782 ps; 13 over capacitance
=============  ==============================================  ==============================================

``clocks`` failed only on its pending row, which no longer names a miss: the update pin registers, 45 to 70 ps
(SS) after the mean, are now listed under ``[[timing.offset]]`` with the detector pin registers, since the
update outputs' hold needs that lag (``signoff/mlse_top.toml``). ``slack`` and ``electrical`` failed on the new
setup and capacitance items. The rows of ``signoff/pending`` now give this run's figures, the port-skew row is
gone, and ``signoff run signoff/mlse_top.toml --only slack,electrical,clocks`` on the same database then read
``clocks`` PASS and ``slack`` and ``electrical`` OPEN, so every miss of the whole run is listed.

Own checks on the routed top
----------------------------

=======================  ====================================================================================
``make check-scan-top``  PASS, 8 chains of 3,737 to 3,742 flops through all levels, 7,684 cycles in 217 s
``make check-vt``        PASS, SLVT share 12.77% (limit 35%)
``check-pll-layers``     PASS, no shape below M7 over ``u_pll``
``make check-flat``      FAIL: SS func setup -272.1 ps (7 endpoints), hold -20.9 ps (842); FF func hold
                         -16.5 ps (1,384); shift hold -458.9 and -268.6 ps, not trusted (``top_route_3.rst``)
=======================  ====================================================================================
