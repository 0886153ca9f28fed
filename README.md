# Ramona-MLSE

Ramona-MLSE is the channel-estimate adaptation engine of the MLSE detector in a 400G coherent receiver, in ASAP7
at 1.0625 GHz. Four copies of one hardened partition, `mlse_dim`, each keep the 1,024-entry level and noise table
of one real dimension (X-I, X-Q, Y-I, Y-Q) and update it by a saturating LMS step, eight updates per cycle, from
the detector's decisions and samples. The top level, `mlse_top`, holds the PLL, an AXI4-Lite register slave at
half the core clock, clock and reset generation, and the spine pipelining between the south pins and the
partitions. Each partition holds eight 128 x 64 register-file macros; the design has 32 of them and one PLL.

<img src="runs/dim_final.png" alt="mlse_dim routed" width="480">

The routed partition (run `dim_route_8`): the eight macros in facing pairs along the north and south edges, the
pins on the east edge.

## Status

<img src="runs/top_final.png" alt="mlse_top routed" width="480">

The routed top (run `top_eco_11`, RTL of 888f4c5, flow of 8b17922), layers up to M7, drawn from its GDS by
`flow/klayout/picture.py`: the spine between the four partitions, the PLL at its north end, the pin registers
in the strip along the south edge, and the channel between the north and south partitions, where the spine
holds 626 of the route's 630 markers.

**The routed top of the mended RTL is `top_eco_11`** (`runs/top_eco_11.rst`), built from an empty build folder
at 8b17922: the partition as `dim_route_8`, the top's stages up to its ECO as `top_route_13`, and an ECO that
gives late port registers and slow clock pins a leaf buffer of their own. Its whole sign-off run, made after the
partition's own run on the same GDS as `make signoff` orders them (`signoff run signoff/mlse_top.toml`,
28 minutes, comparing with `runs/signoff.csv`), reads:

    SIGNOFF OPEN mlse_top (not signed off): 23 passed; open: routing, drc, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

`record`, `crossings`, `gatesim` (24 runs, `reset_pair`, `reset_overlap` and `testmode` among them, on the
routed netlist), `ir`, `power`, `placement`, `sdc`, `constrained`, `exceptions` and the rest pass. Power is
374.6 mW at TT on the workload, each partition counted with the 84.08 mW of its own run and 33.3 mW in the top's
own cells; static IR drop, with the partitions' current drawn, is 1.08% on VDD, 1.19% on VSS and 0.59% on VDDA
against the top's share of 1.5%, and the partition's own 0.28% (share 0.5%) brings the worst rail to 1.46% of
the 2% limit (estimates: the table macro has a typical-only view, and the PLL's power is its view's). What is
open, each a row in `signoff/pending` with its figure: 630 router markers, 626 of them in the spine where the
channel between the north and south partitions meets it (x 180 to 210 um, y 130 to 145 um), which give 69 shorts
in LVS and 64 spacing violations of M4 to M7 and V4 to V6 in DRC; setup -1.96 ps at SS on one output,
`upd_yq_record[211]`; hold -1.34 ps at FF on one hop into the spine in both modes; data slew 320.7 ps at SS on
one pin (limit 320); port skew 48.97 ps at SS on `u_spine_det_yq.q[358]_reg` (limit 47.06); and `levels`, on the
partition's own open row. Clock slew passes (`u_axi.ar_addr_q[3]_reg`, 76.6 ps at TT on `top_eco_10`, has a leaf
buffer of its own), as does port skew at `u_spine_det_yq.q[10]_reg` (70.3 ps on `top_eco_10`). Flat timing
(`make check-flat`) fails on the partition's own setup miss (-7.35 ps at SS) and on the same hop's hold (-1.36 ps
at FF in both modes); `check-scan-top`, `check-vt`, `check-pll-layers` and the top's floorplan check pass on
`top_eco_11`. The top is not signed off.

The earlier routed tops, `top_eco_8` (RTL of eeffbf9) and `top_eco_6` (2d4f0cf), lack the reset
mend of 888f4c5 and carry the reset faults that the bench's `reset_overlap` and `testmode` runs find on that RTL.

In the RTL of 888f4c5 both resets are taken together once their reference-domain synchronizers have both been
asserted for eight reference cycles, and that one decision resets the PLL control, `PLL_CFG` and the lock-lost
state. The AXI reset, once asserted, is held while the reference domain sees both resets and while that reset of
the PLL word's copy is under way, so no effect of the decision reaches the AXI side after its logic has left
reset; the PLL control takes requests only once the copy's reset has ended, and closes the root gate whenever
the PLL is not locked, so that at power-up the clocks may pulse only until the fifth reference edge (the
interface's Resets). The bench's `reset_pair`, `reset_overlap` and `testmode` runs and 40 of 40 power-ups from
random initial values pass on that RTL; `reset_overlap` and `testmode` fail on the RTL before it. Sign-off's
lock, design, bench, coverage and mutants groups pass at both levels, and its `gatesim` (three random starts and
all ones) passes every run on the synthesized and on the routed netlist of 888f4c5 (`top_eco_11`). The detector and AXI ports are timed from the
forwarded clocks `clk_core_out` and `clk_axi_out`, and `scan_en` is timed in shift at both levels with the shift
budget.

The partition was laid out with these constraints and 2.7 ns outside on its `scan_en` in shift (`dim_route_8`,
`runs/dim_route_8.rst`); the reset mend does not change it. Its whole sign-off run on this machine's rebuild of it (`top_eco_11`'s
partition, equal to `dim_route_8`) reads SIGNOFF OPEN with 28 checks passed and `slack` open: setup at SS -7.47 ps on 2 of 11,410 endpoints, which the ECO's route of the
changed nets took below zero after its repair to +5 ps. The miss is in `signoff/pending`. Port skew (41.05 ps,
limit 47.06) and clock slew (59.75 ps at TT, limit 60) pass, hold is met at every corner (+3.87 ps at FF), and
`scan_en` meets shift setup at SS by 168.4 ps.


The patch stage for the misses left by a route of the whole top (`flow/openroad/patch_top.tcl`,
`flow/openroad/patch_wires.tcl`, `flow/openroad/patch_top.sh`, `runs/patch_trial_1.rst`) is not used by this
layout. Its scripts and self-test stay in the tree, outside the build and CI; they run at commit 2d4f0cf
(`make top-patch`, and `tests/checks/test_patch_wires.sh` in CI there).

Timing figures of both levels rest on the table macro's typical-only Liberty, derated by 10%, and are estimates in
that sense.

| target | specification | measured | run, commit |
|---|---|---|---|
| updates per cycle, worst dimension, full-rate workload | at least 8.0 | 8.0 | bench `workload`, 26c349b (RTL) |
| random traffic, updates per valid beat | reported | 7.11 (42,540 accepted, 5,324 dropped) | bench `random`, 26c349b |
| detector pins to update pins | at most 13 cycles | 12, checked on every record | bench, every run |
| one reset after the other | no PLL load, `PLL_CFG` and `lock_lost` kept | met at gaps of 0, 1 and 2 reference cycles, both orders | bench `reset_pair`, eeffbf9 |
| AXI reset overlapping a core reset, a `PLL_CFG` write after it | the write takes effect | met at overlaps of 0 to 18 reference cycles, writes at the 8th to 14th `clk_axi` edge, and in test mode | bench `reset_overlap`, `testmode`, 888f4c5 |
| power-up from random initial values | no clock from the fifth reference edge until the lock on the reset word | met on 40 of 40 seeds (RTL) | `tb/run_bench.sh` and a 40-seed sweep, 888f4c5 |
| setup at SS, 5% OCV, 941.18 ps, `mlse_dim`, extracted | no violation | -7.47 ps on 2 endpoints (open) | signoff `slack`, `dim_route_8` |
| hold at FF, `mlse_dim`, extracted | no violation | +3.87 ps | signoff `slack`, `dim_route_8` |
| `scan_en` in shift, `mlse_dim`, extracted, 2.7 ns outside | no violation | setup +168.4 ps at SS | signoff `slack`, `dim_route_8` |
| port skew at port registers, `mlse_dim` | at most 47.06 ps | 41.05 ps at SS | signoff `clocks`, `dim_route_8` |
| clock slew, `mlse_dim` | at most 60 ps | 59.75 ps at TT | signoff `clocks`, `dim_route_8` |
| data slew, `mlse_dim` | at most 320 ps | 285.9 ps at SS | signoff `electrical`, `dim_route_8` |
| static IR drop, `mlse_dim` | at most 0.5% | 0.28% (1.93 mV) at 84.1 mW (estimate) | signoff `ir`, `dim_route_8` |
| routing, `mlse_dim` | no marker, M6 and below | 0 markers, 319,490 um of wire | signoff `routing`, `dim_route_8` |
| DRC and LVS, `mlse_dim` | clean | clean | signoff `drc`, `lvs`, `dim_route_8` |
| cells per partition as placed | about 26,000 (limit 52,000) | 37,912 with taps and tree; 29,423 without buffers and ties | final report and signoff `size`, `dim_route_8` |
| partition start utilization | 53% | 52.9% | `dim_place_1`, e5385ef |
| SLVT share | at most 35% | 15.3% in `mlse_dim` | `dim_route_8` final report |
| scan chains, `mlse_dim` | eight, flushed | eight of 670 and 671 flops, flush passes | `make check-scan-dim`, `dim_route_8` |
| four-state run, `mlse_top` RTL | no control output unknown after reset | passes | `make check-xstate`, 888f4c5 |
| line and branch coverage, `mlse_dim` | at least 90% | 99.0% and 98.9% | signoff `coverage`, `dim_route_8`; in CI |
| mutants caught, `mlse_dim` | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | signoff `mutants`, `dim_route_8` |
| mutants caught, `mlse_top` | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | signoff `mutants`, 888f4c5; in CI |
| top global route, RTL of eeffbf9 | no overflow | none after 30 passes | `top_route_11`, f5d384f |
| setup at SS and hold at FF, `mlse_top` at global route, RTL of eeffbf9 | no violation | +25.01 ps and +4.60 ps (global-route parasitics, two corners, detector and AXI budgets from the mean) | `top_route_11` |
| setup at SS, `mlse_top`, extracted, RTL of 888f4c5 | no violation | -1.96 ps on 1 output, `upd_yq_record[211]` (open); +1.82 ps on `clk_core` registers | signoff `slack`, `top_eco_11`, 8b17922 |
| hold at FF, `mlse_top`, extracted, both modes | no violation | -1.34 ps on 1 hop into the spine (open) | signoff `slack`, `top_eco_11` |
| `mlse_top` data slew | at most 320 ps | 320.7 ps at SS on 1 pin (open) | signoff `electrical`, `top_eco_11` |
| `mlse_top` port skew, `clk_core` at SS | at most 47.06 ps | 48.97 ps at `u_spine_det_yq.q[358]_reg` (open); 70.3 ps at `q[10]` on `top_eco_10` | signoff `clocks`, `top_eco_11` |
| `mlse_top` clock slew | at most 60 ps at TT | passes (76.6 ps on `top_eco_10`) | signoff `clocks`, `top_eco_11` |
| `mlse_top` clock-domain crossings | every crossing listed with its scheme | passes | signoff `crossings`, `top_eco_11` |
| `mlse_top` routing | no marker, nothing below M7 over a partition | 630 markers, 626 in the spine at the channel (open); nothing below M7 over a partition | signoff `routing`, ECO route, `top_eco_11` |
| `mlse_top` DRC and LVS | clean | 64 spacing violations on M4 to M7 and V4 to V6, 69 shorts (open) | signoff `drc`, `lvs`, `top_eco_11` |
| static IR drop, `mlse_top`, partitions' current drawn | at most 1.5% a rail (2% with the partition's 0.5%) | VDD 1.08%, VSS 1.19%, VDDA 0.59% (estimate) | signoff `ir`, `top_eco_11` after the partition's run |
| power at TT, workload, whole design | reported | 374.6 mW: 4 x 84.08 mW partitions, 5.0 mW PLL, 33.3 mW top cells (estimate) | signoff `power`, `top_eco_11` after the partition's run |
| `mlse_top` gate-level runs on the routed netlist | pass | 24 of 24, `reset_pair`, `reset_overlap` and `testmode` among them | signoff `gatesim`, `top_eco_11` |
| `mlse_top` flat timing | no violation | setup -7.35 ps at SS, the partition's own miss; hold -1.36 ps at FF (open) | `make check-flat`, `top_eco_11` |
| `mlse_top` whole sign-off, after the partition's | SIGNOFF PASS | SIGNOFF OPEN: routing, drc, lvs, slack, clocks, electrical and levels open; `record` passes | signoff, `top_eco_11`, 8b17922, pending of 8ab8719 |
| `mlse_top` global route, RTL of 888f4c5 | no overflow | none after 30 passes | `top_route_13`, 84bdb70 |
| setup at SS and hold at FF, `mlse_top` at global route, RTL of 888f4c5 | no violation | +24.18 ps and +7.55 ps (global-route parasitics, two corners) | `top_route_13`, 84bdb70 |

What is closed: the specification, the reference model and its vector cases, the RTL of every unit at full size,
the self-checking bench with its runs, the constraints of both modes at both levels, the partition's layout to
GDS with its hand-off views (LEF, Liberty for SS, TT and FF each written in a session of its own, netlist, SPEF),
and the own checks with their bad-input tests. What is open: the partition's two setup endpoints and the top's
misses on `top_eco_11` (each in `signoff/pending`), above all the router markers at the spine's channel and the
shorts and spacing violations they give, and the weak points below.

Known weak points:

- The tree stages build the scan enable's trees by gain under the functional constraints, which hold `scan_en`
  low, and both are built again by timing in shift: the partition's in its tree stage's shift session, the top's
  in its ECO, where the four partitions' pins hang on a buffer of their own, bounded to 0.9 ns after the top's
  1.8 ns outside. The partition's shift budget gives its tree the rest, from 2.7 ns outside; whether the two
  meet a flat path through a partition is shown only by the flat timing of the top.
- The partitions' Liberty views are written from the functional constraints, so they have no arc at `scan_en`.
  The top's sign-off times the scan enable up to the partitions' pins only; the flat timing times it through.
- The partition's clock tree is balanced over all flops, and its port registers' skew and its clock pins' slew
  sit near their limits, so a small change upstream of the route moves them across (`dim_route_7` missed both,
  `dim_route_8` meets slew by 0.25 ps). The ECO moves a port register over 43 ps from the mean to an earlier leaf
  only where its inputs keep 10 ps of setup; on `dim_route_8` two parity flags stayed on their late leaf at 56.5
  and 55.4 ps, and sign-off's measure still passed (41.05 ps).
- The partition's ECO repairs setup to +5 ps on the extracted routes and then routes the changed nets; that route
  took two paths of `dim_route_8` to -7.47 and -1.64 ps, and no second round runs.
- In the top's two-corner sessions (tree stage, routing stage) a generated clock's latency mixes the corners, so
  there the detector and AXI budgets count from the mean register arrival, to which the tree brings
  `clk_core_out`; only the one-corner sessions, the final reports and sign-off time them from the forwarded clocks.
- The detector inputs have no common clock path with `clk_core_out` beyond the root. The 5% derate on a tree of
  about 590 ps (SS) and their pin registers' lead cost them about 165 ps of setup at SS; the lead, about 45 ps at
  FF, is what leaves them hold without delay cells, and the registers are listed under `[[timing.offset]]`.
  Their input buffers are chosen from one-corner tables on the routing stage's wires, and each route of the whole
  top moves their slack by a few picoseconds.
- The ECO's sessions read the SPEF again after their changes, with estimates set first, so a net that keeps its
  name through a change takes the SPEF's old values: on `top_eco_8` a hop into the spine that the hold repair left
  at +5.04 ps read -11.18 ps so, and -6.13 ps on estimates alone. Figures between the ECO's sessions are estimates;
  only the extraction after its route counts.
- The top's ECO stage routes the whole top again from its guides, since routing only the changed nets in a fresh
  session routed every net again over its old wires (`top_eco_1`). The router keeps its last pass rather than
  its best, and stops after pass 16.
- Long hops from the spine to the update pin registers in the strip are driven by small gates 125 um away, and a
  route of the whole top moves such nets' slew by up to about 100 ps (`top_eco_4` to `top_eco_6`).
- Sign-off's IR check draws each partition's current along the partition's centre line. The M7 straps that close
  it go in at the finish stage, after routing, and no DRC run other than sign-off's sampled deck has looked at
  them. The check counts each table macro at 8.4 mW (its Liberty's internal power and the limits' 3 mW added),
  where the specification counts 3 mW.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, and in shift `test_mode`
  holds the root gate's and the AXI gate's. The ECO's shift sessions and the flat timing script read the
  sequential views with the gates' enable condition taken off; the flow's other sessions do not time shift.
- Synthesis merges equal registers (the eight banks' copies of the broadcast write word). The `rtl` check pairs
  what these registers feed only by its random runs, as listed in the configuration.
- The top's cell count is above the 12,000 estimate, mostly scan flops with inverted outputs and their inverters.
- `clk_axi` has a 25% duty cycle, since it is gated from `clk_core`.
- Two mutants survive at the top: the AXI write-address capture condition and the bank's `done_valid` reset.
- The strip below each south partition reaches the spine only under the partition's corner, on M2 to M6, so
  every wire between the spine and a pin register under a partition crosses there. `top_eco_8`'s 87 markers
  lie there, and 787 of `top_eco_9`'s 860. On `top_route_12` the tree stage put 414 hold buffers into each
  20 x 40 um corner, about 250 of the 828 on scan hops into the pin registers' scan inputs, and a global route
  of its tree database without them had no overflow (`runs/top_eco_9.rst`). Since 84bdb70 each scan chain runs
  through its detector pin registers last, so it has one such hop, and the tree stage's hold repair takes the
  HB4xp67: in `top_route_13` that put 369 delay cells into the corners, and its global route had no overflow
  (`runs/top_route_13.rst`). In `top_eco_11` the corners have no marker; 626 of its 630 lie in the
  spine where the channel between the north and south partitions meets it (x 180 to 210 um, y 130 to 145 um),
  though the global route has no overflowed g-cell there, and the other four in the spine too: the cause has not
  been read.
- Where an AXI reset rises while the core reset is still low, the AXI logic stays in reset until the reference
  domain has seen the overlap end, at most six reference cycles and eleven core cycles after the pin (and
  `clk_axi` may give two edges and stop again meanwhile), so a transfer offered at the 8th `clk_axi` edge waits;
  where the overlap is taken as both resets together, it waits for the relock. The interface's Resets states it.
- At power-up the root gate's synchronizer starts in an unknown state, so the clocks may pulse until the fifth
  reference edge; the PLL model's start-up output is slower than the target there, and a real PLL's start-up
  output is not modelled. The window rests on the PLL not reporting lock within 12 reference cycles of power-up.
- The RTL bench powers up from random initial values only in the four extra runs of `tb/run_bench.sh`; sign-off's
  RTL runs start from zeros, and its netlist runs from three random starts and all ones.
- The ECO's skew session moves a port register by the arrival of the new leaf's nearest sinks, and leaves a
  synchronizer's stages on their leaf. Registers within 43 ps of the mean are not moved. The estimate missed by
  11.5 ps on `top_eco_11` (`u_spine_det_yq.q[358]_reg`, 37.5 ps estimated, 48.97 ps at sign-off). A late port
  register that no leaf serves gets a leaf buffer of its own on a net above, estimated with a fixed 37 ps for
  the new buffer; the three so placed in `top_eco_11` are within the limit.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `interface.rst` (ports, registers and behaviour), `plan.rst` (pipeline, clocks, resets, budgets, floorplan, power), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | the PLL's LEF, Liberty and model; the table macro's model |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/` |
| `tb/` | the top-level testbench and the four-state bench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, configuration by level, flow checks; `flow/checks/` holds the own sign-off scripts |
| `signoff/` | sign-off configurations and `pending`; the `*.limits.toml` files are the specification's locked limits; `mlse_top.power.toml` is generated by `flow/bump_sources.py` |
| `tests/` | vector cases, and the bad-input tests of the own checks |
| `runs/` | the runs table, a record of each run that decided something, layout pictures, `signoff.csv` |

## Tools

The project needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module,
Python 3.11 with pytest, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command (1.6d), configured by
`signoff/mlse_dim.toml` and `signoff/mlse_top.toml`. It is the only sign-off; the own checks cover what it does
not measure.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls it). It runs the model's tests, the
four-state run and the own checks' bad-input tests that need no layout, `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the partition's flow to placement with its flow and floorplan
checks, and `signoff run --early` at both levels. A fresh clone passed it in 16 minutes (931 s, 14 of 14 steps), with an empty HOME, beside
the partition's layout on 4 to 12 threads (commit d2371ce), and in 47 minutes at the lowest priority beside
the top's detailed route on 14 threads (commit cd1838a); fresh clones of 5ebf779 and 3bf4664 passed it in 733 s and
738 s on an idle machine, 14 of 14 steps.

| command | result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, the partition first (the top's `levels`, `power` and `ir` read its run), then every own check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` in that order |
| `make handoff` | the hand-off set in `build/handoff`; it stops while the top's flat timing fails, as it does now |
| `make dim-finish`, `make top-finish` | a level through clock tree, routing, ECO, fill, GDS and final reports |
| `make top-groute`, `make top-route` | the top's global route with its repairs (checkpoint `route_global.odb`), then a detailed route of pass 0 alone, whose wires serve the ECO's extraction |
| `make top-eco` | the top's ECO stage on its routed database (`eco.odb`): port register moves, slew repair, the scan enable's tree built again in shift, the detector inputs' buffers from three timing tables, hold at FF in each mode and on the scan enable at SS, setup at SS, a new detailed route of the whole top (`runs/top_eco_1.rst`) |
| `make dim-abstract` | the partition's LEF and one Liberty view a corner, from the routed partition |
| `make dim-place`, `make top-place` | synthesis, floorplan, power grid and placement in `build/dim`, `build/top` |
| `make check-scan-dim`, `check-scan-top` | scan shift flush through every chain of a final netlist |
| `make check-xstate` | four-state Icarus run of the top RTL |
| `make check-flat` | flat timing of the top with the partition netlists and SPEF, SS and FF, both modes |
| `make check-vt`, `check-pll-layers` | SLVT share; no shape below M7 over the PLL |
| `make check-scripts-selftest` | every own check fails on its bad inputs |
| `tb/run_bench.sh` | builds the bench with Verilator and runs every run, and four power-ups from random initial values |

A stage runs again only when the content of one of its inputs changes. `build/` may be a link to a folder
outside the checkout.
