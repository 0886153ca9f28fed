Partition clock leaves split in the tree stage (trial)
======================================================

``dim_route_5`` was a trial in a separate checkout, on the placement of ``dim_route_4``, to close the partition's
clock-slew miss (95.6 ps at TT against 60 ps, six flop clock pins of bank 1's P7 clock, whose leaf net spans
52 um). Splitting that leaf by an ECO on the routed database had broken FF hold by 22 ps (``runs.rst``), so here
the split went into the clock tree stage, ahead of timing repair.

Change. After ``clock_tree_synthesis``, every buffer-driven clock net whose flip-flop clock pins spread over
more than 30 um (half-perimeter) was split in two by location, and the far group got a buffer of the same master
on the same parent net, at that group's centre. 38 nets were split, the P7 leaf among them (the
``done_index`` flip-flops moved to a buffer of their own). Before routing, the worst leaf slew on placement
estimates fell from 44 to 30.5 ps.

================================  ==============  ==============
figure (tree stage)               ``dim_route_4``  trial
================================  ==============  ==============
setup WNS at SS                   +6.77 ps        +6.71 ps
hold WNS at FF                    +5.89 ps        +5.88 ps
mean register arrival, SS / FF    292.7 / 163.3   293.4 / 163.8
hold buffers                      1,855           1,896
================================  ==============  ==============

Routing converged (no overflow, 0 markers after eight passes, 95 minutes on four threads). The ECO stage then
repaired setup from -5.5 to +8.3 ps with eight buffers and stopped in detailed routing::

    [ERROR DRT-1231] Pin beat_sample\[291\]_reg/SI does not have access point

Neither the flip-flop nor its neighbours were touched by the ECO: no new, resized or moved cell lies within
2 um of it (read on the database written just before the ECO's routing). Rerouting every net of a cell within
2 um of a changed one (1,645 nets) did not help, and neither did a second ``detailed_route`` in the same session
after removing the pin's net wire: it passed the pin but stalled at 252 violations for 60 passes, since the
router keeps state from the failed call. What served is a new session. ``flow/openroad/eco.tcl`` now writes the
pin to ``eco_access_pins.txt`` and stops, and ``flow/openroad/eco_repeat.sh`` runs the session again, which
removes the listed pins' nets' wires with the others; it fails on any other error, on an attempt that lists no
new pin and after six attempts. On this database the second attempt routed clean (911 violations after the
first pass, 0 after five).

ECO, fill, GDS, views and a whole ``signoff run`` then followed in the trial checkout (its lock check had no
locked files to compare there)::

    SIGNOFF FAIL mlse_dim (not signed off): 26 passed; failed: clocks, electrical

============================  ================  ================
figure (sign-off)             ``dim_route_4``    trial
============================  ================  ================
setup WNS at SS               +5.8 ps           +9.2 ps
hold WNS at FF                +6.1 ps           +6.5 ps
clock slew at TT              95.6 ps, 6 pins   102.1 ps, 1 pin (``g_bank[0]...cfg_noise_shift[2]_reg``)
port skew at SS               46.6 ps           61.9 ps, 20 of 1,435 port registers over 47.1
data slew                     met               0.430 ns on 4 clock-gate ``SE`` pins (limit 0.32)
============================  ================  ================

The split closed the P7 leaf but moved the slew miss to another leaf, put buffers on the port registers' branches
that raised their skew by 15 ps, and the routes that changed left four clock gates' scan-enable pins with a long
unbuffered wire.

Not taken: the leaf split stays out of the flow, and the partition and the top keep the views of
``dim_route_4``. The ECO's retry (``eco.tcl``, ``eco_repeat.sh``) is a flow fix of its own and is taken.
