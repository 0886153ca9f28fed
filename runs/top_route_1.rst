Top routing, first run
======================

``top_route_1`` (``flow/openroad/route_top.tcl`` of 74f6406 and the changes below), on the clock tree of
``top_cts_2``, eight threads.

Global route
------------

With a layer derating of 0.25 on M2 to M7, the first three passes left 2,652 overflowed g-cells (a diagnostic
run with ``-allow_congestion``), and the router had not cleared them after 23 more passes. Nearly all lay at
the spine's two lower corners, x 100 to 125 um and 220 to 240 um, y 20 to 40 um, where the south partitions'
lowest pins meet the bits that turn from the strip into the spine::

    violation type: Horizontal congestion
        comment: capacity:15 usage:19 overflow:4
        bbox = (222.3000, 32.4900) - (222.8700, 33.0600)

Overall use was 23 to 30% per layer, so the derating was lowered to 0.15 on M2, 0.1 on M3 and 0.05 from M4 up.
A diagnostic run then left 17 overflowed g-cells after ten passes, the last of them on a partition's corner,
where the partition's obstruction leaves a g-cell two tracks. The stage now allows 30 passes and then goes on
with up to 20 overflowed g-cells; this run reached none.

Repair at global route
----------------------

The first pass stopped at the stage's setup floor with -43.6 ps at SS, on two detector inputs whose port
buffer sat 25 um from its pin::

    det_xi_dec[19] (in)            17.9 fF   74.3 ps
    input10310/Y (BUFx2_ASAP7_75t_L)         59.7 ps
    slack                                    -43.6

Legalization had left 388 port buffers more than 15 um from their pins, since the strip under the pins cannot
hold every pin's buffer and register. The stage now puts every port buffer beyond 10 um back at its pin before
the repair (647 moved) and lets legalization find the nearest free site. After repair, two corners in one
session with the detector inputs' hold left to the one-corner sessions (``route_repaired.rpt``)::

    ss setup WNS    10.93 ps  TNS       0.00 ps
    ss hold  WNS    18.42 ps  TNS       0.00 ps
    ff setup WNS   161.40 ps  TNS       0.00 ps
    ff hold  WNS     1.04 ps  TNS       0.00 ps

Detailed route
--------------

Pin access stopped the router::

    [ERROR DRT-0073] No access point for u_pll/ref_clk (mlse_pll).

The PLL's abstract left 24 nm between each pin and its M5 obstruction, the minimum spacing of narrow metal.
ASAP7's M5 spacing table asks 72 nm next to anything wider than 25 nm, and the tech LEF sets
``USEMINSPACING OBS OFF``, so the obstruction counts as wide metal. Pins beside a wide obstruction had no
legal access (``ref_clk`` and, once its notch alone was widened, ``cfg[0]``); the router stops at the first. The same pin access, run alone on
the placed database and on a DEF copy with the changed abstract, failed on the old abstract and passed on the
new one, whose notches leave 72 nm on each side and below every pin. The PLL abstract changes the top's
floorplan input, so the top is built again from the floorplan on.
