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

- the detector tap's last delay buffer taken out at the end of the tree stage, after its own hold repair and before
  the one-corner hold sessions, and one delay buffer more in front of the ``clk_core_out`` output buffer, which
  hangs on a leaf of the same tree (``flow/openroad/cts_top.tcl``). Timed on sign-off's parasitics of
  ``top_route_6``, one buffer less left the detector inputs with 4.5 ps of setup at SS and cleared their hold at
  FF (``runs/top_eco_1.rst``);
- in the routing stage, the hops from the detector pin registers into the spine repaired for hold with no margin,
  the rest with 15 ps as before (``flow/openroad/route_top.tcl``).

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
spine; the stage stops above 30.

Where the buffer comes out
--------------------------

The first try of ``top_route_8`` took the buffer out at the start of the routing stage instead. The tree stage
then left the tap at four buffers, and its fast-corner session put 1,824 delay cells on the detector inputs, as in
``top_route_7``, whose detailed route failed on them in the strip's bottom rows; ``top_cts_3``, with the buffer
out, had needed 109. The try was stopped there, in the routing stage's global route. The buffer now comes out at
the end of the tree stage, after its two-corner repair and before the one-corner sessions.

The routing stage's hold repair reads global-route parasitics. In a scratch session on the tree database of
``top_route_6`` with the buffer taken out (the routing stage's settings, global route only, six threads), hold at
FF on those parasitics stood as follows:

=====================  ==================  =====================================
slack below            endpoints at FF     of them from detector pin registers
=====================  ==================  =====================================
0 ps                   376                 340
5 ps                   793                 646
10 ps                  1,280               992
15 ps                  1,814               1,284
=====================  ==================  =====================================

On sign-off's parasitics of the routed ``top_route_6``, whose routing stage had added only 7 hold buffers to that
tree, 15 of those hops missed with the buffer out (``runs/top_eco_1.rst``). With the stage's 15 ps margin that would
have bought about a thousand hold buffers on the hops, so they are repaired with no margin first and then set
aside while the rest get the 15 ps.

``top_route_8``
---------------

``make top-finish`` from the top's floorplan, on the partition views of ``dim_route_6``, four threads for
placement and eight for the tree and routing stages. Placement took 761 s and came out as in ``top_route_7``
(the same 6,744 cells spread in 1,497 rows before the tree).

Tree stage (374 s and two one-corner sessions of about 20 s):

=======================================================  ===============  ===============
figure                                                   ``top_route_6``  ``top_route_8``
=======================================================  ===============  ===============
hold buffers in the tree stage's repair                  1,471            1,478
cells of hold chains lifted out of the strip             1,198            1,213
detector tap delay buffers after the balance             4                4, then 3
detector pin registers ahead of the mean at FF, SS       36.9, 75.4 ps    47.1, 93.1 ps
delay cells, fast-corner session (detector, AXI inputs)  231              109
setup WNS at SS after the sessions (estimates)           +25.0 ps         +2.4 ps
hold WNS at FF after the sessions (estimates)            -35.4 ps         -49.3 ps
=======================================================  ===============  ===============

The hold misses after the tree are the hops from the pin registers, which lost the buffer's 14 ps after the
stage's repair; the routing stage repairs them.

Routing stage (3,148 s, eight threads):

=======================================================  ===============  ===============
figure                                                   ``top_route_6``  ``top_route_8``
=======================================================  ===============  ===============
overflowed g-cells after 30 global routing passes        26               0
port buffers moved back to their pins                    304              324
cells of hold chains lifted out of the strip             778              1,069
setup WNS at SS after repair (global-route parasitics)   +22.3 ps         +21.5 ps
hold WNS at FF after repair (global-route parasitics)    -12.1 ps         +6.0 ps
=======================================================  ===============  ===============

The hops from the pin registers, repaired first with no margin, ended with the rest at +6.0 ps at FF on
global-route parasitics.

Detailed route (4,374 s, eight threads), violations after each pass:

========  ===============  ===============
pass      ``top_route_6``  ``top_route_8``
========  ===============  ===============
0         29,549           27,315
1         13,546           11,186
2         12,811           10,613
3         5,643            2,531
4         3,967            1,205
5         3,123            646
6         2,569            568
7         2,327            390
8         1,952            320
9         1,667            261
10        1,213            144
11        894              65
12        676              42
13        514              42
14        400              7
15        338              2
16        318              2
========  ===============  ===============

The two markers left are on M3 over supply rails: a spacing marker between VDD and ``dim_det_sample[1851]`` at
(217.43, 64.53) um and a short between VSS and ``net22794`` at (195.93, 138.78) um. The column beside the
south-west partition's pins, which held all 318 markers of ``top_route_6``, holds none.

Final reports (one corner a session, extracted, ``flow/openroad/report_final_top.tcl``):

==========================================  ===============  ===============
figure                                      ``top_route_6``  ``top_route_8``
==========================================  ===============  ===============
setup WNS at SS, clk_core                   +6.9 ps          -6.2 ps (3 scan outputs)
hold WNS at FF, clk_core                    -13.6 ps         -17.5 ps
hold TNS at FF                              -4,727 ps        -144 ps
clk_core_out from the mean at SS, FF        +7.9, +1.4 ps    +14.4, +4.4 ps
partition registers from the top's mean,    +21.6 ps         +23.8 ps
FF, worst
==========================================  ===============  ===============

Sign-off
~~~~~~~~

``signoff run signoff/mlse_top.toml --record``, first with the pending rows of ``top_route_6b``, 20 minutes::

    SIGNOFF FAIL mlse_top (not signed off): 23 passed; failed: drc, slack, electrical; open: routing, lvs

``drc`` and ``electrical`` failed on pending rows that no longer named a miss (the deck's sample found no
marker, and no pin breaks the capacitance limit), and ``slack`` on a miss that no row named, the scan outputs'
setup. With ``signoff/pending`` rewritten for this run, the whole run again, 23 minutes::

    SIGNOFF OPEN mlse_top (not signed off): 24 passed; open: routing, lvs, slack, electrical

``levels`` passes now that the partition reads SIGNOFF PASS. The misses:

===========================  ======================================================================================
check                        miss
===========================  ======================================================================================
``routing``                  M3 spacing, VDD and ``dim_det_sample[1851]`` at (217.43, 64.53) um; M3 short, VSS and
                             ``net22794`` at (195.93, 138.78) um
``lvs``                      the same short
``slack`` output setup       ``u_dim_yq/scan_out[6]`` to ``scan_out[6]`` -6.2 ps at SS, 3 of 1,006 outputs
``slack`` functional hold    FF -17.5 ps, 57 endpoints: 21 hops from the Y-Q and X-Q detector pin registers (11
                             from ``det_sample``, 10 from ``det_dec`` registers; worst into an update pin register's
                             SI), and detector inputs up to -2.8 ps; TT -1.0 ps on 2 detector inputs
``slack`` shift hold         detector inputs only: FF 948 endpoints, TT 426, SS 133, worst -13.1 ps at TT
                             (``det_yq_dec[37]``); the AXI inputs pass, +2.9 ps at FF (-27.5 ps in ``top_route_6``)
``electrical`` slew          74 pins at SS, worst 391 ps at ``u_south_yi.pin_upd_record[171]_reg/D``, whose AND gate
                             stands in the spine at y = 130 um, 125 um from the register
===========================  ======================================================================================

Passing figures: setup at SS on registers +26.9 ps (``det_yi_sample[209]``), clock slew 55.0 ps at TT, port
skew 46.9 ps at SS against 47.1, IR drop 1.08% VDD, 1.24% VSS and 0.59% VDDA, 373 mW at TT.

Own checks on ``top_route_8``: the scan flush of eight chains of 3,737 to 3,742 flops passes, the SLVT share is
12.66% over both levels (15.41% in the partition), no shape below M7 lies over the PLL. The flat timing
script fails: in the functional mode setup at SS +0.14 ps and hold +1.6 ps, hold at FF -17.5 ps on 28
endpoints, and the two forwarded clock ports counted as unconstrained at every corner; its shift mode reads
hold 247 to 428 ps short on 2,633 to 2,655 endpoints, the blind spot described in ``runs/top_route_3.rst``.

The ECO stage then ran on this database (``top_eco_3``, ``runs/top_eco_1.rst``), and the finish stage now reads
its result. The pending rows of this run were::

    mlse_top:routing:rules/*           2 router markers after the detailed route's passes 0 to 16 (top_route_8): an M3 spacing marker between VDD and dim_det_sample[1851] at (217.43, 64.53) um and an M3 short between VSS and net22794 at (195.93, 138.78) um, both on a supply rail under a signal wire; the router took 27,315 violations after pass 0 to 2 after pass 16
    mlse_top:routing:shorts           1 short, VSS to net22794 on M3 at (195.93, 138.78) um, the router's short marker of the same detailed route (top_route_8)
    mlse_top:lvs:shorts               1 short, VSS to net22794, from the same short marker (top_route_8)
    mlse_top:slack:output_setup/func/SS  3 scan outputs miss setup at SS by up to 6.2 ps (u_dim_yq/scan_out[6] to scan_out[6]); the partitions' scan outputs cross the strip to the south pins with no repair after routing, which read them +25 ps at global route (top_route_8)
    mlse_top:slack:hold/*             functional: 57 endpoints at FF, up to -17.5 ps on 21 hops from the Y-Q and X-Q detector pin registers (the worst into an update pin register's SI) and up to -2.8 ps on detector inputs, 2 at TT (-1.0 ps); shift: the detector inputs, 948 endpoints at FF, 426 at TT and 133 at SS, up to -13.1 ps, since in shift the inputs are timed from the nearest clk_scan register and only the functional mode's hold was repaired on the routed top (top_route_8)
    mlse_top:electrical:slew/*        74 pins over 320 ps at SS, worst 391 ps at u_south_yi.pin_upd_record[171]_reg/D: update pin registers in the strip fed over long wires from the spine stages, and the root gate's SE pin (352 ps), repaired on global-route parasitics only (top_route_8)

Not run: the partition's own checks other than its scan flush and SLVT share.
