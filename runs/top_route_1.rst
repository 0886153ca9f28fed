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
floorplan input, so the top was built again from the floorplan on (commit 8c14467). Placement, the clock tree and
the global route came out as before: no overflow after 30 passes, and after repair at global route +11.1 ps of
setup at SS and +2.4 ps of hold at FF.

Detailed route, second attempt
------------------------------

Pin access passed, and the router started on eight threads. It ran eleven passes in 105 minutes and was then
stopped unfinished, so the top has no routed database, GDS or whole sign-off run yet::

    pass   violations        pass   violations
    0      36,619            6       9,118
    1      22,076            7       8,188
    2      22,183            8       7,797
    3      13,715            9       6,758
    4      11,374            10      4,204
    5      10,061

After pass 1 the violations by type and layer were::

    Viol/Layer      M2     M3     V3     M4     V4     M5     M6    M7
    CutSpcTbl        0      0    962      0    624      0      0     0
    EOL            469    673      0    591      0    234     74    14
    Metal Spacing  408   1735      0    517      0    197     70    14
    Short         1273   1726     64   1562     46    446    195    15
    eolKeepOut    1962   2133      0   3744      0   1183    370    42

The router's report after pass 10 (``route_drc.rpt-10.rpt``) places them, in 20 um squares by their lower left
corner::

    x 120, y 40    869        x 220, y 0     491
    x 120, y 0     825        x 200, y 0     447
    x 120, y 20    821        x 100, y 0     298

That is the strip below the spine and the spine's two lower corners, the same places where global routing
overflowed at a derating of 0.25. The commonest kinds were end-of-line keep-out on M2 to M4 (1,553) and shorts
on M2 to M4 (919).

The global route fits only with the layers derated by 0.05 to 0.15, and the detailed router finds far less room
than that: the derating that let global routing finish hides the congestion from it rather than removing it.
The pin registers, their port buffers and the 4,558 repeaters of the long hops crowd the strip below the spine,
where the 3,525 south pins also land. The next run has to give that area room, not the router: a taller south
strip, which the 1.4:1 outline allows only with a wider die (a wider spine), fewer repeaters on the hops, or pins
over a wider span with a global route at a derating of 0.25. A trial of the first, a spine of 130 um that gives a die of 366.0 x 261.4 um
and a strip of 36.4 um, was started in a separate checkout and stopped before the end of its placement, so it has no figures.
