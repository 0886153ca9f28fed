Partition clock leaves split in the ECO
=======================================

``dim_route_4`` is signed off but for one check: six flop clock pins read up to 95.6 ps of slew at TT against
the 60 ps limit (``clocks``, ``slew/func/TT``). ``dim_route_6`` is a trial of a fix in the partition's ECO
stage, first run in a separate checkout on a copy of the partition's build (branch ``dim-route-6-trial``,
6829884), then taken into the main flow (see "Taken" below).

Cause
-----

Sign-off's timing scripts on ``dim_route_4``'s parasitics, slew at every flop clock pin (scratch script, not
kept):

===========================================  ========  ========
pin                                          TT        SS
===========================================  ========  ========
``done_index[12]_reg/CLK`` and three more    95.6 ps   101.4 ps
``done_index[20]_reg/CLK``, ``[21]``         83.9 ps   89.7 ps
next highest flop, ``cfg_noise_shift[2]``    53.2 ps   67.2 ps
===========================================  ========  ========

The six flops hang on two leaves of the banks' P7 clocks, each a BUFx12 whose other sinks stand within 15 um of it in x
and whose two to four ``done_index`` flops stand 32 to 38 um east of it. The slew there is the wire's, and SS
reads it only 6% above TT. Distance alone does not pick them: 18 other leaves have a sink farther than 30 um
(Manhattan) from their buffer and pass.

Change
------

The ECO session finds the flop clock pins over 75 ps of slew at SS and gives each leaf's such flops a BUFx4 of
their own at their centre, fed from the same leaf; the new and changed nets are routed again. The session now
sets up placement estimates before it reads the SPEF, so that the nets it makes have parasitics: without them
the repair reported no parasitics at all on changed nets (EST-0027), and after a new net a later
``repair_design`` stopped on an inconsistent parasitics state (EST-0104) until the estimates were made again.

Result
------

Two leaves split (four and two flops), 11 cells added, 26 nets routed again, no router marker. Whole sign-off
run of the trial's partition: FAIL only on ``clocks``, whose one failing item says that nothing fails under the
pending row for clock slew any more. The lock comparison did not run, since the separate checkout has no locked
limits beside it.

===================================  ===============  ===============
figure                               ``dim_route_4``  ``dim_route_6``
===================================  ===============  ===============
flop clock slew at TT, worst         95.6 ps (6)      53.3 ps (0)
setup WNS at SS                      +5.8 ps          +5.8 ps
hold WNS at FF                       +6.1 ps          +3.8 ps
port skew at SS                      46.6 ps          46.6 ps
===================================  ===============  ===============

The partition's timing views change with it (SS ``max_clock_tree_path`` 342.7 to 349.1 ps; 7,738 lines of the
SS view differ), and the top is built from those views from its floorplan on, so taking it means rebuilding the
whole top.

Taken
-----

The branch was merged into the flow of the top's next rebuild (``top_route_8``). ``make dim-abstract`` on a copy
of the trial's partition build reran the ECO from the committed scripts (four threads, 38 minutes) and wrote an
``eco.odb`` byte for byte equal to the trial's, so the finish stage, the final reports and the views did not run
again. The committed script differs from the one the trial's stamp was taken from in comments only.

Whole sign-off run, ``signoff run signoff/mlse_dim.toml --record``, with the pending row for clock slew taken
out, 6 minutes::

    SIGNOFF PASS mlse_dim: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=========================================  ====================================================
item                                       ``dim_route_6``, main flow
=========================================  ====================================================
``clocks`` slew/func/TT                    53.255 ps (at most 60), 0 of 5,366 pins over
``clocks`` port_skew/func/SS/clk_core      46.574 ps (at most 47.059), 0 of 1,435 over
``slack`` setup/func/SS                    +5.808 ps
``slack`` hold/func/FF                     +3.772 ps, ``done_entry[74]_reg`` to ``done_entry[137]_reg/SI``
``ir`` drop/VDD                            0.281% (at most 0.5)
``size`` cells                             29,423 buffers and ties aside (at most 78,000)
``power``                                  84.2 mW
=========================================  ====================================================

