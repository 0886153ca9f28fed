Ramona-MLSE interface specification
===================================

Ramona-MLSE adapts the channel-estimate tables of the MLSE detector. This document gives what is seen at the
ports and registers of the top level, ``mlse_top``, and of the hardened partition, ``mlse_dim``, fully enough to
verify the block from it. The reference model in ``model/`` follows it bit for bit. Where two requests meet on
one address or resource, the outcome is stated, or the order is stated to be free.

Numbers
-------

We use these formats throughout.

=================  ======  ==========  ====================================================
quantity           bits    format      notes
=================  ======  ==========  ====================================================
decision           2       unsigned    PAM4 symbol, 0 to 3
sample             8       signed      integer, -128 to 127
level              24      signed      Q8.16, -128.0 to 127.99998
noise scale        20      unsigned    Q8.12, 0 to 255.9998
hit count          12      unsigned    saturates at 4095
record level       19      signed      Q8.11, the level rounded
table index        10      unsigned    pattern of five decisions
=================  ======  ==========  ====================================================

Arithmetic shifts round towards minus infinity. ``sat(x, lo, hi)`` clamps ``x`` to the closed range.

Table entry
-----------

Each dimension keeps a table of 1,024 entries of 64 bits.

===========  =========================================================
bits         field
===========  =========================================================
[23:0]       level
[43:24]      noise scale
[55:44]      hit count
[63:56]      parity: bit ``56+i`` is the XOR of data bits ``[7i+6:7i]``
===========  =========================================================

Parity is even: an entry is consistent when every 8-bit group of seven data bits and its parity bit has an even
number of ones. The entry with all 64 bits zero is consistent.

The table is spread over ``NUM_BANKS`` banks (parameter, 8 or 4; 8 is the product). With 8 banks the bank of
index ``i`` is ``i[2:0]`` and each bank owns one 128 x 64 macro, addressed by ``i[9:3]``. With 4 banks the bank is
``i[1:0]``, the bank's macro is chosen by ``i[2]``, and the row is again ``i[9:3]``. Macro ``m`` (0 to 7) holds the
entries whose ``i[2:0] = m`` in both cases.

Detector input
--------------

A beat is one cycle with ``det_<d>_valid`` high. It carries 64 lanes. Lane ``n`` (0 to 63) has the decision
``dec[2n+1:2n]`` and the sample ``sample[8n+7:8n]``. Lane 63 is the newest symbol. There is no backpressure: every
beat is taken or, while the table is not ready, ignored.

Pattern index. For lane ``n`` the index is the five decisions ``n-4`` to ``n``, the newest in the low bits::

    index[9:0] = {dec(n-4), dec(n-3), dec(n-2), dec(n-1), dec(n)}

For lanes 0 to 3 the decisions ``n-4`` to ``-1`` are lanes 60 to 63 of the previous valid beat of the same
dimension. After a core reset the previous decisions are zero. Beats that are ignored after a core reset do not
change the previous decisions.

Candidates and allocation
-------------------------

The 64 lanes form eight lane groups, group ``g`` holding lanes ``8g`` to ``8g+7``. Each valid beat gives eight
candidates, one per group, and each bank takes at most one candidate per cycle. The choice is exact and is
made as follows, with ``B = NUM_BANKS``:

1. The reach vector of group ``g`` has bit ``b`` set when some lane of the group has bank ``b``.
2. First pass. Bank ``b`` is offered to group ``(b + r) mod 8``, which takes it if its reach has ``b``.
3. Second pass. Every group without a bank requests one bank: the first free bank (not taken in the first
   pass) in its reach, searching ``(g + r) mod B``, ``(g + r + 1) mod B`` and so on. A bank requested by several
   groups grants the one with the smallest ``(g - r) mod 8``. Groups that are refused get no bank.
4. Lane pick. A group with bank ``b`` takes the first lane of bank ``b`` in the order ``p_g``, ``p_g + 1`` ...
   (mod 8, as lane offsets within the group), and then sets ``p_g`` to that lane's offset plus one, mod 8.
5. After each valid beat taken, ``r`` advances by one, mod 8.

Allocation and the lane pointers run the same way on a frozen beat and on a beat whose candidate a table access
displaces: a group that got a bank in step 2 or 3 moves its pointer even if its candidate is then frozen or
dropped.

``r`` and the eight lane pointers ``p_g`` are zero after a core reset. A group with no bank has its candidate
dropped and counted as dropped. On a beat in which every group reaches every bank, the first pass places all
eight candidates.

Update
------

A candidate placed on its bank becomes an update of entry ``index`` with sample ``s``. With ``L`` and ``N`` the
level and noise shifts from ``CTRL``::

    e       = (s << 16) - read.level                 (25 bits, signed)
    err_n   = (abs(e) >> 4) - read.noise             (21 bits, signed)
    level'  = sat(base.level + (e >>> L), -2^23, 2^23 - 1)
    noise'  = sat(base.noise + (err_n >>> N), 0, 2^20 - 1)
    hits'   = min(base.hits + 1, 4095)

``base`` is the exact entry, after every earlier operation on it. ``read`` is the entry as read for the error
terms. It misses the operations on the same bank that entered the bank in the two cycles before this update
(a bank takes at most one operation per cycle, so ``read`` is at most two operations stale). The new entry is
written with consistent parity. Every shift from 0 to 15 is legal: 0 applies the whole error and 15 the
smallest step. Because ``read`` can be stale, a small shift overshoots, and the saturation then holds the level
at the end of its range rather than wrapping.

The shifts in force are those of ``CTRL`` when the update forms its error terms. A write of ``CTRL`` takes effect
within 8 core cycles of its write response, and the exact beat is free.

Update records
--------------

Every write of a level sends a record: each update, each table write (plain or raw) and each entry of the init
sweep. A record is 29 bits::

    record[28:19] = index
    record[18:0]  = sat((level + 16) >>> 5, -2^18, 2^18 - 1)

``upd_<d>_valid[k]`` marks record ``k`` on ``upd_<d>_record[29k+28:29k]``. Updates and table writes use lane
``k`` = bank; the init sweep uses lane ``k`` = macro. With 4 banks lanes 4 to 7 carry only sweep records.

Latency. The record of a beat sampled at the ``det_`` pins at clock edge ``n`` is driven at the ``upd_`` pins by
edge ``n + 11``, so that the detector samples it at edge ``n + 12``: 12 cycles, against the specification's limit
of 13. The figure is fixed for every record of an update. At the partition the same figure is 8: a beat
sampled at edge ``n`` at the ``det_`` pins of ``mlse_dim`` has its records at the ``upd_`` pins by edge ``n + 7``.

Freeze
------

While ``CTRL.freeze`` is set, no update writes the table and no update record is sent. Every candidate of a
valid beat then counts as frozen, not as dropped or accepted. A beat is frozen or not as a whole. A change of
``freeze`` takes effect within 8 core cycles of its write response; which beat is the first to see it is free.
Table accesses work as usual while frozen.

Counters
--------

Each dimension has four 32-bit counters, which wrap and are cleared by a core reset. The frozen counter moves
by eight, so its low three bits always read zero. For every valid beat taken, accepted + dropped + frozen grows
by exactly eight.

==========  ======================================================================
counter     counts
==========  ======================================================================
accepted    updates written to the table
dropped     candidates left without a bank, or whose bank a table access took
frozen      candidates of beats seen while ``freeze`` was set
parity      words read from a macro with a parity mismatch and then used
==========  ======================================================================

A parity mismatch is counted only when the word read for an operation is used as the base of an update or as
the data of a table read. The word read is the macro's output, or, where a write to the same row lands at the
read edge, the word written. A word that forwarding replaces is not counted, so one upset on one entry is counted at
most once by the updates in flight on it. A table read writes nothing and forwards nothing, so a read and an
update that both take the same upset word from the macro count it once each. The update goes on with the data bits as read, and its write
restores consistent parity.

Init sweep
----------

After a core reset every dimension clears its table. The sweep writes all 64 bits zero to row ``r`` of all eight
macros in its cycle ``r``, for ``r`` from 0 to 127, and sends the eight records of row ``r`` (index ``8r + m`` on
lane ``m``, level 0) together. The sweep starts within 16 core cycles after the partition leaves reset and takes
128 cycles. The first beat taken is the one sampled at the ``det_`` pins 3 edges before the edge that drives the
last sweep record at the ``upd_`` pins, and earlier beats are ignored and not counted. ``STATUS.core_ready`` rises
at most 6 core cycles after the edge that drives the last sweep record at the ``upd_`` pins, and not before it.

Table access
------------

The AXI slave reaches one entry at a time through ``TBL_CTRL``, ``TBL_WDATA_LO``, ``TBL_WDATA_HI``,
``TBL_RDATA_LO`` and ``TBL_RDATA_HI``. A write of ``TBL_CTRL`` starts the access, and its write response comes
when the access has finished.

===========  ============================================================================================
op           effect
===========  ============================================================================================
0 read       ``TBL_RDATA`` takes the exact entry (after every earlier operation on it)
1 write      the entry takes ``TBL_WDATA[55:0]`` with consistent parity; a record is sent
2 raw write  the entry takes all 64 bits of ``TBL_WDATA``, parity as given; a record is sent
3            refused with SLVERR; nothing happens
===========  ============================================================================================

An access enters its bank with priority over the candidate for that bank in that cycle, which is dropped and
counted. It is ordered exactly with the updates of the same entry: an update that enters the bank after it sees
its result as base, and a read returns every update that entered the bank before it. Which beat an access lands
between is free. A table write's record goes out on the bank's lane like an update's.

The access is refused with SLVERR, and nothing reaches the table, while the core is in reset or its init sweep
runs (``STATUS.core_ready`` low). An access in flight when a core reset arrives completes with SLVERR, and the
table's content after the reset is the sweep's. An AXI reset during an access abandons its response: an access
that has already reached the partition still completes there, and the AXI side leaves reset with no access
pending. After a table read that ends with SLVERR or is abandoned by a reset, ``TBL_RDATA`` holds its old value or
the entry read. A refused write of ``TBL_CTRL`` still updates the register. A second write of ``TBL_CTRL`` is not
accepted (AWREADY or WREADY stays low) until the first has its response.

AXI4-Lite slave
---------------

The slave runs on ``clk_axi``, 12-bit addresses and 32-bit data. ``AWPROT``, ``ARPROT`` and ``WSTRB`` are ignored,
and every write writes the whole register. Address bits [1:0] are ignored. It takes one write and one read at a
time. Address and data of a write may come in either order. A read and a write in flight together are
independent, and their order is free unless this table says otherwise. Unmapped addresses read zero and ignore
writes, with OKAY.

======  ================  ====  ==========================================================================
offset  register          type  content
======  ================  ====  ==========================================================================
0x000   ID                RO    0x4D4C5345
0x004   CTRL              RW    [3:0] level shift L (reset 4), [7:4] noise shift N (reset 6), [8] freeze
0x008   STATUS            RO    [0] core_ready, [1] lock, [2] busy, [3] lock_lost (write 1 to clear)
0x00C   PLL_CFG           RW    [15:0] the PLL's configuration word, reset 0x0005
0x010   TBL_CTRL          RW    [9:0] index, [13:12] dimension, [17:16] op; a write starts an access
0x014   TBL_WDATA_LO      RW    write data [31:0]
0x018   TBL_WDATA_HI      RW    write data [63:32]
0x01C   TBL_RDATA_LO      RO    read data [31:0] of the last table read
0x020   TBL_RDATA_HI      RO    read data [63:32]
0x100   CNT_<d>_ACCEPTED  RO    dimension d at 0x100 + 0x10 d: accepted
0x104   CNT_<d>_DROPPED   RO    dropped
0x108   CNT_<d>_FROZEN    RO    frozen
0x10C   CNT_<d>_PARITY    RO    parity
======  ================  ====  ==========================================================================

Dimensions are numbered 0 ``xi``, 1 ``xq``, 2 ``yi`` and 3 ``yq``. ``STATUS`` is at offset 0x008; a write of 1 to
bit 3 clears ``lock_lost`` (the only writable bit there). Bits outside the fields read zero, and writes to them
have no effect. ``CTRL``, ``TBL_CTRL`` and the write data are cleared by an AXI reset; ``TBL_RDATA`` keeps its
value. Writes to read-only registers are ignored with OKAY. Counters read while they count give a value that is at
most 8 core cycles old.

PLL configuration
-----------------

``PLL_CFG`` holds the AXI copy of the PLL's 16-bit ``cfg``. Bits [5:0] are the multiplier (5 gives 1.0625 GHz
from 212.5 MHz) and the rest are passed to the PLL as they are. A write of ``PLL_CFG`` is answered at once and
starts a load:

1. The ``clk_ref`` control lowers ``clock_run``, and the root clock gate closes. Every clock of the block stops,
   the forwarded clocks included. No register is reset.
2. It loads the word into the PLL.
3. It holds its lock filter cleared for 32 reference cycles, longer than the PLL's worst lock-flag response of
   24 reference cycles, so that a lock flag left high from the old word is never taken.
4. It waits until ``lock`` has been high for 16 reference cycles in a row.
5. It raises ``clock_run`` and returns an acknowledge to the AXI side.

``STATUS.busy`` is set from the write until the acknowledge. A second write of ``PLL_CFG`` while busy is held
(AWREADY low) until the acknowledge, and then starts its own load; back-to-back writes at any spacing load each
word in turn, and the PLL ends on the last. A word on which the PLL does not lock stops every clock until both
resets are asserted together. Loads are blocked while ``test_mode`` is high. The write is then answered and
acknowledged without a load, and the word is kept.

``STATUS.lock`` is the PLL's lock flag synchronized on ``ref_clk``. ``STATUS.lock_lost`` is set when ``lock`` falls
while no load is in progress, and stays set until cleared. The control then also lowers ``clock_run``, so every
clock stops until steps 3 to 5 have passed again. No register is reset.

Resets
------

``rst_core_n`` and ``rst_axi_n`` are asynchronous, active low. Each is captured asynchronously and then passes
two plain flip-flops on its own running clock, so that both its assertion and its release are synchronous to
that clock. Every register of a domain resets synchronously.

==================  =====================================================================================
reset               effect
==================  =====================================================================================
``rst_core_n``      the partitions, spine stages, pin registers and counters; the sweep runs after it
``rst_axi_n``       the AXI slave and ``CTRL``; ``clk_axi`` stops while its divider is held (twice where a core
                    reset overlaps the AXI reset's release, see below)
both together       also the PLL control: ``PLL_CFG`` and the PLL's word return to 0x0005, the core clock
                    stays stopped until the PLL has locked on it (steps 3 to 5 above), and
                    ``STATUS.lock_lost`` is cleared
==================  =====================================================================================

A reset of one domain alone never reloads the PLL and never changes ``PLL_CFG``, ``STATUS.lock_lost`` or the
other domain's registers. ``clk_axi`` keeps running through a core reset, and the core clock keeps running
through an AXI reset.

No port accepts a transfer while the logic behind it is in reset. From at most four ``clk_axi`` cycles after
``rst_axi_n`` falls (the synchronous assertion) until the AXI logic has left reset, AWREADY, WREADY and ARREADY
are low and BVALID and RVALID are low. Where ``rst_axi_n`` rises while ``rst_core_n`` is still low, the AXI logic
stays in reset until the reference domain has seen the overlap end, at most six reference cycles and eleven
core cycles after ``rst_axi_n`` rises, and ``clk_axi`` may give two edges and stop again in that time; where the
overlap was taken as both resets together, it stays in reset until ``PLL_CFG`` and ``STATUS.lock_lost`` have been
reset as well, which in the functional mode follows the relock. No effect of a reset therefore reaches the AXI side after its logic
has left reset: every write that the slave answers takes effect. While the core is in reset or sweeping, table accesses are refused and
beats are ignored up to the first beat taken (see Init sweep). The ``upd_`` outputs are low from the fourth core
clock edge after ``rst_core_n`` falls until the core logic leaves reset. Where the clock is stopped when a reset
falls, as at power-up, these cycles count from its first edge. Until then the outputs are undefined, and the
detector and the AXI master must ignore them.

Power-up. The root clock gate and its synchronizer start in an unknown state, so ``clk_core_out`` and
``clk_axi_out`` may carry pulses of the PLL's start-up output until the fifth rising edge of ``ref_clk``; the PLL
model's start-up output is never faster than the target. From then every clock stays stopped until the PLL has
locked on the reset word: whatever state it starts in, the PLL control closes the root gate within three
reference edges while the PLL is not locked, and the PLL must not report lock within the 12 reference cycles
that the control takes to its reset (the model takes 40 to lock). Nor can the AXI side's power-up state start a
load, since the control takes no request until the copy of the word has been reset after its own reset. Both
resets must be low together at power-up.

Minimum lengths. A reset must be held low for at least 16 cycles of ``ref_clk`` (75.3 ns). That covers the
capture, the two synchronizing stages, the spine stage and the partition's pipeline of the core domain, the AXI
divider and its two extra cycles, and the reference-domain synchronizers of the PLL control. Resets that are
never low at the same time are each taken alone, and resets that are both low for at least 16 reference cycles
at the same time are taken together. An overlap of less than 16 reference cycles may be taken either way, and
``PLL_CFG`` equals the PLL's word afterwards. The first AXI access after ``rst_axi_n`` rises may be issued
8 ``clk_axi`` cycles later, and is taken once the AXI logic has left reset, and the first table access after ``rst_core_n`` rises once ``STATUS.core_ready`` is set.

Clocks
------

===================  ===============  =================================================================
clock                period           source
===================  ===============  =================================================================
``ref_clk``          4.70589 ns       input, asynchronous to the others
``clk_core``         0.941176 ns      PLL output (x5), through the bypass mux and the root gate
``clk_axi``          1.882353 ns      every other ``clk_core`` pulse, 25% duty
``clk_scan``         4.0 ns           ``scan_clk`` through the bypass mux in ``test_mode``
===================  ===============  =================================================================

``clk_core_out`` (south) and ``clk_axi_out`` (north) are copies of ``clk_core`` and ``clk_axi`` in phase with the
port registers, so that the detector and the AXI master can be clocked from them. They stop with the core
clock during a relock.

Top ports
---------

``<d>`` is ``xi``, ``xq``, ``yi`` or ``yq``.

===============================  ======  =====  =================================================================
port                             dir     width  meaning
===============================  ======  =====  =================================================================
``ref_clk``                      in      1      PLL reference, 212.5 MHz
``rst_core_n``                   in      1      core reset, asynchronous, active low
``rst_axi_n``                    in      1      AXI reset, asynchronous, active low
``test_mode``                    in      1      selects ``scan_clk``, opens the root gate, bypasses the divider
``scan_clk``                     in      1      test clock
``scan_en``                      in      1      scan shift enable
``scan_in``                      in      8      chain inputs
``scan_out``                     out     8      chain outputs
``det_<d>_valid``                in      1      beat valid
``det_<d>_dec``                  in      128    64 decisions
``det_<d>_sample``               in      512    64 samples
``upd_<d>_valid``                out     8      record valid, one per lane
``upd_<d>_record``               out     232    eight records
``clk_core_out``                 out     1      forwarded core clock
``clk_axi_out``                  out     1      forwarded AXI clock
``s_axi_awaddr``                 in      12
``s_axi_awprot``                 in      3      ignored
``s_axi_awvalid``, ``_awready``  in/out  1
``s_axi_wdata``                  in      32
``s_axi_wstrb``                  in      4      ignored
``s_axi_wvalid``, ``_wready``    in/out  1
``s_axi_bresp``                  out     2      OKAY 0, SLVERR 2
``s_axi_bvalid``, ``_bready``    out/in  1
``s_axi_araddr``                 in      12
``s_axi_arprot``                 in      3      ignored
``s_axi_arvalid``, ``_arready``  in/out  1
``s_axi_rdata``                  out     32
``s_axi_rresp``                  out     2
``s_axi_rvalid``, ``_rready``    out/in  1
===============================  ======  =====  =================================================================

In scan, chain ``k`` runs from ``scan_in[k]`` through the top's segment ``k`` and then chain ``k`` of ``u_dim_xi``,
``u_dim_xq``, ``u_dim_yi`` and ``u_dim_yq`` in turn to ``scan_out[k]``. The scan ports stand in the RTL; the chains
are stitched in the layout, and ``scan_out`` is low in the RTL.

Partition ports
---------------

``mlse_dim`` has parameter ``NUM_BANKS`` (8 or 4, default 8). Every input is sampled at the rising edge of
``clk`` and every output is driven by a register.

======================  ===  =====  ==========================================================================
port                    dir  width  meaning
======================  ===  =====  ==========================================================================
``clk``                 in   1      core clock
``rst_n``               in   1      synchronous reset, active low, which resets the partition when low at a
                                    single edge
``scan_en``             in   1      scan shift enable, also the clock gates' test enable
``scan_in``             in   8      chain inputs
``scan_out``            out  8      chain outputs
``det_valid``           in   1      beat valid
``det_dec``             in   128    decisions
``det_sample``          in   512    samples
``upd_valid``           out  8      record valid
``upd_record``          out  232    records
``cfg_level_shift``     in   4      L
``cfg_noise_shift``     in   4      N
``cfg_freeze``          in   1      freeze
``tbl_valid``           in   1      one-cycle table access request
``tbl_op``              in   2      0 read, 1 write, 2 raw write
``tbl_index``           in   10     entry
``tbl_wdata``           in   64     write data
``tbl_done``            out  1      one-cycle completion, driven by edge t + 5 for a request sampled at edge t
``tbl_rdata``           out  64     read data, valid with ``tbl_done``
``stat_ready``          out  1      the sweep has finished since the last reset
``stat_accepted``       out  32     counter, includes a beat sampled at edge ``n`` from edge ``n + 5``
``stat_dropped``        out  32     counter, timed as ``stat_accepted``
``stat_frozen``         out  32     counter, timed as ``stat_accepted``
``stat_parity``         out  32     counter, includes a mismatch two edges after the record or ``tbl_done``
                                    of the operation that used the word
======================  ===  =====  ==========================================================================

A beat sampled at edge ``n`` is frozen if ``cfg_freeze`` is high at edge ``n + 1``, and its updates use
``cfg_level_shift`` and ``cfg_noise_shift`` as sampled at edge ``n + 4``.

The top sends ``tbl_valid`` only while ``stat_ready`` is high; the partition ignores it otherwise. A beat or table
request sampled at the edge at which ``stat_ready`` rises is taken. ``tbl_done`` follows every ``tbl_valid`` that it
takes, also for writes. A request sampled at edge ``t`` takes its bank's P4
register at edge ``t + 1``, in place of the candidate of the beat sampled at the ``det_`` pins at edge ``t - 2``,
which is then dropped. Its record, for a write, leaves with ``tbl_done``.
