Runs
====

One row per run that reached a stage of the flow. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
28 ps of setup uncertainty and scan flip-flops; before the clock tree the clocks are ideal and the parasitics are
placement estimates. Routed rows are extracted with the platform's rules, ``dim_route_3`` and ``dim_route_4`` after the ECO stage.
Figures that rest on the table macro's typical-only Liberty or on the partition's placed abstract are estimates.

=====================  =========  ========  ========  ==========  ========  =====  ==================  ========
run                    stage      WNS ps    TNS ps    hold ps     overflow  DRC    area                commit
=====================  =========  ========  ========  ==========  ========  =====  ==================  ========
``dim_place_1``        placed     -6.6      -96.5     +11.6       n/a       n/a    116.9 x 105.6 um    e5385ef
``top_place_1``        placed     -49.2     -848      +19.2       n/a       n/a    346.0 x 247.1 um    e5385ef
``top_place_2``        placed     -81.3     -11,250   +15.3       n/a       n/a    346.0 x 247.1 um    38f9871
``top_place_2`` (a)    placed     -16.1     -18.4     +15.3       n/a       n/a    346.0 x 247.1 um    e6d0760
``dim_place_2``        placed     -9.9      -66.2     +13.0       n/a       n/a    116.9 x 105.6 um    e6d0760
``dim_cts_1``          cts        +7.1      0         +2.2 (FF)   n/a       n/a    116.9 x 105.6 um    636bdd6
``dim_route_1``        global     -226.5    -5,088    -48.5 (FF)  0         n/a    116.9 x 105.6 um    636bdd6
``top_place_3``        placed     +8.2      0         +19.1       n/a       n/a    346.0 x 247.1 um    bf4f46a
``dim_route_2``        routed     +1.7      0         +8.5 (FF)   0         0      116.9 x 105.6 um    6fca496
``dim_route_3``        routed     +14.6     0         +6.8 (FF)   0         0      116.9 x 105.6 um    6dc4b83
``dim_route_4``        routed     +5.8      0         +6.1 (FF)   0         0      116.9 x 105.6 um    3aefd97
``top_cts_1``          cts        -75.7     -14,227   -8.0 (FF)   yes (b)   n/a    346.0 x 247.1 um    762ef8d
``dim_route_5`` (c)    routed     +6.7      0         +5.9 (FF)   0         0      116.9 x 105.6 um    none
``top_cts_2``          cts        -1.9      -1.9      +15.4 (FF)  n/a       n/a    346.0 x 247.1 um    74f6406
``top_route_1``        global     +10.9     0         +1.0 (FF)   0 (d)     n/a    346.0 x 247.1 um    74f6406
``top_route_2`` (e)    detailed   +11.1     0         +2.4 (FF)   0 (d)     2708   346.0 x 247.1 um    8c14467
``top_route_3`` (f)    routed     -14.9     -94.6     -12.6 (FF)  0 (d)     22183  346.0 x 247.1 um    2b1d6f6
``top_route_4`` (g)    global     n/a       n/a       n/a         3079      n/a    366.0 x 261.4 um    none
``top_route_5`` (h)    routed     -272.1    -776.7    -15.2 (FF)  19 (i)    1976   346.0 x 247.1 um    see (h)
``top_route_6`` (j)    routed     +6.9      0         -13.6 (FF)  26 (k)    318    346.0 x 247.1 um    see (j)
``top_route_7`` (l)    detailed   +17.6     0         -13.9 (FF)  0         8952   346.0 x 247.1 um    728e358
``top_route_6b`` (m)   routed     +6.9      0         -13.6 (FF)  26 (k)    318    346.0 x 247.1 um    see (m)
``top_eco_1`` (n)      detailed   +1.6      0         +2.0 (FF)   n/a       14536  346.0 x 247.1 um    985c9a2
``dim_route_6`` (o)    routed     +5.8      0         +3.8 (FF)   0         0      116.9 x 105.6 um    see (o)
``top_eco_2`` (p)      detailed   +1.6      0         +2.0 (FF)   n/a       912    346.0 x 247.1 um    d3b4212
``top_cts_3`` (q)      cts        +8.0      0         -27.9 (FF)  58        n/a    346.0 x 247.1 um    none
``top_route_8`` (r)    routed     -6.2      -13.5     -17.5 (FF)  0         2      346.0 x 247.1 um    see (r)
``top_eco_3`` (s)      routed     -33.0     -289.8    -7.8 (FF)   n/a       0      346.0 x 247.1 um    see (s)
``top_eco_4`` (t)      routed     -2.3      -2.3      -3.5 (FF)   n/a       0      346.0 x 247.1 um    see (t)
``top_eco_5`` (u)      routed     +1.9      0         +0.4 (FF)   n/a       1      346.0 x 247.1 um    see (u)
``top_route_9`` (v)    detailed   +21.5     0         +6.0 (FF)   0         2      346.0 x 247.1 um    see (v)
``top_eco_6`` (w)      routed     +0.5      0         +1.9 (FF)   n/a       0      346.0 x 247.1 um    see (w)
``dim_route_7`` (x)    routed     +4.0      0         +5.9 (FF)   0         0      116.9 x 105.6 um    5e0bb9a
``top_route_10`` (y)   detailed   +25.2     0         +2.2 (FF)   0         83     346.0 x 247.1 um    106d713
``dim_route_8`` (z)    routed     -7.5      -9.1      +3.9 (FF)   0         0      116.9 x 105.6 um    f5d384f
``top_route_11`` (aa)  detailed   +25.0     0         +4.6 (FF)   0         2384   346.0 x 247.1 um    f5d384f
``top_eco_8`` (ab)     routed     +4.4      0         -1.7 (FF)   n/a       87     346.0 x 247.1 um    8db53d3
``top_route_12`` (ac)  global     +15.0     0         +8.9 (FF)   256       n/a    346.0 x 247.1 um    8e88aa2
``top_eco_9`` (ad)      detailed   n/a       n/a       n/a         n/a       860    346.0 x 247.1 um    2314772
``top_route_13`` (ae)  global     +24.2     0         +7.6 (FF)   0         n/a    346.0 x 247.1 um    84bdb70
``top_eco_10`` (af)     detailed   n/a       n/a       n/a         n/a       970    346.0 x 247.1 um    84bdb70
``top_eco_11`` (ag)    routed     -2.0      -2.0      -1.3 (FF)   n/a       630    346.0 x 247.1 um    8b17922
=====================  =========  ========  ========  ==========  ========  =====  ==================  ========

(a) The database of ``top_place_2`` timed again with the functional SDC of e6d0760, which holds ``scan_en``
low (``flow/openroad/report_timing.tcl``).

(b) 3,232 overflowed g-cells in the router's congestion report when it was stopped; no detailed route.

(c) A trial in a separate checkout, not committed: clock leaves split in the tree stage. Figures are the tree
stage's. Its ECO first stopped on a router error; with the ECO retry of 186e145 it routed clean, and its whole
sign-off run failed ``clocks`` and ``electrical`` (``dim_route_5.rst``).

(d) After 30 passes with the layer derating of ``flow/openroad/route_top.tcl``. Timing after repair at global
route, two corners in one session, with the detector inputs' hold left to the one-corner sessions. Detailed
routing stopped at pin access on the PLL's ``ref_clk`` (``top_route_1.rst``).

(e) The detailed router's violations after sixteen passes (eleven in the first attempt, then the same run again
to pass 15), when it was stopped, no longer converging; timing is that of the global route after repair
(``top_route_1.rst``, ``top_route_3.rst``).

(f) Detailed routing bounded to passes 0 to 2, markers left in the layout; timing from the final report on the
extracted SPEF, one corner a session. The route ran on the stage scripts of bd4965d, the finish on those of
2b1d6f6 (``top_route_3.rst``).

(g) A trial in a separate checkout, not committed: the spine 130 um wide, so that the 1.4:1 outline gives a
36.4 um strip. Three threads. The tree stage gave +11.8 ps setup at SS and 1,353 hold buffers (2,444 in
``top_cts_2``), but global routing left 3,079 overflowed g-cells after 30 passes, nearly all at the west
channel's mouth (x 80 to 140 um, y 100 to 180 um). Not taken.

(h) The strip relieved (no port buffers on the update outputs, hold chains moved up into the spine), the M7
straps shifted and the bumps fed as 12 um pads; detailed routing bounded to passes 0 to 7. Timing from the final
report on the extracted SPEF; the five setup misses are moved hold chains whose scan flop drives the long wire alone
(``top_route_5.rst``). Its scripts are those of the commit that adds ``top_route_5.rst``.

(i) 19 g-cells after 30 passes, on the south partitions' corners beside the spine; the stage allows 20.

(j) Repeaters after each move of hold chains, 60 ps of functional hold margin on the AXI inputs, the partitions'
M8 pairs, the M9 pairs shifted and bump columns beside each partition's centre line; detailed routing bounded to
passes 0 to 16. Timing from the final report on the extracted SPEF; the hold misses are the detector inputs. The
same flow on the old grid, bounded to pass 20, rose from 282 markers after pass 16 to 1,540 after pass 17 and was
stopped; a first try with M7 straps of the partitions' own overflowed 404 g-cells and was stopped
(``top_route_6.rst``). Its scripts are those of the commit that adds ``top_route_6.rst``.

(k) 26 g-cells after 30 passes, on the south-west partition's lower corner; the stage allows 30.

(l) A trial on the branch ``top-route-7-trial``, not in the main flow: the partitions' M7 straps after placement,
room beside the partition pins, spaced hold chains, 100 ps of AXI hold margin and the VDDA strap's ends. Timing is
that of the global route after repair; the markers are those after pass 10, when the route was stopped, nearly
all in the strip's bottom rows among the detector inputs' delay cells (``top_route_7.rst``).

(m) The routed database of ``top_route_6`` taken through the finish stage that adds the partitions' M7 straps and
carries the VDDA strap past its via arrays (``top_route_7.rst``). Its scripts are those of the commit that adds
``top_route_7.rst``.

(n) The ECO stage on the routed database of ``top_route_6`` (``make top-eco``): the detector tap one delay buffer
shorter, hold at FF repaired in each mode with one corner loaded, slew repaired, the cells beside the south-west
partition's pins spread, and the whole top routed again in detail. Timing is the ECO session's estimate before
its detailed route (extracted old nets, estimated new ones); the markers are the router's violations after pass
6, when the third route of the stage was stopped (``top_eco_1.rst``). Not read by the finish stage.

(o) The partition's ECO splits the two routed clock leaves whose flop clock pins broke the slew limit. First a
trial on the branch ``dim-route-6-trial``; then merged into the main flow, where the ECO from the committed
scripts wrote the same database byte for byte and the whole sign-off run read SIGNOFF PASS (``dim_route_6.rst``).
The commit is the one that adds ``top_route_8.rst``.

(p) The ECO stage without the spreading, on the same database; timing as in (n); the markers are the router's
violations after pass 15, the last pass ended when this row was written (``top_eco_1.rst``). Not finished, not
signed off, not read by the finish stage.

(q) A trial of the tree stage in a separate checkout, on the placement of ``top_route_6`` and the partition views
of ``dim_route_4``: room beside the partition pins, and the detector tap's last delay buffer taken out right after
its balance. Timing is the tree stage's summary after its one-corner hold sessions (placement parasitics); the
overflow is that of the routing stage's global route, which stopped on it (``top_route_8.rst``).

(r) The top rebuilt from its floorplan on the partition views of ``dim_route_6``: room beside the partition pins,
spaced hold chains, 100 ps of AXI hold margin, the detector tap one buffer shorter after the tree's repair, and
the hops from the detector pin registers repaired at global route with no margin. Timing from its whole sign-off
run; the setup misses are three scan outputs (registers +26.9 ps), and the markers those after pass 16
(``top_route_8.rst``). Its scripts are those of the commit that adds the sign-off section of ``top_route_8.rst``.

(s) The ECO stage on the routed database of ``top_route_8``: functional hold at FF repaired on extracted
parasitics, the detector inputs left out of the shift repair, slew repaired, and the whole top routed again.
Timing from its whole sign-off run, whose hold WNS is the detector inputs' in shift (functional: -1.8 ps); the
setup misses are detector inputs behind the ECO's delay cells (``top_eco_1.rst``). The finish stage reads this
database. Its scripts are those of the commit that adds the ``top_eco_3`` section of ``top_eco_1.rst``.

(t) The ECO stage on the routed database of ``top_route_8`` with the detector inputs' buffers chosen from three
one-corner timing tables instead of delay cells, a setup session at SS and a slew repair after ``repair_design``.
Timing from its whole sign-off run: the setup miss is one detector input, the hold misses two hops from detector
pin registers into the spine (``top_eco_1.rst``). Its scripts are those of the commit that adds the
``top_eco_4`` section of ``top_eco_1.rst``.

(u) The same stage with the slew and capacitance repair moved ahead of the hold sessions, a second slew target on
nets of at least 100 um, and 12 ps of setup margin in the detector inputs' buffer choice. Timing from its whole
sign-off run, every mode and corner met (the hold WNS is a detector input in shift); the marker is the router's
last, after pass 16 (``top_eco_1.rst``). The finish stage reads this database. Its scripts are those of the
commit that adds the ``top_eco_5`` section of ``top_eco_1.rst``.

(v) The rebuild (``rebuild_1``) of the routing stage and detailed route of ``top_route_8`` from the committed
scripts, the detailed route on 14 threads. Timing is that of the global route after repair, as in
``top_route_8`` (setup at SS +21.45 ps, hold at FF +5.97 ps); the detailed route had the same violations after
every pass and the same two markers (``top_eco_6.rst``). Its scripts are those of the commit that adds ``top_eco_6.rst``.

(w) The ECO stage on ``top_route_9`` with a session that moves port registers beyond 43 ps from the mean core
arrival to a leaf nearby before the route (one moved). Timing from the final reports on the extracted database;
the router ended clean after pass 13 (``top_eco_6.rst``). The finish stage reads this database. Its scripts are
those of the commit that adds ``top_eco_6.rst``.

Records: ``dim_place_1.rst``, ``top_place_1.rst``, ``top_place_2.rst``, ``top_place_3.rst``, ``dim_cts_route_1.rst``, ``dim_route_2.rst`` (also ``dim_route_3`` and ``dim_route_4``), ``top_cts_1.rst``, ``top_cts_2.rst``, ``top_route_1.rst``, ``top_route_3.rst``, ``top_route_5.rst``, ``top_route_6.rst``, ``top_route_7.rst``, ``top_eco_1.rst``, ``top_route_8.rst``, ``dim_route_5.rst``, ``dim_route_6.rst``, ``checks_1.rst``,
``bank_count.rst``, ``mutants_1.rst``, ``patch_trial_1.rst`` (the patch stage's trials and the rebuild ``rebuild_1``),
``top_eco_6.rst`` (the rebuilt top's routing stages and ECO).

(x) The partition laid out again on a new machine with ``scan_en`` timed in shift and its hold repaired after
the tree (``flow/openroad/cts_shift.tcl``), 12 threads for the tree, routing and ECO. Timing from its whole
sign-off run, which failed ``clocks`` on port skew (48.85 ps) and clock slew (66.0 ps) (``top_eco_7.rst``).

(y) The top laid out again with the RTL of eeffbf9, the forwarded clocks as the detector and AXI budgets'
reference and ``scan_en`` timed in shift, on ``dim_route_7``. Timing is that of the global route after repair;
the markers are the detailed route's after pass 16. Its ECO (``top_eco_7``) was routing when this table was
written (``top_eco_7.rst``).

(z) The partition laid out again on a new machine with 2.7 ns outside on its ``scan_en`` in shift, port
registers moved to earlier leaves in the ECO and clock leaves split from 62 ps at SS. Timing from its whole
sign-off run, which failed ``slack`` on two setup endpoints; port skew 41.05 ps and clock slew 59.75 ps pass
(``dim_route_8.rst``).

(aa) The top laid out again on ``dim_route_8``, its routing stage's detailed route stopped after pass 4, whose
wires serve only the ECO's extraction. Timing is that of the global route after repair; the markers are the
detailed route's after pass 4. Its ECO (``top_eco_8``) was routing when this table was written
(``top_eco_8.rst``).

(ab) The ECO of ``top_route_11``: its detailed route of the whole top (5,683 s) left 87 markers. The final
reports read setup WNS +4.41 ps at SS and hold WNS +0.88 ps at FF in the functional mode; the hold figure in the
row is sign-off's (``--only slack,clocks,electrical,routing``), in shift at FF on 6 detector inputs. The run also
missed the slew limit on 3 pins and shift port skew at ``u_clkgen.run_synced_reg`` (``top_eco_8.rst``); each miss has a row in ``signoff/pending``.

(ac) The top built again with the RTL of 888f4c5. Global routing overflowed on 256 g-cells, by one or two tracks,
in the strip's corners by the south partitions, which a global route of the tree stage's database shows as well
and one of the placed database does not. With the stage's limit raised to 300 its repairs took 13,226 s, slowed
by incremental global routing in the congestion; the figures are those after repair (``top_route_12.rst``). Its
detailed route and ECO are ``top_eco_9``.

(ad) The ECO of ``top_route_12``. The routing stage's detailed route stopped after pass 0 (2314772). The ECO's
detailed route of the whole top took 3 hours 43 minutes and left 860 markers, 675 of them in the strip's corner
under ``u_dim_yq``; the stage's check then stopped on five wire shapes below M7 inside a partition, and no
database was written, so there is no extraction, final report or sign-off run (``top_eco_9.rst``).

(ae) The top built again with the RTL of 888f4c5 and the flow of 84bdb70, on the partition rebuilt as
``dim_route_8`` on a new machine: each scan chain runs through its detector pin registers last, and the tree
stage's hold repair takes the HB4xp67. The tree stage put 369 delay cells into the strip's two corners, against
828, and global routing left no overflowed g-cell in 2 minutes 47 seconds; the routing stage took 1,983 s. The
figures are those after the stage's repairs, on global-route parasitics (``top_route_13.rst``).

(af) The detailed route and ECO of ``top_route_13``. The routing stage's pass 0 left 29,753 markers with every
net wired and no wire below M7 inside a partition; the ECO's one-corner sessions ran on its extraction
(``top_eco_10.rst``). The ECO's route of the whole top had 970 violations after pass 12 of 16 and had not
finished when recorded; the figure is that of pass 12.

(ag) The partition and the top rebuilt from an empty build folder at 8b17922 on a new machine; the routing
stage equals ``top_route_13``'s. The ECO adds leaf buffers of their own for three late port registers and for
two AXI registers on a net that feeds clock buffers. Its route of the whole top left 630 markers after pass 16,
626 of them in the spine at the channel between the partitions. Timing is sign-off's, extracted; its whole run
after the partition's own reads SIGNOFF OPEN on routing, drc, lvs, slack, clocks, electrical and levels, with
``record`` passing, 374.6 mW at TT and an IR drop of 1.19% (``top_eco_11.rst``).
