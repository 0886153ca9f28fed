Ramona-MLSE plan
================

Ramona-MLSE is the channel-estimate adaptation engine of the MLSE detector in a 400G coherent receiver
(dual-polarization 16QAM at 68 GBd, 64 symbols per clock). It runs in ASAP7 at 1.0625 GHz. Each of the four real
dimensions (X-I, X-Q, Y-I, Y-Q) has its own copy of one hardened partition, ``mlse_dim``, which keeps a table of
1,024 expected levels and noise scales indexed by a five-symbol pattern and moves them by an LMS step for every
decision that the detector returns. The top level, ``mlse_top``, holds the PLL, the AXI4-Lite register slave, the
clock and reset generation and the spine pipelining between the south pins and the four partitions.

The ports, registers and the exact behaviour are in the interface specification (``doc/interface.rst``). This
document gives the structure, the timing and the floorplan that implement it, and derives the main sizes and
margins.

Levels and names
----------------

=====================  ================================================================================
item                   name
=====================  ================================================================================
levels                 ``mlse_top``, ``mlse_dim``
partition instances    ``u_dim_xi``, ``u_dim_xq`` (north pair), ``u_dim_yi``, ``u_dim_yq`` (south pair)
clocks                 ``clk_core`` 941.176 ps, ``clk_axi`` 1882.353 ps, ``clk_ref`` 4705.88 ps,
                       ``clk_scan`` 4000 ps
modes                  ``func``, ``shift``
wrappers               ``mlse_table_ram``, ``mlse_clock_gate``, ``mlse_clock_mux``, ``mlse_sync``,
                       ``mlse_reset_sync``
PLL                    black box ``mlse_pll``, instance ``u_pll``
=====================  ================================================================================

Partition pipeline
------------------

A beat is sampled at the partition's pins at edge ``n`` and its records leave the partition's output registers at
edge ``n + 7``.

=====  ==========  ==========================================================================================
stage  register    work
=====  ==========  ==========================================================================================
P1     n           pin registers: beat, valid, table request, configuration
P2     n+1         64 pattern indices; per lane group the reach vector, the first pass and the second-pass
                   request
P3     n+2         second-pass grants, lane pick by rotating pointer, freeze; candidate per bank
P4     n+3         crossbar into the bank (table access has priority); the macro samples the read row
P5     n+4         read word (218 ps after the edge, typical), or the word written at the same edge
P6     n+5         level and noise errors from the read word, shifted; base word chosen by forwarding
P7     n+6         saturating adds, hit count, parity; registered and written to the macro
P8     n+7         records and table read data at the output registers
=====  ==========  ==========================================================================================

The one-cycle accumulate closes through P6 and P7. The base word is chosen at the P6 edge, where both newer
results exist: the entry that the operation now in P7 is forming, the one in the result register, or the word
read. P7 then starts from that register with a 26-bit saturating add for the level and a 21-bit one for the noise
scale, the parity trees and the macro's write setup of 50 ps, and ends in the P6 mux, whose select is early.
At the slow corner with 5% OCV and 28 ps of uncertainty the loop has 941 - 28 - 47 = 866 ps for clock-to-output,
logic and setup.

The write of an operation lands at the edge after its P7, which is the read edge of the operation three cycles
younger. The bank then takes its own registered write word instead of the macro's output, because the macro's
two clock pins make a read and a write of one row at one edge undefined. The error terms therefore miss only
the two operations of the preceding two cycles, within the three that the requirements allow, and the
accumulate base is exact through forwarding.

Throughput
----------

Each bank takes one operation per cycle, so the partition places at most ``NUM_BANKS`` updates per cycle. On a
beat in which every lane group reaches every bank the diagonal first pass places all eight candidates, which is
the target's 8.0 per cycle. On random data a group reaches a given bank with probability 1 - (7/8)^8 = 0.66, and
the two passes together place about 7.1 per valid beat (the reference model gives 7.12 on the ``random``
case); the rest are dropped and counted. A third pass would raise this to about 7.3 at the cost of a deeper P3. The testbench's
``workload`` run measures the first figure and its ``random`` run reports the second.

Latency
-------

============================  ======  ==========
segment                       cycles  edge
============================  ======  ==========
south pin register (top)      1       n
spine stage (top)             1       n+1
partition P1 to P8            8       n+2 to n+9
spine stage (top)             1       n+10
south pin register (top)      1       n+11
total                         12      limit 13
============================  ======  ==========

Clocks
------

``ref_clk`` enters at the north edge and feeds the PLL at the north end of the spine. The PLL's ``clk_out`` passes
the bypass mux (``test_mode`` selects ``scan_clk``) and the root clock gate, whose enable is ``clock_run`` from the
``clk_ref`` domain, synchronized on the PLL output. The gate's output is ``clk_core``. A second clock gate on
``clk_core``, enabled by a divide-by-two flip-flop and held open in ``test_mode``, gives ``clk_axi``. It passes every
other ``clk_core`` pulse, so ``clk_axi`` rises with ``clk_core`` from the same tree level, has a duty cycle of 25%,
and is timed with ``clk_core`` as a generated clock with edges 1, 2 and 5 of its master. A flip-flop output as the
clock would rise a clock-to-output later than the core registers, and in RTL simulation after them. The
reference is asynchronous to both.

The core clock trunk runs from the PLL down the spine. It taps the four partition clock pins, which stand at the
same height in each mirrored pair, the spine stages, the AXI logic near the PLL and the south pin registers. The
top's tree is balanced against the partitions' insertion delay as their timing views give it.

The detector pin registers are the exception. An input port's budget counts from the mean register arrival, and
the 5% derate falls on the whole latency of both the reference register and the capturing one, with no common
path to credit. At a mean of about 570 ps (SS) and 330 ps (FF) that costs 57 ps of setup and 33 ps of hold, so
that, balanced with the rest, each detector bit needed about 56 ps of hold delay at FF, which costs 2.5 times as
much at SS. The detector pin registers therefore hang on a tap of their own, fed from the root gate's output, and
lead the mean by about 90 ps at SS and 45 ps at FF. The hop from them to the spine stages, with up to 200 um of buffered wire and
ample setup slack, takes the difference. This lead is outside the port-skew window, so sign-off lists these
registers as clocked apart for pin timing. The update pin registers stay on the main tree, where they stand at its
end, 45 to 70 ps (SS) after the mean that the detector pin registers pull early. The update outputs' hold needs
that lag for the same reason, and sign-off lists these registers as clocked apart as well.

Setup uncertainty is 28 ps on ``clk_core`` (it covers the PLL's 15 ps period jitter) and 55 ps on ``clk_axi``.
Hold uncertainty is 8 ps.

The forwarded clocks ``clk_core_out`` and ``clk_axi_out`` are taken from the tree at the level of the port
registers, so that the detector and the AXI master are clocked in phase with them. Each is a generated clock on
its port, and the detector and AXI budgets count from these pins, so their offset from the port registers is timed
at every corner.

Relock
~~~~~~

The PLL output is trusted only while the PLL is locked. On a ``PLL_CFG`` write the AXI side toggles a request into
the ``clk_ref`` domain, which lowers ``clock_run``, waits four reference cycles for the gate to close, loads the
word, blanks its lock filter for 32 reference cycles and then needs 16 cycles of stable lock before it raises
``clock_run`` and toggles the acknowledge back. The blanking covers the PLL's worst lock-flag response of 24
reference cycles, so the old word's lock flag is never taken as the new one's. A relock stops every clock for
about 52 reference cycles plus the PLL's lock time, and resets nothing.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous. Each is captured by two flip-flops with asynchronous assertion
(``mlse_reset_sync``) and then passes two plain flip-flops on its running clock. Both edges of the reset that the
logic sees are therefore synchronous, and no synchronous-reset D input or the AXI divider can change inside its
setup window. Logic resets synchronously, since no ASAP7 scan flip-flop has an asynchronous reset.

The AXI reset is synchronized on the undivided core clock. The AXI logic sees it on two ``clk_axi`` edges before it
holds the divider, and its own reset is stretched by two ``clk_axi`` cycles after the divider restarts, so that
every AXI register sees a reset edge on both sides of the stop. The core reset reaches the partitions through the spine stage as ``rst_n``.

Both resets are decided once, on ``ref_clk``. The PLL control is reset once both reset synchronizers of the
reference domain have been asserted together for eight reference cycles. A reset stays asserted up to four
reference edges after its pin rises, so two resets one after the other never overlap that long, and 16 cycles
together always do. The same decision, captured asynchronously and synchronized on the core clock, resets the AXI
copy of the PLL word (``PLL_CFG``) and the lock-lost state (``rst_pll_axi``).

The decision can come up to five reference cycles after a pin rises, later than the AXI logic would leave reset
through its own synchronizer (about twelve core cycles). So that no effect of it reaches the AXI side after its
logic has left reset, the AXI reset, once asserted, is held while the reference domain sees both resets
asserted (``both_seen``, high from the first cycle of an overlap to one cycle after the last on which the decision
can come, synchronized on the core clock) and while the copy's reset is under way. ``rst_pll_axi`` falls with
``rst_axi``, eight core cycles after the hold ends, so ``clk_axi``, stopped or not, takes it, and ``PLL_CFG``
always equals the PLL's word. A core reset alone never asserts the hold, and an AXI reset alone with the core
running is not lengthened.

The PLL control takes requests only once the copy's reset has been seen to end after its own reset (``armed``, a
reference cycle after the synchronized ``rst_pll_axi`` falls). At power-up the AXI side's clock stays stopped until
the lock, and its first edges run from the state that it powered up in, which can raise a request before its
reset acts. The root gate's enable, ``clock_run``, falls whenever the synchronized lock is low, so from the third
reference edge after power-up the gate closes, whatever state the control starts in, and no clock runs until the
PLL has locked on the reset word; the pulses before that are the PLL's start-up output (the interface's Resets).

Minimum reset length. The longest chain that a reset must clear is the core domain: two capture stages, two
synchronizing stages and the spine stage (5 core cycles, 4.7 ns). The AXI domain needs two capture and two
synchronizing stages on the core clock and two ``clk_axi`` cycles of stretch (6 core cycles). The PLL control needs
two capture stages and two synchronizing stages on ``ref_clk`` and then eight reference cycles with both resets
asserted (12 reference cycles, 56.5 ns). We specify 16 reference cycles (75.3 ns), four more than the longest, so
that one figure covers every reset alone and both together.

Port budgets
------------

Top. Detector inputs and update outputs have 612 ps outside the block, relative to the edge of ``clk_core_out`` at
its pin, which leaves 941 - 612 - 28 = 301 ps inside for the pin-to-register or register-to-pin path, less the
forwarded clock's offset from the port registers. Each of them is therefore a register right at the pin (the south
pin registers). AXI ports have 750 ps each way against ``clk_axi_out``, leaving 1882 - 750 - 55 = 1077 ps inside.

Partition. The partition's inputs are driven by spine-stage registers of the top and its outputs are captured by
spine-stage registers, no more than about 100 um of wire away. We give the outside 45% of the period each way
(424 ps: about 60 ps of clock-to-output, up to 200 ps of buffered wire across the spine and 160 ps of skew and
margin), which leaves 941 - 424 - 28 = 489 ps inside, for a pin register or an output register.
In shift every port has 1.8 ns of the 4 ns scan period outside each way, except the partition's ``scan_en``,
which has 2.7 ns (see DFT).

Floorplan
---------

Partition. The first synthesis sets the size (see ``runs/``). At 53% start utilization (standard-cell area over
the core less the macros and their halos) the planned 26,000 cells of about 0.2 um2 need about 9,800 um2 of free
core, and with eight macros of 8.36 x 33.6 um (2,247 um2) and their halos the partition is about 105 x 95 um.
The eight macros stand in two rows of four along the north and south edges, in facing pairs (MY and R0), pins
towards each other across a channel that holds both banks' P5 to P7 logic. The input register, index, allocator
and crossbar sit in the middle band next to the pin edge, and the output registers beside the pins. Pins are on
the east edge in the R0 frame, which faces the spine; the west instances are placed R0 and the east ones MY, so
that a pin has the same height on both sides.

Top. The top's die follows from the partitions. The first synthesis gave 32,174 cells, and at 53% start
utilization with the eight macros and their halos the partition came out at 116.9 x 105.6 um (``dim_place_1``).
Two partitions on each side of a 110 um spine and two 1.08 um core margins give a die 2 x 116.9 + 110 + 2.2 =
346.0 um wide. The 1.4:1 outline, wide side south, then sets the height to 346.0 / 1.4 = 247.1 um. The north pair
stands flush with the core's north edge and the south pair one channel of 11.55 um below it (11.5 um snapped to
the M4 and M6 tracks, under the 12 um limit). That leaves 247.1 - 2.2 - 2 x 105.6 - 11.55 = 22.2 um for the south
strip, where the pin registers stand. The planned 20 um strip fits, so the outline costs no extra area.
The strip did not hold what came with the registers: on the routed top (``top_route_3``) the part under the spine
carried the pin registers, about 1,300 port buffers and 1,800 hold buffers at 70 to 92% cell area per 10 um bin,
with about 9 signal pins per um2, and the detailed router did not converge there. We took out what need not stand
there (``top_route_5``): the update outputs keep no port buffer, since their pin registers stand at the pins, and
hold repair's delay cells on the hops from the pin registers to the spine stages, with the inverters after them,
move up into the spine's nearly empty middle. Two other cures failed at global route. A 130 um spine with a
36.4 um strip (``top_route_4``) overflowed the west channel's mouth, and the pin registers held to a 48 um band
of the spine above the strip raised the wire length by 65% and overflowed the band and the same mouth.

Spine width. Every ``det_`` and ``upd_`` bit (3,524) must reach a partition pin on a spine edge, and the top has no
horizontal signal layer over a partition. The bits enter the spine from the south strip on M3, M5 and M7 (about
36 vertical tracks per um) and through the two 12 um channel mouths (about 875 horizontal tracks). At 70% use,
3,524 bits need (3,524 / 0.7 - 875) / 36 = 115 um, so the spine is 110 um with the channel mouths' spare.

South pins. The 3,525 south pins use two tracks in three of M5 and M7, about 24 pins per um, over 150 um in the
middle of the edge, centred on the spine, in four groups ordered as the partition pins. With every other track
they needed 230 um, and the 920 bits on each side beyond the spine's width all turned into it within the strip,
where global routing overflowed at the spine's edges (``top_cts_1``). At 150 um, 20 um on each side lies beyond
the spine. The leftover third of the tracks keeps the pin rows under the router's 75% capacity.

Pin registers and spine stages. The placer is given regions for its first pass: each south pin block in the
south strip, and each partition's spine stages in the half of the spine beside that partition, over its height.
Left free, it spread both along the buses, so that the pin registers' tree spanned 120 um and the hops between
stages had no wire to give hold. The regions are removed after global placement.
Hold repair puts its delay cells beside the driver, which on the hops from the pin registers to the spine stages
is the strip. After each hold repair, a chain of delay cells in the strip that ends at a register above it moves,
with the inverters and buffers after it, to that register's height, most of the way to the spine's middle. Its
driver, often a scan flop's inverted output, is left with the wire up to the chain, so the design is repaired
for slew and capacitance right after each move. Without that repair the routed top (``top_route_5``) had flop
outputs on 36 fF of wire, 578 ps of slew and -272 ps of setup at SS.

PLL. It sits at the north end of the spine with a 10 um hard placement blockage around it. The AXI slave, the
clock generation and the ``clk_ref`` bank sit beside and south of the keep-out.

Power
-----

Each SRAM counts as 3 mW and the PLL as 5 mW. One partition draws 8 x 3 mW for its SRAMs and 8 to 15 mW of
logic, 32 to 39 mW over about 10,000 um2, or 3.2 to 3.9 W/mm2. The first routed run measured 84.2 mW on the bench's
workload at TT (signoff ``power``, ``dim_route_3``), SRAMs included, over 12,342 um2, or 6.8 W/mm2. Of this, 67.5 mW
is the macros: the specification's 3 mW each, which sign-off adds, and on top of it the internal power of the
macro's own Liberty view. The logic draws 16.7 mW, close to the estimate. The grids below must carry the total.

The partition has M1 and M2 rails and M5 and M6 straps, with supply pins on M6 over its whole area. Its IR-drop
share is 0.5%. The top has its own rails and M5 and M6 straps, an M8 and M9 mesh over the whole die joined to the
partitions' M6 pins through M7, and a share of 1.5% on every rail, VDDA included.

Bump pitch. The kit's measured 1.3% at 1.6 W/mm2 and a 50 um pitch scales with density and with the square of the
pitch. At 3.9 W/mm2 a 38 um pitch gives 1.3 x 3.9 / 1.6 x (38/50)^2 = 1.83%, over the top's share, and 34 um gives
1.47%. We place VDD and VSS bumps at 30 um per rail, 1.14%, each feeding its M9 strap under a 12 um pad. VDDA has
its own feed points directly over the PLL's supply pins: 5 mW at 0.7 V is 7.1 mA, and 1.5% of 0.7 V is 10.5 mV,
so the feed must stay under 1.5 ohm.

That scaling does not hold for the partitions as sign-off loads them. Its IR check draws each partition's whole
current (84 mW, 120 mA) along the partition's vertical centre line, on its M6 straps, so the drop gathers near
that line: 5.4% on VDD and 4.2% on VSS with one M7, M8 and M9 grid for the whole die (``top_route_5``). The grid
therefore serves the lines:

- The top's M7 pairs are placed so that the line falls midway between the two straps of a pair.
- Over each partition an M8 pair, 1.7 um wide at 1.0 um spacing, lies over each pair of the partition's M6 supply
  pins, so the current rises to M8 close to where it enters, in place of the core's M8 at a 15 um pitch there. M8
  carries no signals.
- The M9 pairs are shifted so that the west partitions' line lies midway between the VDD and the VSS strap of a
  pair. The east line, 15.13 pitches away, falls within 2 um of a pair's middle.
- Each rail has a bump column on its nearest M9 strap on either side of each line, and columns 30 um apart outward
  from there, which makes two steps of each rail 15 um.
- Each partition has M7 straps of its own on the line: a 0.288 um VDD strap on the line itself, between the
  straps of the core's pair, and one strap of each net 0.3 um beyond the pair on either side. They go in at the
  finish stage, on the routed top (``flow/openroad/supply_top.tcl``), which first checks that no signal wire
  lies on M7 within 3 um of the line.

We measured the variants with OpenROAD's ``analyze_power_grid`` on the grid database, with the partitions at
84.2 mW, the check's layer resistances and the feed points that ``flow/bump_sources.py`` writes (a scratch
harness, not committed). It read the grid of ``top_route_5`` at 5.42% and 4.23%, where sign-off read 5.43% and
4.24%.

==========================================================  ==========  ==========
grid and bumps                                              VDD         VSS
==========================================================  ==========  ==========
``top_route_5``                                             5.42%       4.23%
partition M8 pairs, M9 pairs on the line, bump columns      2.01%       1.58%
beside each line (taken)
and five M7 straps 0.3 um apart on each partition's line    1.11%       1.12%
in place of the core's M7 over it, before placement
and four M7 straps beside the core's pair and a narrow one  1.08%       1.13%
on the line (taken)
==========================================================  ==========  ==========

With the core's M7 pair alone on the line, the rest of the drop lay in the partition's M6 run from the line to
the pair and in the pair's few vias. On VDD, four straps 0.8 um beyond the pair read 1.60% and six 1.59%, four
straps 0.3 um beyond it 1.49%, and the narrow strap on the line took that to 1.08%.

M7 is a signal layer, and the placer reads its straps. Built into the grid before placement, the straps moved the
placement, hold repair after the tree added 2,429 delay cells in place of 1,471, and global routing overflowed
404 g-cells (``runs/top_route_6.rst``). Since the flow after placement answers small changes with large ones, the
straps go in after routing, where they change nothing that came before. The top's signals cross the partitions on
M7 only near the spine: on ``top_route_6`` the nearest M7 signal wire lies 37 um from a partition's line.

Layers
------

Partitions route signals and supplies on M1 to M6. The top routes signals on M1 to M7, and M8 and M9 carry only
supplies. Nothing but M7 and above crosses the PLL, whose abstract blocks M1 to M6 over its whole area.

Test
----

Every register is scanned except the synchronizers' first stages, the ``clk_ref`` bank and the root gate's enable
synchronizer, which is clocked before the root gate, ahead of the core tree, and whose output test mode overrides. Each partition has eight
chains, and the top eight of its own; at the top, chain ``k`` runs through the top's segment and then chain ``k`` of
each partition in turn. Chains are stitched by location after placement and never end on a synchronizer's first
stage. In the top's segment of a chain the detector pin registers come last, since their clock tap runs ahead of
every other register and a scan hop from one of them to a later register needs hold delay. ASAP7's scan flip-flop has only an inverted output, so the chains invert. Clock gates are ICGs with their
test enable on ``scan_en``; the root gate is forced open by ``test_mode``. The ``shift`` mode holds ``test_mode = 1``
by case analysis and clocks every scanned register from ``clk_scan`` at 4 ns. It leaves ``scan_en`` free, so the
scan-enable tree is timed at the scan clock at both levels, and the functional paths are timed there too. The
top's ``scan_en`` has the shift budget of every other input (1.8 ns outside); the top's tree to the partitions'
``scan_en`` pins takes 0.9 ns of the rest, so the partition's ``scan_en`` has 2.7 ns outside and its own tree about
1.1 ns. Both trees are built again by timing in shift after the clock tree, the partition's in its tree stage and
the top's in its ECO.

In shift every port is timed from the mean ``clk_scan`` arrival. The AXI registers, on the AXI gate's branch, stand
later than that mean than they stand after their own clock's mean in the functional mode, so their inputs need
more hold delay in shift, and ``top_route_5`` missed it by up to 30 ps at FF. OpenSTA passes no clock edge through
the AXI gate while its test enable is held, so the flow cannot repair hold in shift. The fast-corner hold session
after the clock tree gives the AXI inputs 100 ps of functional hold margin instead of 15 ps; their setup slack at
SS is over 600 ps. With 60 ps ``top_route_6`` still missed by 27.5 ps in shift, since shift reads these inputs
65 ps lower than the functional mode and routing took another 23 ps; with 100 ps ``top_route_8`` passes, +2.9 ps
at FF.

Sizes
-----

===========================  ===================  ==================
level                        cells as placed      macros
===========================  ===================  ==================
``mlse_dim``, each of four   about 26,000         8 fakeregfile_128x64
``mlse_top``                 about 12,000         4 partitions, 1 PLL
total                        about 116,000        32 SRAMs, 1 PLL
===========================  ===================  ==================

The specification's limits set the planned size at twice these estimates, as a ceiling. The README tracks the
placed count against the estimates.
