The top's ECO stage
===================

``top_route_6b`` left the top's sign-off OPEN on detector-input hold at FF (-13.6 ps, 1,060 endpoints), AXI and
detector-input hold in shift (-27.5 ps at FF), 108 slew and 2 capacitance pins behind lifted hold chains, and 318
router markers in one column beside the south-west partition's pins. ``top_eco_1`` is the first run of a new ECO
stage on the routed database of ``top_route_6`` (``flow/openroad/eco_top.tcl``, ``make top-eco``), after the
detailed route.

Study on sign-off's parasitics
------------------------------

Before the stage was written, the edits were timed on sign-off's own timing scripts and parasitics of
``top_route_6b``, one corner and mode a session, with the netlist edited in memory (scratch scripts, not kept).

The detector pin registers' tree carries four delay buffers ahead of its tap, set at the tree stage on placement
estimates. The hold misses at the detector inputs all had at least 50 ps of setup at SS after a delay cell of 2.2
times the miss, but the worst setup at SS on a detector input was 27.3 ps, so the window is narrow. Taking out the
last buffer of the chain:

=====================================  ============================  ============================
scene, check                           ``top_route_6b``              last delay buffer taken out
=====================================  ============================  ============================
func SS setup                          +27.3 ps                      +4.5 ps
func TT hold                           -8.9 ps (171)                 -2.2 ps (4)
func FF hold                           -13.6 ps (1,060)              -9.0 ps (15)
shift SS hold                          -18.2 ps (540)                -18.2 ps (9)
shift TT hold                          -24.1 ps (1,419)              -24.1 ps (20)
shift FF hold                          -27.5 ps (2,260)              -29.5 ps (398)
func FF output hold                    +66.2 ps                      +66.8 ps
=====================================  ============================  ============================

(count of missing endpoints in brackets). The functional misses left at FF were the pin registers' hops into the
spine, with over 680 ps of setup at SS; the shift misses were detector inputs (worst -8.1 ps) and AXI inputs. Each
of those detector inputs kept at least 40 ps of setup at SS after a delay cell of 2.3 times its miss. Taking out a
second buffer would have broken setup at SS on 156 detector inputs.

The stage
---------

Four sessions, each on the previous one's database:

- ``extract``: the routed database extracted once; its nets' pins kept for the last session.
- ``hold_func``, FF alone, functional SDC: the last delay buffer of the detector tap's chain taken out, then
  ``repair_timing -hold`` with 2 ps of margin. 21 delay cells, WNS -8.99 ps to +2.00 ps (estimated new nets).
- ``hold_shift``, FF alone, shift SDC: the same repair. OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so this session reads the platform's sequential views with the gates' enable
  condition taken off their clock arc, in copies made at run time. 644 delay cells, WNS -29.48 ps to +2.00 ps.
- ``route``, SS and FF, functional SDC: ``repair_design``, then the cells beside the south-west partition's pins
  spread row by row from the halo outwards to at most 60% of each run (the rows within 3 um of a routing-stage
  marker), then a new detailed route.

The last session, before routing (estimated new nets, extracted old ones):

=======================================  ===========
figure                                   value
=======================================  ===========
slew violations                          108 to 5
capacitance violations                   2 to 0
setup WNS at SS                          +1.56 ps
cells spread beside the partition pins   1,566 in 142 rows
cells added since the routing stage      846
=======================================  ===========

Three routes of this stage were run, and all three were stopped:

- The first kept every unchanged net's wires and routed only the changed ones. In a fresh session the router
  routed every net with guides again over its old wires: 1,147,521 um of wire (933,934 after the routing stage)
  and 657,573 vias (481,407), and 177,736 violations after pass 0, against 29,549 after the routing stage's own
  pass 0. The stage now takes every wire off and routes the whole top again from its guides, with the routing
  stage's sixteen passes.
- The second did so with the delay cells where legalization first put them: 617 of the 665 stood below
  y = 10 um, in the strip's bottom rows under the south pins' wires, where the delay cells of ``top_route_7`` had
  stopped its route. It ran at 14,731 violations after pass 4, against 3,967 for the routing stage.
- The third kept new cells out of the strip's bottom 10 um while they were legalized: the 665 delay cells then
  stood at y = 11 to 14 um (largest move 14.5 um). It converged no better, and each pass took about 12 minutes
  on eight threads, so it would have reached pass 16 near two hours after pass 6.

========  ===============  =============  =============
pass      routing stage    second route   third route
========  ===============  =============  =============
0         29,549           47,629         50,557
1         13,546           25,549         27,159
2         12,811           24,623         25,910
3         5,643            16,743         18,020
4         3,967            14,731         16,139
5         3,123                           15,121
6         2,569                           14,536
========  ===============  =============  =============

Keeping the delay cells out of the strip's bottom rows did not help, so those cells are not the main cause here,
unlike in ``top_route_7``. Two first passes alone then told the rest apart (eight threads each):

=========================================================  ======  ======  ======  ==========
route, violations during and after pass 0                  20%     50%     70%     after
=========================================================  ======  ======  ======  ==========
routing stage (``top_route_6``)                            6,695   11,374  19,453  29,549
routing stage's database, every wire off, its own guides   6,695   11,374  19,453  not waited
ECO without the spreading                                  8,510   14,477  23,589  34,795
ECO with the spreading (third route)                       13,196  22,890  34,925  50,557
=========================================================  ======  ======  ======  ==========

The routing stage's stored guides route as they did, so the guides are sound. The delay cells and repair
buffers add about 18% to the first pass; the 1,566 spread cells add the rest, over the whole die rather than in
the column alone. The spreading is therefore taken out of the stage. Spread before the tree, in ``top_route_7``,
it had cleared that column.

``top_eco_2``: the stage without the spreading
----------------------------------------------

The same sessions on the same database, the spreading taken out (script of d3b4212). The sessions before the
route gave the same figures as in ``top_eco_1``: 21 and 644 delay cells, slew violations 108 to 5 and
capacitance violations 2 to 0 on estimates, setup WNS at SS +1.56 ps; 1,897 nets changed.

========  ===============  ===============
pass      routing stage    ``top_eco_2``
========  ===============  ===============
0         29,549           34,795
1         13,546           18,410
2         12,811           17,712
3         5,643            9,186
4         3,967            6,798
5         3,123            5,538
6         2,569            4,727
7         2,327            4,297
8         1,952            3,854
9         1,667            3,058
10        1,213            2,124
11        894              1,597
12        676              1,291
13        514              1,146
14        400              914
15        338              912
========  ===============  ===============

Markers after pass 10 by place (the router's report at pass 10):

===========================================================  ===============  ===============
place                                                        routing stage    ``top_eco_2``
===========================================================  ===============  ===============
strip, y 0 to 10 um, x 100 to 120 um (Y-I detector pins)     23               956
strip, y 0 to 10 um, x 120 to 140 um                         136              323
column beside the south-west partition, y 40 to 50 um        548              441
all                                                          1,213            2,124
===========================================================  ===============  ===============

The column beside the south-west partition's pins is no worse. The new markers stand in the strip's bottom rows
at the Y-I detector pins, whose inputs missed hold in shift most often (223 of the 398 misses at FF in the
study). The delay cells stand at y = 11 to 14 um, but each one's wires run from the pin buffer in the bottom
rows up to it and back down to the pin register, through the rows where the south pins' wires come down.

Where this leaves the flow
--------------------------

The ECO stage stays in the repository without the spreading and runs on request (``make top-eco``); the finish
stage still reads the routing stage's database, so the signed-off figures remain those of ``top_route_6b``.
``top_eco_2``'s route was in pass 16 when this record was written; its database was neither finished nor signed
off in this run. What the runs showed, for the next run of
the whole top:

- the detector tap one delay buffer shorter, at the tree stage, where the lead is set;
- hold at FF repaired in each mode on extracted parasitics, with the delay cells of the detector inputs kept off
  the strip's bottom rows and out of the Y-I pins' corner, or fewer of them: the shift misses on the detector
  inputs are at most 8 ps once the tap is shorter;
- slew repaired before the new route (108 to 5 on estimates);
- the room beside the partition pins made before the tree, as in ``top_route_7``, and not after routing.

``top_eco_3``: the stage on ``top_route_8``
-------------------------------------------

The stage on the routed database of ``top_route_8`` (``runs/top_route_8.rst``), which no longer takes a buffer
out of the detector tap (the tree stage does). Two tries came first:

- With a setup repair added to the route session, the session read 742 detector inputs at up to -6.1 ps of setup
  at SS, against the reference register that a session of two corners picks, rebuffered them, and global
  routing then stopped on GRT-0703 (a pin with no segment). The setup repair was taken out again.
- The shift session put 1,072 delay cells on the design, nearly all on the detector inputs, which miss hold in
  shift at every corner, at SS too; each cell costs its SS delay of the functional setup at SS on the same
  input. The first route pass went to 41,954 violations (routing stage: 27,315), and the try was stopped. The
  detector inputs are now left out of the shift session's repair.

The run (four sessions, eight threads; the route session 4,088 s):

==========================================  ===============  ===============
figure                                      ``top_route_8``  ``top_eco_3``
==========================================  ===============  ===============
delay cells, functional hold session        n/a              175
delay cells, shift hold session             n/a              0
cells added in all                          n/a              425
nets changed                                n/a              856
slew violations at SS (estimated new nets)  74               12
==========================================  ===============  ===============

Every wire was taken off and the whole top routed again from its guides:

========  ===============  ===============
pass      ``top_route_8``  ``top_eco_3``
========  ===============  ===============
0         27,315           28,449
1         11,186           11,911
2         10,613           10,400
3         2,531            2,337
4         1,205            843
5         646              569
6         568              435
7         390              291
8         320              202
9         261              182
10        144              39
11        65               35
12        42               32
13        42               25
14        7                25
15        2                25
16        2                0
========  ===============  ===============

With few cells added, the whole top routes again as the routing stage's route did, and ended clean. The final
reports on the extracted ECO database (``flow/openroad/report_final_top.tcl``):

==========================================  ===============  ===============
figure                                      ``top_route_8``  ``top_eco_3``
==========================================  ===============  ===============
router markers                              2                0
setup WNS at SS, clk_core                   -6.2 ps          -33.0 ps
setup TNS at SS                             -13.5 ps         -303.2 ps
hold WNS at FF, clk_core                    -17.5 ps         -1.8 ps (1)
hold TNS at FF                              -144 ps          -1.8 ps
slew violations at SS                       74               5
==========================================  ===============  ===============

The new setup misses are detector inputs whose functional hold at FF the session repaired (they missed by up to
2.8 ps), and ``scan_out[6]`` (-13.4 ps). The session keeps new cells out of the strip's bottom 10 um, so such an
input's wire now runs up from its pin to the delay cell and back down to its pin register; and the route session
reads the detector inputs' setup against the two-corner reference, which put them at -6.2 ps at most before
the route. Neither the repair nor the estimate saw the cost.

The finish stage now reads the ECO's database (``Makefile``, ``flow/openroad/finish_top.tcl``), so the stage is
part of the flow's chain.

Whole sign-off run, ``signoff run signoff/mlse_top.toml --record``, with ``signoff/pending`` rewritten for this
database (the rows of ``top_route_8`` are kept in ``runs/top_route_8.rst``), 19 minutes::

    SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: slack, electrical

``routing`` (0 violations, 0 shorts), ``drc`` and ``lvs`` pass. Open:

==========================  =========================================================================================
item                        figure
==========================  =========================================================================================
setup/func/SS               -33.0 ps, ``det_yq_sample[507]`` to ``u_south_yq.det_sample[507]_reg/D``, 47 endpoints,
                            TNS -289.8 ps; the input passes ``hold23077`` (HB2xp67) at y = 11.34 um on its way from
                            the port to its input buffer at y = 1.62 um and its register at y = 7.02 um
output_setup/func/SS        -13.4 ps, ``u_dim_yq/scan_out[6]`` to ``scan_out[6]``, 1 endpoint
hold/func/FF                -1.8 ps, ``u_south_yi.det_sample[342]_reg`` to ``u_spine_det_yi.q[471]_reg/D``, 1 endpoint
hold/shift                  detector inputs: -7.8 ps at FF (668 endpoints), -7.0 ps at TT (180), -5.2 ps at SS (22)
slew/SS                     5 pins, worst 348 ps at ``u_south_yi.pin_upd_record[179]_reg/D``; the root and AXI gates'
                            SE pins, the PLL mux and a test synchronizer's input
==========================  =========================================================================================

Passing: port skew 45.3 ps at SS, clock slew 54.3 ps at TT, IR drop 1.08% VDD, 1.24% VSS and 0.59% VDDA,
373 mW at TT, 33,348 cells placed. Own checks on this database: the scan flush of eight chains passes, SLVT
share 12.63%, no shape below M7 over the PLL; the flat timing script fails (SS functional setup -33.5 ps on 51
endpoints, FF functional hold -1.8 ps on 1, the two forwarded clock ports counted unconstrained, shift not
trusted).

The database trades the routing stage's two markers, its functional hold misses and 69 slew pins for setup
misses on 47 detector inputs, which the next ECO can take back with the smaller delay cell or a cell beside the
pin. It is taken because the route is clean and every physical check passes.

``top_eco_4``: detector input buffers in place of delay cells
-------------------------------------------------------------

The stage on the same routed database of ``top_route_8``, with the sessions of ``flow/openroad/eco_top.tcl``
reworked after the sign-off of ``top_eco_3``:

- Three new one-corner sessions time every detector input with its buffer as it stands and with BUFx2, HB1xp67
  and HB2xp67 in its place: functional hold at FF, shift hold at FF and functional setup at SS. The cells are no
  wider than the buffer, so a swapped buffer keeps its place beside its pin. The hold session reads the three
  tables and gives each input, of the cells that leave 5 ps of setup at SS, the one with the least delay that
  meets 3 ps of hold in both modes; the detector inputs then get no delay cells from either hold repair.
- The hold margin for the other paths is 5 ps (2 ps before), for the one scan hop that the new route took to
  -1.8 ps.
- A setup session at SS alone repairs setup with a margin of 15 ps, the detector inputs left out.
- After ``repair_design`` the route session gives each net with a cell's input above 320 ps, or above 85% of it
  on nets of at least 50 um, a stronger cell of its driver's function, or a buffer beside a port, block or
  register driver; ``test_mode``, which an input under case analysis leaves without a port buffer, gets one.

The tables, from the stage's own sessions on ``top_route_8``'s extracted wires (2,564 detector inputs):

====================  =============  ===============  =============
input buffer          func FF hold   shift FF hold    func SS setup
====================  =============  ===============  =============
as routed             -3.67 ps (35)  -12.87 ps (926)  +26.91 ps
BUFx2 on every one    -3.67 ps (35)  -12.87 ps (926)  +11.40 ps
HB1xp67 on every one  -0.94 ps (2)   -10.13 ps (294)  -71.41 ps
HB2xp67 on every one  +8.29 ps       -0.90 ps (2)     -89.10 ps
====================  =============  ===============  =============

Each figure is the worst input, with the count below 0 ps in brackets. Against BUFx2, HB1xp67 adds 9.6 ps of
hold at FF on average for 32.6 ps of setup at SS, and HB2xp67 19.4 ps for 50.3 ps. Shift hold at FF is 9.19 to
9.20 ps below functional hold at FF at every input: the shift mode's reference register, picked nearest the mean
clk_scan arrival, stands that much earlier against the detector pin registers than the functional one, while the
pin registers lead the mean by about 45 ps at FF in both modes. The hold session swapped 922 buffers to HB1xp67
and 461 to HB2xp67; 3 inputs have no cell that meets hold in both modes and leaves setup (``det_xi_sample[102]``,
``det_xq_dec[15]``, ``det_yq_dec[37]``, at most 0.9 ps short in shift). Functional hold then took 37 delay cells
(``top_eco_3``: 175) and shift hold none.

The slew repair after ``repair_design`` made 163 changes in its first round (51 buffers, the rest stronger
drivers), and the stage added 338 cells in all (``top_eco_3``: 425). The detailed route of the whole top went
from 28,495 violations after pass 0 to none after pass 15, where the router stopped; the stage took 76 minutes
on eight threads. The final reports and the whole sign-off run, ``signoff run signoff/mlse_top.toml --record``
from the main checkout, so that the locked limits were compared (30 minutes)::

    SIGNOFF FAIL mlse_top (not signed off): 27 passed; failed: slack; open: electrical

``slack`` fails on its own bookkeeping: the pending row for ``output_setup/func/SS`` covered nothing, since every
output now meets setup. The misses:

======================  ============================================================================================
item                    figure
======================  ============================================================================================
setup/func/SS           -2.3 ps, ``det_xq_sample[240]`` to ``u_south_xq.det_sample[240]_reg/D``, 1 endpoint: the
                        table gave it +6.6 ps with HB1xp67, and the new route took 8.9 ps
hold/func/FF            -3.5 ps, ``u_south_yi.det_sample[342]_reg`` to ``u_spine_det_yi.q[471]_reg/D``, 2 endpoints
                        (the same in shift, and -1.0 ps on one at TT in both modes)
slew/SS                 3 pins, worst 356 ps at ``wire14960/A``; two update pin registers' inputs, each 126 um from
                        its AND2x2 in the spine, at 355 ps and 326 ps
======================  ============================================================================================

The detector inputs meet hold at every corner in both modes (``top_eco_3``: -7.8 ps on 668 at FF in shift), every
scan output meets setup, and so does every register path at SS. The two hold misses are hops whose launching pin
register also drives a hold chain: the slew repair, which ran after the hold sessions, put a buffer beside the
register, and the lighter load made the hop's other branch faster. Passing: port skew 46.7 ps at SS (limit
47.1), clock slew 55.3 ps at TT, IR drop 1.08% VDD, 1.23% VSS and 0.59% VDDA, 372.7 mW at TT; ``routing`` (0
violations, 0 shorts), ``drc`` and ``lvs``.

The run from the main checkout read ``SIGNOFF FAIL`` on the stale pending row alone. With ``signoff/pending``
rewritten for this database, the whole run again, in a second checkout of the same commit (where the locked
limits are not at hand, so ``lock`` is not applicable; it passed in the first run)::

    SIGNOFF OPEN mlse_top (not signed off): 27 passed; open: slack, electrical

Own checks on this database (``make check-scan-top check-flat check-vt check-pll-layers``):

- scan flush: ``PASS 8 chains of 3737 to 3742 flops``, 7,684 shift cycles in 273 s;
- SLVT share: ``PASS SLVT share 12.64 %, limit 35 %``;
- layers over the PLL: ``PLL LAYERS PASS: no shape below M7 over u_pll``;
- flat timing, both netlists with each partition's SPEF by ``-path``, one corner and mode a session, now with the
  clock gates' enable condition taken off in shift (``flow/checks/flat_timing.tcl``) and the forwarded clock
  ports not counted as data endpoints:

  ==============  ====================================  ====================================
  scene           setup WNS                             hold WNS
  ==============  ====================================  ====================================
  SS functional   -1.53 ps (1 endpoint, clk_core)       +1.87 ps
  SS shift        +807.6 ps (path delay)                +1.87 ps
  FF functional   +149.9 ps                             -3.54 ps (2 endpoints)
  FF shift        +861.6 ps (path delay)                -3.54 ps (2 endpoints)
  ==============  ====================================  ====================================

  The misses are sign-off's (the detector input and the two hops); in flat timing the detector input reads
  0.8 ps better. The script fails, as it must, on the three of four scenes with a miss.

``top_eco_5``: slew repaired before the hold sessions
-----------------------------------------------------

The same stage on the same database, with two changes read off ``top_eco_4``'s misses:

- The slew and capacitance repair runs in a session of its own at SS (``design``), first, so that the hold,
  setup and table sessions time the cells that it changes. Its slew targets add 75% of the limit on nets of at
  least 100 um, for the two update pin registers' nets that the new route took from under 85% to 355 ps.
- The detector inputs' setup margin in the buffer choice is 12 ps (5 ps), for the 8.9 ps that the new route took
  from one of them.

The sessions (eight threads): extraction 29 s, slew and capacitance 66 s (410 repairs, 63 of them buffers in the
first round, 313 cells added), the three tables 38 to 42 s, functional hold 70 s, shift hold 59 s, setup 62 s, and
the route 5,124 s. The buffer choice swapped 899 buffers to HB1xp67 and 454 to HB2xp67, with 4 inputs left at most
0.9 ps short of hold before the route. With the repair's stronger drivers in place, the functional hold session
found 68 endpoints at up to -37.7 ps on the detector pin registers' hops and added 59 hold buffers; read again on
the SPEF after legalization it left -15.9 ps, which the shift session then repaired with 9 more cells (the hops
are the same in both modes). The setup session found the same three scan outputs as before (-6.2 ps) and resized
5 cells, leaving ``scan_out[1]`` at -3.0 ps on the estimate. 392 cells were added in all.

==========  ===============  ===============
pass        ``top_eco_4``    ``top_eco_5``
==========  ===============  ===============
0           28,495           28,693
1           11,216           11,804
3           2,547            2,355
7           359              563
11          26               60
15          0                6
16          not run          1
==========  ===============  ===============

One marker is left: M3 spacing between VDD and the net ``_06255_`` in the strip's bottom row, at (233.63, 1.87) um.
The final reports on the extracted database: setup WNS at SS +1.91 ps, hold WNS at FF +1.75 ps, one pin over the
slew limit at SS (342 ps at ``u_south_yi.pin_upd_valid[4]_reg/D``).

The whole sign-off run from the main checkout (locked limits compared), with ``signoff/pending`` holding rows for
the marker and the slew pin, 30 minutes::

    SIGNOFF FAIL mlse_top (not signed off): 26 passed; failed: clocks; open: routing, electrical

``slack`` passes: every setup, hold, recovery and pulse-width item in both modes at SS, TT and FF. ``clocks``
failed on one item with no row: port skew at SS for clk_core, 47.6 ps at ``u_spine_det_yq.q[358]_reg`` against
47.1 ps. The register is the one that set port skew in ``top_eco_4`` (46.7 ps, clocked at 587.5 ps in both); the
new route moved the mean core register arrival from 540.9 to 539.8 ps. With that row added to
``signoff/pending``, the whole run again from the main checkout (29 minutes)::

    SIGNOFF OPEN mlse_top (not signed off): 26 passed; open: routing, clocks, electrical

==========================  =========================================================================================
item                        figure
==========================  =========================================================================================
setup, worst                +1.9 ps at SS, ``u_dim_yq/scan_out[1]`` to ``scan_out[1]``; registers +7.0 ps
                            (``det_xi_dec[37]``)
hold, worst                 +0.4 ps at FF in shift, ``det_yq_sample[436]``; functional at FF +1.7 ps, a hop from
                            ``u_south_yi.det_sample[159]_reg`` into the spine
routing                     1 M3 spacing marker, VDD and ``_06255_`` at (233.63, 1.87) um; no short, no open
slew/SS                     1 pin, 342 ps at ``u_south_yi.pin_upd_valid[4]_reg/D``
port_skew/func/SS/clk_core  47.6 ps, limit 47.1 ps
==========================  =========================================================================================

Passing: ``drc`` (the deck's sample) and ``lvs``, clock slew 55.3 ps at TT, IR drop 1.08% VDD, 1.23% VSS and
0.59% VDDA, 372.8 mW at TT. Own checks on this database, all passing: the scan flush (``PASS 8 chains of 3737 to
3742 flops``), SLVT share 12.63%, the layers over the PLL, and flat timing in all four scenes:

==============  ====================================  ====================================
scene           setup WNS                             hold WNS
==============  ====================================  ====================================
SS functional   +5.98 ps                              +19.35 ps
SS shift        +807.9 ps (path delay)                +6.14 ps
FF functional   +152.4 ps                             +1.75 ps
FF shift        +861.9 ps (path delay)                +1.75 ps
==============  ====================================  ====================================

Flat timing reads the partitions' netlists and SPEF where sign-off reads their Liberty views. Its worst setup is
a detector input (``det_xi_dec[37]``, sign-off +7.0 ps); ``scan_out[1]`` reads +6.9 ps there against sign-off's
+1.9 ps, so the partition's view is 5 ps slower than its netlist on that output.

The database is taken: every timing check meets, and the misses left are one router marker, one slew pin and
0.6 ps of port skew. Setup and hold meet with little to spare, so another route of the whole top can take some
back; the next fixes are local ones on this database rather than another full route.
