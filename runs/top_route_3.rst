Top routing to GDS, first full pass
===================================

``top_route_3`` took the top from the clock tree of ``top_cts_2`` to a routed database, a GDS and a whole
``signoff run``, with the detailed router stopped after three passes and its markers left in the layout. It
follows ``top_route_2``, whose detailed route did not converge.

Detailed route of ``top_route_2``, continued
--------------------------------------------

The stage of 6325fe7 (global route, repair and detailed route in one script) was run again on eight threads.
Global route and repair came out as in ``top_route_2`` (no overflow, +11.1 ps setup at SS and +2.4 ps hold at FF
after repair), and the detailed router repeated its first eleven passes exactly. It was stopped after pass 15,
no longer converging::

    pass   violations        pass   violations
    0      36,619            8       7,797
    1      22,076            9       6,758
    2      22,183            10      4,204
    3      13,715            11      3,764
    4      11,374            12      3,231
    5      10,061            13      2,907
    6       9,118            14      2,737
    7       8,188            15      2,708

The markers of pass 10 lie in the strip below the spine and in the spine's lower corners: 2,515 of 4,204 in
x 120 to 140 um, y 0 to 60 um, and most of the rest in x 200 to 240 um. The nets named most are the detector
buses (``south_det_sample``, ``dim_det_sample``). Cell area per 10 x 10 um bin in the global-route database
(``route_global.odb``) reads 70 to 92% in the strip under the spine, where the pin registers, about 1,300 port
buffers and 1,800 hold buffers stand, and 56 to 69% with over 1,000 signal pins per bin in the spine's west
column beside the partitions' lowest pins. The strip beside the partitions, outside the 150 um pin span, holds
no cells.

Stage split
-----------

Commit bd4965d made detailed routing a stage of its own (``flow/openroad/droute_top.tcl``), which reads the
checkpoint that the global-route stage writes after its repairs, and bounds the router with
``-droute_end_iter 2``, which ends after passes 0 to 2. The global-route checkpoint of the run above was taken
as that stage's result, since the global-route stage of bd4965d differs from the one that wrote it only in
writing its checkpoint last.

Detailed route: 31.8 minutes on eight threads, 22,183 markers after pass 2 (11,838 in the strip, 10,168 in the
spine, 177 elsewhere), no antenna violation, no unrouted net, no wire below M7 over a partition or the PLL::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    945      0    694      0    109      0     60      0
    EOL                  0    397      0    667      0    728      0    248      0     87      0     14
    Metal Spacing        7    348      0   1573      0    541      0    210      0     83      0     16
    Short                0   1164    123   1490     62   1631     56    480     16    218      6     21
    eolKeepOut           0   1707      0   2110      0   4158      0   1383      0    456      0     45

Finish
------

Two faults of scripts that had never run on a routed top stopped the finish stage and were fixed (2b1d6f6):

- The GDS merge compared each partition library cell with the top's by layer name too. The DEF reader names
  its layers and a GDS read alone does not, so all 26 shared cells "differed". They are now compared by layer
  number and datatype, with their shape counts and extents.
- The clock tree stage names the detector tap's first repeater and its output net alike
  (``det_clock_feed_1``). Verilog has one name space for both, and Yosys stopped reading ``final.v``. The finish
  stage now renames such a net with the suffix ``_net`` (one net).

Fill, the netlist, the DEF and the GDS (34 s) then came out; the GDS has 221 cells and 22 via cells, with the
PLL and the table macro as abstract instances.

Final timing
------------

``make`` target ``build/top/reports/final_summary.rpt``, one corner a session, with the SPEF extracted from the
routed layout, markers included (the extracted parasitics see the shorts as real wire)::

    ss setup clk_core     WNS   -14.89 ps  TNS     -94.62 ps
    ss hold  clk_core     WNS    -3.91 ps  TNS     -44.69 ps
    ff setup all          WNS   147.25 ps  TNS       0.00 ps
    ff hold  clk_core     WNS   -12.56 ps  TNS    -710.68 ps
    ss u_dim_xi clock pin 286.4 ps, registers 581.6 ps, +42.9 ps from the top's mean
    ss u_dim_yq clock pin 271.8 ps, registers 567.0 ps, +28.3 ps from the top's mean
    ss forwarded clk_core_out 549.6 ps, +10.9 ps from the mean clk_core register arrival
    ff forwarded clk_core_out 304.6 ps, -1.3 ps from the mean clk_core register arrival

The partitions' registers stand 28 to 43 ps (SS) and 13 to 27 ps (FF) after the top's mean register arrival on
the routed clock, against about 0 on placement estimates in ``top_cts_2``.

The routed top, ``runs/top_final.png``: the spine between the four partitions, the PLL at its north end, the
strip with the pin registers along the south edge.

Sign-off, first whole run
-------------------------

``signoff run signoff/mlse_top.toml --record`` on the finished top (commit 2b1d6f6 with the configuration of
then), 22 minutes on eight cores::

    SIGNOFF FAIL mlse_top (not signed off): 15 passed; failed: equiv, rtl, structure, crossings, routing,
    power, ir, drc, lvs, slack, clocks, electrical, sdc; open: levels

The top's configuration had never met its logic and power checks on a final netlist, and five of the misses
were its own:

- ``structure``: the AXI slave's constant response bits and its ignored inputs (``AWPROT``, ``ARPROT``,
  ``WSTRB``, the two low address bits of each channel) had no ``[[allow]]`` entry.
- ``crossings``: the top had no ``[[crossing]]`` entry at all: the clock generator's synchronizers between
  ``clk_core`` and ``clk_ref``, the two reset pins, and the PLL configuration word, held while the load
  request is high and captured in ``clk_ref`` behind its synchronizer (``qualified``).
- ``equiv`` and ``rtl``: the chains join the partitions' scan inputs, which the RTL ties low. They are now
  compared held low, as in the functional mode with ``scan_en`` low.
- ``power`` and ``ir`` stopped: the configuration gave the table macro 3 mW at the top, where it is no macro of
  the layout; the partitions' power is their own run's.
- ``sdc``: the scan inputs and outputs had no ``[[timing.port]]`` entry for the functional mode.

With those entries, ``--only structure,crossings,equiv,rtl,power,ir`` passed all but ``ir`` (``ir`` then ran:
8.0% on VDD and 8.2% on VSS, at the partitions, each of which the check feeds at one point with its 84 mW; the
top's own cells drop up to 3.5%; the whole run's ``power`` figure is 370.5 mW).

The remaining misses are the layout's, and stand in ``signoff/pending``:

=============  ================================================================================================
check          first whole run
=============  ================================================================================================
routing        22,183 markers of the bounded detailed route (M2 to M5 end-of-line, spacing, shorts, cut spacing)
drc            the same in the GDS: M4 spacing (1,838), bends (514), M5 spacing (480) and more
lvs            922 shorts, all from the route's short markers
slack          setup -14.9 ps at SS (``upd_yi_record[197]``); hold -13.8 ps at FF on detector inputs (457
               endpoints); in shift, -35.3 ps at FF on AXI inputs (1,083 endpoints)
clocks         port skew 68.9 ps at SS (limit 47.1): update pin registers up to 69 ps after the mean
electrical     140 pins over 320 ps of slew at SS (worst 494 ps); two clock-gate and mux pins at TT, 323 ps
levels         open: the partition's own run is OPEN
=============  ================================================================================================

Passed: lock, size, design, bench, coverage, mutants, gatesim, placement, macros, grid, parasitics, corners,
constrained, exceptions, goals.

Own checks on the routed top
----------------------------

``make check-scan-top`` (the scan shift flush through both netlists)::

    chain 0: 3737 flops, inverting (own 1057, u_dim_xi 670, u_dim_xq 670, u_dim_yi 670, u_dim_yq 670)
    chain 1: 3742 flops, not inverting (own 1058, u_dim_xi 671, u_dim_xq 671, u_dim_yi 671, u_dim_yq 671)
    ...
    shifted 7684 cycles in 187 s
    PASS 8 chains of 3737 to 3742 flops

``make check-vt``: ``PASS SLVT share 12.64 %, limit 35 %`` (the top with its four partitions).

``make check-pll-layers``: ``PLL LAYERS PASS: no shape below M7 over u_pll at (152.988,205.74;192.988,235.74),
supply pins aside``.

``make check-flat`` (both netlists, each partition's SPEF by ``-path``, one corner and mode a session); every
run failed::

    run         setup WNS     hold WNS                      unconstrained
    SS func     -3.88 ps      -9.33 ps (120 endpoints)      clk_axi_out, clk_core_out
    FF func     +148.74 ps    -14.17 ps (469 endpoints)     clk_axi_out, clk_core_out
    SS shift    +1105.62 ps   -457.25 ps (2,633 endpoints)  clk_axi_out, clk_core_out
    FF shift    +1598.65 ps   -271.82 ps (2,639 endpoints)  clk_axi_out, clk_core_out

The functional figures lie within 11 ps of sign-off's (-14.9 and -13.8 ps). The shift figures do not: the flat
script reads the AXI data inputs' hold against a ``clk_scan`` latency of about 780 ps at the AXI registers,
where sign-off reads -35 ps. The script sets the clock gates' test enables to unknown in shift (see the README's
weak points), which is the likely cause; it is not resolved, and the flat shift figures are not taken as the
design's. The two forwarded clock ports count as unconstrained endpoints in the script, which sign-off's
``constrained`` check passes.

Sign-off, second whole run
--------------------------

The same database, with the configuration entries above and the layout's misses in ``signoff/pending``::

    SIGNOFF FAIL mlse_top (not signed off): 21 passed; failed: routing; open: ir, drc, lvs, slack, clocks,
    electrical, levels

``routing`` failed on an item that the list did not name: ``shorts``, 4,623 shorts in the trace of wires, vias
and pins, below the spine, from the same markers. That row is now in ``signoff/pending``, and ``--only routing``
then read ``open: routing``. Figures of this run
are in ``runs/signoff.csv`` (``power_mw`` 370.48, ``wire_length_um`` 841,670, ``setup_slack_ns`` -0.0149,
``hold_slack_ns`` -0.0353).
