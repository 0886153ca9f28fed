Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the
requirements and the plan. Each worked concrete cases through it and reported only faults that they could show
with a failing case. A second reading of the plan and requirements followed and added cases S1 to S5. Every
finding below was fixed in the plan or the specification before the RTL was written, except where the table
says otherwise. The last column names the testbench run (``+test=NAME`` of ``tb/mlse_tb.sv``), the sign-off
check or the flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane-blind pick sends eight candidates to random banks: 8 x (1 - (7/8)^8) = 5.25 updates per cycle on
       random data, one per cycle on a repeated symbol, against the target of 8.
     - serious
     - Bank-aware allocation in P3: each lane group offers every bank its lanes reach, a diagonal first pass and
       a rotating second pass give distinct banks, and a rotating pointer picks the lane. Partition latency
       becomes 8 cycles, the total 12.
     - ``workload`` (``FIGURE updates_per_cycle``, goal 8.0); ``random`` (accepted and dropped counts against the
       model's vectors)
   * - R2
     - The PLL's ``cfg`` register had no reset and was loaded only by AXI, which runs on a clock derived from the
       PLL: a word that never locks cannot be recovered, and ``cfg`` is X in a four-state run.
     - serious
     - The PLL control resets to the x5 word once both resets have been asserted together for eight reference
       cycles, through its own synchronizers, and the same decision resets ``PLL_CFG`` and the lock-lost state; a
       reset never starts a load; a reset of one domain alone leaves the PLL alone, also when the other follows it.
       The AXI reset is held while the reference domain sees both resets, so the decision never reaches the AXI
       side after its logic has left reset; the control takes requests only after the copy's reset, and closes
       the root gate while the PLL is not locked, so a power-up state neither loads a word nor runs a clock.
     - ``reset_min``, ``core_reset``, ``axi_reset``, ``reset_pair`` (one reset after the other at gaps of 0 to 2
       reference cycles, and both together), ``reset_overlap`` (the AXI reset first, overlaps of 0 to 18 reference
       cycles, a ``PLL_CFG`` write at the 8th to 14th ``clk_axi`` edge after it, and the same in test mode in
       ``testmode``); power-up from random initial values (``tb/run_bench.sh``, and sign-off's netlist runs); the
       four-state reset simulation
   * - R3
     - After a ``cfg`` write the PLL re-acquires, and its output clocks the core, the macros and the forwarded
       clocks ungated. ``lock`` synchronized on ``clk_axi`` can never read 0.
     - serious
     - Root clock gate on ``clock_run`` from the ``clk_ref`` domain; all clocks stop during a relock and nothing is
       reset; ``lock`` is synchronized on ``ref_clk``; STATUS has lock, busy and a sticky lock-lost bit.
     - ``pllcfg`` (clock stops and resumes, no period below 941.18 ps at ``clk_core_out``, no wrong record)
   * - R4
     - Two ``cfg`` writes 3.76 ns apart toggle the load request 0, 1, 0 inside one reference period; in about 20%
       of phases neither loads. Writes five AXI cycles apart change the data in the loading edge's setup window.
     - serious
     - Request and acknowledge toggles, a second write held (AWREADY low) until the acknowledge, a busy bit.
     - ``pllcfg`` (writes at every spacing from 1 to 8 AXI cycles); signoff ``crossings``
   * - R5
     - A core reset during an AXI table read clears the request and RVALID never comes; an AXI write during the
       init sweep lands on the sweep's write to the same row.
     - serious
     - AXI-domain ``core_ready``, cleared by a core reset and set at the end of the sweep; accesses are refused
       with SLVERR until then, and one in flight at a core reset completes with SLVERR.
     - ``core_reset`` (reset during a table read, access in every cycle of the sweep)
   * - R6
     - Shift 2, entry at 0, five back-to-back full-scale hits: 31.75, 63.5, 95.25, 127.0, then 150.8, which wraps
       to -105.2 in Q8.16 and is sent to the detector.
     - serious
     - Saturating level and noise adds, a saturating 19-bit record level, every shift from 0 to 15 legal with the
       end behaviour stated.
     - ``saturate`` (a full-scale sample on one entry at every shift, against the model)
   * - R7
     - All 3,524 ``det_`` and ``upd_`` bits end on spine-facing pins; a 64 um spine offers 110% of the tracks
       needed before power and clock, and without a spine stage the spine beside the south pair is a 64 um plain
       channel.
     - serious
     - Spine stage mandatory in both directions; spine 110 um wide from the routing cut; outline about
       320 x 229 um; south pins centred on the spine.
     - the top's global route with no overflow; the floorplan check's channel widths
   * - R8
     - The size check admits 1.5 times ``cells``: 52,000 admits 78,000 synthesized cells, three times the
       estimate.
     - serious
     - No change: the limit is a ceiling at twice the estimate, because synthesis settings alone move the count
       by half. The README tracks the placed count against 26,000 and 12,000.
     - cell counts in ``runs/`` and the README at every synthesis
   * - R9
     - A 20-bit noise add of a shifted magnitude integrates: ``abs(e) = 4`` grows the noise scale by 0.25 a hit
       and it never settles.
     - minor
     - ``noise += (abs(e) - noise) >> N``, the difference formed in P6 from the stale read.
     - ``saturate`` (constant error, the noise scale settles at ``abs(e)`` as in the model)
   * - R10
     - About 3 W/mm2 over the partitions against 1.3% at 1.6 W/mm2 with 50 um bumps gives 1.9 to 2.5% against the
       top's 1.5% share; a 25 um M9 strap to VDDA drops 6.3%.
     - minor
     - Bump feed points per rail at a short pitch (now 30 um, see S5); VDDA fed directly over the PLL.
     - signoff ``ir`` at the top on every rail, VDDA included: VDDA passes; VDD and VSS read 8.0% and 8.2% on the
       first routed top (``top_route_3``), 5.4% and 4.2% with the M7 straps moved and 12 um bump pads
       (``top_route_5``), 2.01% and 1.58% with M8 pairs over the partitions' supply pins, the M9 pairs and bump
       columns placed for the partitions' centre lines (``top_route_6``), and 1.08% and 1.23% with M7 straps of
       each partition's own on its line, added after routing (``top_route_6b``; 1.08% and 1.24% on the rebuilt
       ``top_route_8``); VDDA reads 0.59%. Passes
   * - R11
     - The PLL and its keep-out take 60 of 64 um of spine; the AXI slave and clock generation would sit in the
       north pair's bus turn.
     - minor
     - The wider spine (R7), and those blocks beside and south of the keep-out.
     - the floorplan check of the keep-out; the top's global route
   * - R12
     - Updates k, k+1 and k+2 all read a word before k's write lands, so one upset is counted three times.
     - minor
     - Count only a word read from the macro and used as the base of an update or as table-read data.
     - ``collide`` (raw write plants a parity error; the counter rises once)
   * - R13
     - ``q <= ~q`` without reset is X forever in a four-state simulation; clearing it with the core reset stops
       ``clk_axi`` during every core reset.
     - minor
     - The divider has its own reset from ``rst_axi_n``, synchronized on the undivided clock.
     - the four-state reset simulation; ``core_reset`` (``clk_axi_out`` keeps running)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The error terms take the macro's word from an edge at which a write to the same row lands. The macro has
       separate read and write clocks, and with skew the read may mix old and new bits: an old level of
       0xFFFFFF and a new one of 0x000001 can read as 0x7FFFFF, about +128, and move the level by about -32 at
       shift 2, with no parity count since the forwarded base replaces the word.
     - serious
     - The bank compares the read row with the row written at the same edge and takes its own registered write
       word instead of the macro's output. The macro model returns X on such a read, so any use of it shows in
       simulation. The error read is then at most two operations stale.
     - ``saturate`` and ``workload`` (back-to-back hits on one entry with the X-returning model); gate-level
       simulation from random starts
   * - S2
     - ``rst_axi_n`` falls a few picoseconds before a core edge; the synchronizer output asserts at once and
       changes synchronous-reset D inputs and the AXI divider inside their setup window, which can put a runt
       pulse on ``clk_axi``.
     - serious
     - Each reset is captured asynchronously and then passes two plain flip-flops on its running clock, so that
       assertion and release are both synchronous.
     - ``reset_min`` (each reset in each cycle of a transfer); signoff ``crossings`` (reset scheme)
   * - S3
     - The 612 ps detector budgets count from the mean ``clk_core`` arrival at our port registers, but the detector
       is clocked from ``clk_core_out``, for which the plan set no phase limit; 100 ps early fails hold on up to
       2,564 inputs, 100 ps late shrinks the setup window to about 200 ps.
     - serious
     - The forwarded clocks are taken from the same tree level as their port registers and balanced with them.
       Each is a generated clock on its port, and the detector and AXI budgets count from these pins, so the
       offset is timed at every corner with extracted parasitics.
     - ``clk_core_out`` hangs on the detector pin registers' tree with delay buffers that bring it to the mean
       (``top_cts_2``: -8.6 ps at SS and -3.4 ps at FF after the tree); signoff ``slack`` times the detector and
       AXI ports against ``clk_core_out`` and ``clk_axi_out``
   * - S4
     - After a reload the old lock flag, still high, passes a lock filter of 8 cycles if the PLL takes 16 to drop
       it, and ``clock_run`` rises while the PLL slews.
     - serious
     - After each load the lock filter is held cleared for 32 reference cycles, longer than the PLL's worst
       lock-flag response of 24, and then needs 16 cycles of stable lock. The PLL model drops lock 24 reference
       cycles late after a new word and never drops it when the same word is written again.
     - ``pllcfg`` (back-to-back writes, same word and new word, no period below the limit at ``clk_core_out``)
   * - S5
     - One partition draws 32 to 39 mW over 105 x 95 um, 3.2 to 3.9 W/mm2; scaled to a 38 um pitch the top's drop
       is 1.50 to 1.83%, and with the partition's 0.5% over 2%. The top's power table lists only the PLL, so an
       IR run without the partitions' load passes.
     - serious
     - Feed points at 30 um per rail (1.14% at 3.9 W/mm2), and each partition's measured workload power, SRAMs
       included, applied at its M6 supply pins in the top's IR run.
     - built: the bump feed points (30 um per rail, VDDA over the PLL) stand in
       ``signoff/mlse_top.power.toml``, and signoff ``ir`` takes each partition's power from its own run
       (84.2 mW, ``dim_route_3``). The first routed top (``top_route_3``) read 8.0% on VDD and 8.2% on VSS at
       the partitions. The check draws each partition's current along its centre line on its M6 straps, so the
       drop is local to the partition's M6; with the top's M7 straps moved and 12 um bump pads it reads 5.4% and
       4.2% (``top_route_5``). With M8 and M7 straps of the partitions' own over their lines and bump columns
       beside them it reads 1.08% and 1.23% (``top_route_6b``), and the check passes

Changes from the first top layout
---------------------------------

Three changes to the plan came from the top's first clock tree and global route (``top_cts_1``). Each is given in
the same form, with the run that showed the failing case.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - With the top's registers balanced to the partitions (mean arrival 572 ps at SS, 331 ps at FF), a
       detector input has no common clock path with its reference register, so the 5% derate costs 57 ps of
       setup and 33 ps of hold. Each of 2,564 inputs needed about 56 ps of delay at FF, which costs 2.5 times
       as much at SS: setup -75.7 ps and 5,317 hold buffers.
     - serious
     - The detector pin registers hang on a tap of their own and lead the budgets' reference register by about
       45 ps at FF (93 ps at SS), listed under ``[[timing.offset]]``. The hop to the spine stages takes the
       difference.
     - ``top_cts_2`` (clock tree summary and single-corner hold sessions); signoff ``timing`` on the routed top
   * - T2
     - The south pins on every other track spanned 230 um, so 920 bits on each side of the 110 um spine turned
       into it within the 22 um strip. Global routing overflowed at the spine's edges (3,232 g-cells).
     - serious
     - Two tracks in three of M5 and M7, over 150 um; 20 um on each side lies beyond the spine.
     - ``top_cts_2`` global route; ``flow/check_floorplan_top.py`` (pin sides)
   * - T3
     - Left free, the placer spread the pin registers and spine stages along their buses: a third of the
       detector pin registers stood above the strip and a quarter of the detector spine stages inside it, so
       the pin registers' tree had 70 ps of skew and the hops between stages had no wire to give hold.
     - moderate
     - Placement regions for the first pass: south pin blocks in the strip, each partition's spine stages in
       the half of the spine beside it.
     - ``top_cts_2`` (pin registers' arrival spread 14 ps at SS)
