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

Neither the flip-flop nor its neighbours were touched by the ECO, and its net was not rerouted. Pin access alone
on the database before the ECO's routing found the access point; the routed wire of the route stage joins the
pin's M2 shape away from it. Destroying that net's wire let the router pass the point of failure. The fix belongs
in ``flow/openroad/eco.tcl`` (reroute a net whose wire meets a pin away from its access point), which was not
written in this session.

Not taken: the trial has no ECO, GDS, views or sign-off run, and the top is built on the views of
``dim_route_4``. The partition's clock-slew miss stays in ``signoff/pending``.
