# Ramona-MLSE

Ramona-MLSE is the channel-estimate adaptation engine of the MLSE detector in a 400G coherent receiver, in ASAP7
at 1.0625 GHz. Four copies of one hardened partition, `mlse_dim`, each keep the 1,024-entry level and noise table
of one real dimension (X-I, X-Q, Y-I, Y-Q) and update it by a saturating LMS step, eight updates per cycle, from
the detector's decisions and samples. The top level, `mlse_top`, holds the PLL, an AXI4-Lite register slave at
half the core clock, clock and reset generation, and the spine pipelining between the south pins and the
partitions. Each partition holds eight 128 x 64 register-file macros; the design has 32 of them and one PLL.

<img src="runs/dim_final.png" alt="mlse_dim routed" width="480">

The routed partition (run `dim_route_4`; `dim_route_6` adds two clock buffers to it): the eight macros in facing pairs along the north and south edges, the
pins on the east edge.

## Status

<img src="runs/top_final.png" alt="mlse_top routed" width="480">

The routed top (run `top_route_6`, finished as `top_route_6b`): the spine between the four partitions, the PLL at
its north end, the pin registers in the strip along the south edge, and the M8 pairs over the partitions' supply
pins.

Both levels have a routed database, a GDS from committed files and a whole `signoff` run with a verdict. The
partition is signed off: its ECO now splits the two clock leaves that broke the clock slew limit, and its whole
run reads SIGNOFF PASS, 27 checks passed (`dim_route_6`, `runs/dim_route_6.rst`).

The top's last finished database (`top_route_6`, finished as `top_route_6b`) was built on the partition's
views of `dim_route_4`. It meets setup at every corner and the IR drop (1.08% VDD, 1.23% VSS, 0.59% VDDA against
1.5%), and its whole run is OPEN: 24 checks pass, and `routing`, `drc`, `lvs`, `slack`, `electrical` and
`levels` are open. The misses (detector and AXI input hold, 108 slew pins behind lifted hold chains, and 318
router markers with 88 traced shorts in one column beside the south-west partition's pins) are listed in
`signoff/pending`; `levels` was open only on the partition's verdict of that time. The top's scan flush, SLVT
share and PLL-layer checks pass; its flat timing fails.

The main flow now holds the fixes that the runs since then called for, and the top is being rebuilt with them
from its floorplan on the partition's new views (`top_route_8`): room beside the partition pins before the tree
and after each hold repair, hold chains spaced along their way back, 100 ps of functional hold margin on the AXI
inputs, and the detector tap one delay buffer shorter from the routing stage on (`runs/top_route_8.rst`). Taken
out in the tree stage instead, that buffer cost 2,394 hold buffers there against 1,471 and left 58 overflowed g-cells at global
route (`top_cts_3`). The top's ECO stage (`make top-eco`, `runs/top_eco_1.rst`) stays on request: its new
detailed route of the whole top did not converge as the routing stage's did (912 violations after pass 15 against
338, `top_eco_2`).

RTL freeze: the RTL is frozen at bf4f46a. The top's runs since then called for no RTL change; their misses were
closed in the clock tree, floorplan and abstracts.
Timing figures of both levels rest on the table macro's typical-only Liberty, derated by 10%, and are estimates in
that sense.

| target | specification | measured | run, commit |
|---|---|---|---|
| updates per cycle, worst dimension, full-rate workload | at least 8.0 | 8.0 | bench `workload`, 26c349b (RTL) |
| random traffic, updates per valid beat | reported | 7.11 (42,540 accepted, 5,324 dropped) | bench `random`, 26c349b |
| detector pins to update pins | at most 13 cycles | 12, checked on every record | bench, every run |
| setup at SS, 5% OCV, 941.18 ps, `mlse_dim`, extracted | no violation | +5.8 ps | signoff `slack`, `dim_route_6` |
| hold at FF, `mlse_dim`, extracted | no violation | +3.8 ps (`dim_route_4`: +6.1 ps) | signoff `slack`, `dim_route_6` |
| port skew at port registers, `mlse_dim` | at most 47.1 ps | 46.6 ps at SS | signoff `clocks`, `dim_route_6` |
| clock slew, `mlse_dim` | at most 60 ps | 53.3 ps at TT (`dim_route_4`: 95.6 ps on 6 pins) | signoff `clocks`, `dim_route_6` |
| data slew, `mlse_dim` | at most 320 ps | met | signoff `electrical`, `dim_route_6` |
| static IR drop, `mlse_dim` | at most 0.5% | 0.28% (1.97 mV) at 84.2 mW | signoff `ir`, `dim_route_6` |
| routing, `mlse_dim` | no marker, M6 and below | 0 markers, 317,100 um of wire | signoff `routing`, `dim_route_6` |
| DRC and LVS, `mlse_dim` | clean | clean | signoff `drc`, `lvs`, `dim_route_6` |
| cells per partition as placed | about 26,000 (limit 52,000) | 37,859 with taps and tree | signoff `size`, `dim_route_4` |
| partition start utilization | 53% | 52.9% | `dim_place_1`, e5385ef |
| SLVT share | at most 35% | 15.4% in `mlse_dim`; 12.7% in the whole top | `make check-vt`, `dim_route_4`, `top_route_6` |
| scan chains, `mlse_dim` | eight, flushed | eight of 670 and 671 flops, flush passes | `make check-scan-dim`, `dim_route_4` |
| four-state run, `mlse_top` RTL | no control output unknown after reset | passes | `make check-xstate`, 006c601 |
| line and branch coverage, `mlse_dim` | at least 90% | 99.0% and 98.9% | `mutants_1`, f40c12d; in CI |
| mutants caught, `mlse_dim` | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `mutants_1` |
| mutants caught, `mlse_top` | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants`, d014bc8 |
| setup at SS, `mlse_top` after its clock tree | no violation | -1.9 ps on one `det_*` input (placement parasitics, one-corner session) | `top_cts_2`, 74f6406 |
| hold at FF, `mlse_top` after its clock tree | no violation | +15.4 ps (one-corner session) | `top_cts_2`, 74f6406 |
| setup at SS and hold at FF, `mlse_top` at global route | no violation | +22.3 ps and -12.1 ps (global-route parasitics, two corners) | `top_route_6` |
| top global route | no overflow | 26 g-cells after 30 passes, on the south-west partition's corner (`top_route_2`: none; trial `top_route_7`: none) | `top_route_6` |
| top detailed route | no violation | 318 markers after passes 0 to 16, all beside the south-west partition's pins (`top_route_5`: 1,976 after passes 0 to 7) | `top_route_6` |
| setup at SS, `mlse_top`, extracted (dirty route) | no violation | +6.9 ps (`top_route_5`: -272.1 ps) | signoff `slack`, `top_route_6` |
| hold at FF, `mlse_top`, extracted (dirty route) | no violation | -13.6 ps, 1,060 endpoints (detector inputs); shift -27.5 ps (AXI and detector inputs) | signoff `slack`, `top_route_6` |
| port skew at port registers, `mlse_top` | at most 47.1 ps | met, with the detector and update pin registers listed as clocked apart | signoff `clocks`, `top_route_6` |
| data slew, `mlse_top` | at most 320 ps | 677 ps at SS, 108 pins, behind lifted hold chains (open; `top_route_5`: 1,009 pins) | signoff `electrical`, `top_route_6` |
| top ECO stage, detailed route of the whole top | no more markers than the routing stage's 318 | 912 violations after pass 15 (routing stage: 338), not finished in this run (`top_eco_1`, with spreading: 14,536 after pass 6, stopped) | `top_eco_2`, d3b4212 |
| routing, DRC and LVS, `mlse_top` | clean | 318 router markers, 88 shorts in the routing trace, 13 DRC markers and 61 LVS shorts, all in one column (open); no M8 length marker at the VDDA strap in the deck's sample | signoff `routing`, `drc`, `lvs`, `top_route_6b` |
| scan chains, `mlse_top` | eight, flushed | eight of 3,737 to 3,742 flops through all levels, flush passes | `make check-scan-top`, `top_route_6` |
| flat timing, both levels, extracted | no violation | SS func setup -5.2 ps (2 endpoints), SS func hold -18.4 ps, FF func hold -14.2 ps; shift not trusted (see `top_route_3.rst`) | `make check-flat`, `top_route_6` |
| layers over the PLL | nothing below M7 | none | `make check-pll-layers`, `top_route_6b` |
| `clk_core_out` from the mean core register arrival | measured, counted in the budgets | +7.9 ps at SS, +1.4 ps at FF (extracted, dirty route) | `top_route_6` |
| top cells, synthesized | at most 1.5 x 24,000 | 19,972 | `top_place_3` |
| top cells as placed, with the tree | about 12,000 (planned) | 35,400 with taps, 2,444 hold buffers (`top_cts_2`); 1,479 hold buffers in `top_route_5` | `top_cts_2`, 74f6406; `top_route_5` |
| top outline | 1.4:1, wide side south | 346.0 x 247.1 um, 1.400 | `top_place_1` |
| channel between partitions | at most 12 um | 11.55 um | `top_place_1` |
| static IR drop, `mlse_top` | at most 1.5% per rail, VDDA included | 1.08% VDD at `u_dim_xq`, 1.23% VSS in the strip, 0.59% VDDA (`top_route_6`: 2.01% and 1.58%) | signoff `ir`, `top_route_6b` |
| power, `mlse_top`, TT workload | reported | 372 mW (partitions at their own runs' figures) | signoff `power`, `top_route_6b` |
| sign-off | SIGNOFF PASS at both levels | `mlse_dim` PASS, 27 checks; `mlse_top` OPEN: 24 checks pass, and `routing`, `drc`, `lvs`, `slack`, `electrical` and `levels` are open | `dim_route_6`; `top_route_6b` |

What is closed: the specification, the reference model and its vector cases, the RTL of every unit at full size,
the self-checking bench with its runs, the constraints of both modes at both levels, the partition's layout to
GDS with its hand-off views (LEF, Liberty for SS, TT and FF each written in a session of its own from an SDC
without `set_driving_cell`, netlist, SPEF), the own checks with their bad-input tests (excerpts in
`runs/checks_1.rst` and `runs/top_route_3.rst`), the top's clock tree, global route, a first routed database and
GDS, the top's setup at every corner, the top's IR drop, and a whole sign-off run at both levels. What is open: a
clean detailed route of the top, and with it the top's routing, DRC and LVS misses in `signoff/pending`; the top's
input hold and remaining slew misses; the partition's clock slew; and the weak points below.

Known weak points:

- The top's detector inputs are timed from the mean of all core registers with no common clock path. The 5%
  derate on a tree of about 590 ps (SS) and their pin registers' lead cost them about 165 ps of setup at SS
  against the reference register. The lead, about 45 ps at FF, is what leaves them hold without delay cells; it
  is more than the port skew window, and the registers are listed under `[[timing.offset]]`. Hold at these
  inputs is repaired only in one-corner sessions.
- The partition's clock tree is balanced over all flops, and the port registers' skew (46.6 ps at SS) passes the
  47.1 ps limit by half a picosecond. Two leaf nets of the banks' P7 clocks kept flops 32 to 38 um from their
  buffer and broke the clock slew limit (95.6 ps at TT, `dim_route_4`). Splitting such leaves in the tree stage
  moved the miss to another leaf and raised port skew to 61.9 ps (`runs/dim_route_5.rst`); the partition's ECO
  now splits them on the routed leaves alone (`dim_route_6`, `runs/dim_route_6.rst`), with a fixed slew bar of
  75 ps at SS that a later tree may need changed.
- The partition's ECO now reruns its session when the router stops on a pin without access point. Rerun with it
  on the partition of `dim_route_4`, the stage listed no pin and wrote a database byte for byte equal to the old
  one, so the partition's views and figures stand.
- The detailed router leaves 318 markers in one column beside the south-west partition's pins (x 120 to 130 um,
  y 0 to 80 um). The Y-I spine stages stand packed there next to the partition's pins, with their output
  inverters and delay cells (61 flip-flops, 137 inverters and 60 delay cells in 7 x 9 um in `top_route_5`). The
  router keeps its last pass rather than its best, and the stage stops after pass 16, where the same flow on the
  old grid was best (282 markers; 1,540 after pass 17).
- Hold chains moved out of the strip get repeaters right after the move, and setup is met. A moved chain stands
  60% of the way from its register to the spine's middle, so its last delay cell can drive up to 30 um back to the
  register: 108 pins still break the slew limit at SS (677 ps) and two the capacitance limit.
- Sign-off's IR check draws each partition's current along the partition's centre line. The M7 straps that close
  it go in at the finish stage, after routing, and the stage stops if a signal wire lies on M7 within 3 um of a
  line; no DRC run other than sign-off's sampled deck has looked at them. The check counts each table macro at
  8.4 mW (its Liberty's internal power and the limits' 3 mW added), where the specification counts 3 mW.
- The detector inputs are timed from the register nearest the mean core arrival, which the SDC helper picks when
  the constraints are read. No register stands at the mean: at FF one group of registers runs 30 to 40 ps ahead
  of it and the rest 5 to 35 ps after it, so the pick falls on whichever register lies nearest the gap. In
  `top_route_7` a stray update pin register at -3.9 ps took it from a spine stage register at +6.0 ps, the
  detector inputs lost 8.6 ps of hold at FF, and hold repair put 1,824 delay cells (211 before) in the strip's
  bottom rows, where the detailed route then failed. The room beside the partition pins, the spaced hold chains and the larger AXI margin of that trial
  wait on a steady reference.
- The top's ECO stage does not yet give a usable route. Routing only the changed nets in a fresh session routed
  every net with guides again over its old wires (177,736 violations after pass 0); routing the whole top again
  from its guides, after the hold and slew repair and the spreading beside the south-west partition's pins, ran
  at several times the routing stage's violations pass for pass. Keeping the new delay cells out of the strip's
  bottom rows did not change that; first passes alone showed that the 1,566 cells spread beside the south-west
  partition's pins cause most of it (50,557 violations after pass 0 with them, 34,795 without, 29,549 for the
  routing stage), so the spreading is out of the stage (`runs/top_eco_1.rst`). The stage runs only on request.
- On the routed top the detector pin registers lead the budgets' reference register by about 15 ps at FF, not
  the 45 ps that the tree stage set on placement estimates. Timed on sign-off's parasitics, one delay buffer less
  in the detector tap's chain leaves 15 functional hold misses at FF (1,060 before), on hops into the spine with
  over 680 ps of setup at SS, and setup at SS on the detector inputs at +4.5 ps; a second buffer less would break
  setup on 156 of them.
- The AXI inputs miss hold in shift by up to 27.5 ps at FF. The flow cannot time shift through the held-open AXI
  gate, so it gives them 60 ps of functional hold margin after the tree; they read 37 ps functional once routed,
  and shift reads them 65 ps lower. The detector inputs miss hold at FF by 13.6 ps in the functional mode, and more
  in shift.
- The flat timing script's shift mode reads AXI input hold about 420 ps worse than sign-off does; the cause (the
  clock gates' test enables set to unknown) is presumed, not shown.
- The top places about 4,500 repeaters on the long hops between the strip and the spine stages, and the strip
  cannot hold every pin's buffer beside its pin: port buffers far from their pin are moved back at global route.
- The top's clock tree balances the partitions on placement estimates; on the routed top their registers stand
  22 to 32 ps (SS) after the top's mean.
- Synthesis merges equal registers (the eight banks' copies of the broadcast write word). The `rtl` check pairs
  what these registers feed only by its random runs (208 of 18,978 points), as listed in the configuration.
- The top's cell count is above the 12,000 estimate, mostly scan flops with inverted outputs and their inverters.
- `clk_axi` has a 25% duty cycle, since it is gated from `clk_core`.
- In the functional mode `scan_en` is held by case analysis, and its tree is timed only in shift.
- Two mutants survive at the top: the AXI write-address capture condition and the bank's `done_valid` reset.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the flat timing script sets
  those enables to unknown in shift. The flow's own shift reports have that blind spot, and signoff does not.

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
checks, and `signoff run --early` at both levels. A fresh clone passed it in about 11 minutes (commit 29c0932).

| command | result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check |
| `make handoff` | the hand-off set in `build/handoff`; it stops while the top's flat timing fails, as it does now |
| `make dim-finish`, `make top-finish` | a level through clock tree, routing, ECO (partition), fill, GDS and final reports |
| `make top-groute`, `make top-route` | the top's global route with its repairs (checkpoint `route_global.odb`), then its detailed route, bounded to passes 0 to 16 |
| `make top-eco` | the top's ECO stage on its routed database (`eco.odb`): hold at FF in each mode, slew repair, a new detailed route; not read by the finish stage (`runs/top_eco_1.rst`) |
| `make dim-abstract` | the partition's LEF and one Liberty view a corner, from the routed partition |
| `make dim-place`, `make top-place` | synthesis, floorplan, power grid and placement in `build/dim`, `build/top` |
| `make check-scan-dim`, `check-scan-top` | scan shift flush through every chain of a final netlist |
| `make check-xstate` | four-state Icarus run of the top RTL |
| `make check-flat` | flat timing of the top with the partition netlists and SPEF, SS and FF, both modes |
| `make check-vt`, `check-pll-layers` | SLVT share; no shape below M7 over the PLL |
| `make check-scripts-selftest` | every own check fails on its bad inputs |
| `tb/run_bench.sh` | builds the bench with Verilator and runs every run |

A stage runs again only when the content of one of its inputs changes. `build/` may be a link to a folder
outside the checkout.
