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

The routed top (run `top_route_8` after its ECO, `top_eco_3`): the spine between the four partitions, the PLL at
its north end, the pin registers in the strip along the south edge, and the M8 pairs over the partitions' supply
pins.

Both levels have a routed database, a GDS from committed files and a whole `signoff` run with a verdict. The
partition is signed off: its ECO now splits the two clock leaves that broke the clock slew limit, and its whole
run reads SIGNOFF PASS, 27 checks passed (`dim_route_6`, `runs/dim_route_6.rst`).

The top was rebuilt from its floorplan on the partition's new views (`top_route_8`, `runs/top_route_8.rst`),
with room made beside the partition pins before the tree and after each hold repair, hold chains spaced along
their way back, 100 ps of functional hold margin on the AXI inputs, and the detector tap one delay buffer shorter
after the tree's own hold repair. Global routing ends with no overflow, and the detailed router went from 27,315
violations after pass 0 to 2 after pass 16 (`top_route_6`: 318). The ECO stage on that database (`top_eco_3`,
`runs/top_eco_1.rst`) repairs functional hold at FF and slew on extracted parasitics (425 cells) and routes the
whole top again, which ended with no marker after pass 16; the finish stage now reads its database.

The top's whole run on it is OPEN: 26 checks pass, `routing`, `drc`, `lvs`, `ir`, `clocks` and `levels` among
them, and `slack` and `electrical` are open (`top_eco_3`). What remains is listed in `signoff/pending`: setup at
SS on 47 detector inputs, by up to 33.0 ps, where the ECO's functional hold repair put a delay cell between the
port and its input buffer for misses of at most 2.8 ps, and on `scan_out[6]` (-13.4 ps); functional hold at FF on
one scan hop (-1.8 ps); the detector inputs' hold in shift (up to -7.8 ps at FF, 668 endpoints); and 5 pins over
the slew limit (348 ps). Before the ECO (`top_route_8`) the run was OPEN with 24 checks passed: two router markers
and a short, three scan outputs 6.2 ps short of setup, functional hold at FF on 57 endpoints (worst -17.5 ps) and
74 slew pins, with the detector inputs' setup at +26.9 ps. The top's scan flush, SLVT share and PLL-layer checks
pass on the ECO's database; its flat timing fails.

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
| SLVT share | at most 35% | 15.4% in `mlse_dim`; 12.6% in the whole top | `make check-vt`, `dim_route_6`, `top_eco_3` |
| scan chains, `mlse_dim` | eight, flushed | eight of 670 and 671 flops, flush passes | `make check-scan-dim`, `dim_route_6` |
| four-state run, `mlse_top` RTL | no control output unknown after reset | passes | `make check-xstate`, 006c601 |
| line and branch coverage, `mlse_dim` | at least 90% | 99.0% and 98.9% | `mutants_1`, f40c12d; in CI |
| mutants caught, `mlse_dim` | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `mutants_1` |
| mutants caught, `mlse_top` | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants`, d014bc8 |
| setup at SS, `mlse_top` after its clock tree | no violation | -1.9 ps on one `det_*` input (placement parasitics, one-corner session) | `top_cts_2`, 74f6406 |
| hold at FF, `mlse_top` after its clock tree | no violation | +15.4 ps (one-corner session) | `top_cts_2`, 74f6406 |
| setup at SS and hold at FF, `mlse_top` at global route | no violation | +21.5 ps and +6.0 ps (global-route parasitics, two corners, detector inputs left to the one-corner sessions) | `top_route_8` |
| top global route | no overflow | none after 30 passes (`top_route_6`: 26 g-cells) | `top_route_8` |
| top detailed route | no violation | 0 markers after the ECO's route of passes 0 to 16 (`top_route_8`: 2; `top_route_6`: 318) | `top_eco_3`; `top_route_8` |
| setup at SS, `mlse_top`, extracted | no violation | -33.0 ps on 47 detector inputs behind the ECO's delay cells, `scan_out[6]` -13.4 ps (open; `top_route_8` before the ECO: registers +26.9 ps, 3 scan outputs -6.2 ps) | signoff `slack`, `top_eco_3` |
| hold at FF, `mlse_top`, extracted | no violation | functional -1.8 ps on 1 endpoint; shift -7.8 ps on the detector inputs, 668 endpoints at FF, 180 at TT, 22 at SS (open; `top_route_8`: functional -17.5 ps on 57, shift -13.1 ps) | signoff `slack`, `top_eco_3` |
| port skew at port registers, `mlse_top` | at most 47.1 ps | 45.3 ps at SS, with the detector and update pin registers listed as clocked apart | signoff `clocks`, `top_eco_3` |
| data slew, `mlse_top` | at most 320 ps | 348 ps at SS on 5 pins (open; `top_route_8`: 391 ps on 74 pins); capacitance met | signoff `electrical`, `top_eco_3` |
| top ECO stage, detailed route of the whole top | no more markers than the routing stage's | 0 after pass 16 on `top_route_8` (routing stage: 2); on `top_route_6` 912 after pass 15, not finished (`top_eco_2`) | `top_eco_3` |
| routing, DRC and LVS, `mlse_top` | clean | clean; DRC in the deck's sample of 175 of 875 windows (`top_route_8`: 2 markers and one short) | signoff `routing`, `drc`, `lvs`, `top_eco_3` |
| scan chains, `mlse_top` | eight, flushed | eight of 3,737 to 3,742 flops through all levels, flush passes | `make check-scan-top`, `top_eco_3` |
| flat timing, both levels, extracted | no violation | SS func setup -33.5 ps (51 endpoints), FF func hold -1.8 ps (1); both forwarded clock ports counted unconstrained; shift not trusted (see `top_route_3.rst`) | `make check-flat`, `top_eco_3` |
| layers over the PLL | nothing below M7 | none | `make check-pll-layers`, `top_eco_3` |
| `clk_core_out` from the mean core register arrival | measured, counted in the budgets | +15.1 ps at SS, +4.9 ps at FF (extracted) | `top_eco_3` |
| top cells, synthesized | at most 1.5 x 24,000 | 19,972 | `top_place_3` |
| top cells as placed, with the tree | about 12,000 (planned) | 33,348 with taps after the ECO (`top_route_8`: 32,923, of them 3,292 hold and delay cells) | signoff `placement`, `top_eco_3` |
| top outline | 1.4:1, wide side south | 346.0 x 247.1 um, 1.400 | `top_place_1` |
| channel between partitions | at most 12 um | 11.55 um | `top_place_1` |
| static IR drop, `mlse_top` | at most 1.5% per rail, VDDA included | 1.08% VDD at `u_dim_xq`, 1.24% VSS in the strip, 0.59% VDDA | signoff `ir`, `top_eco_3` |
| power, `mlse_top`, TT workload | reported | 373 mW (partitions at their own runs' figures) | signoff `power`, `top_eco_3` |
| sign-off | SIGNOFF PASS at both levels | `mlse_dim` PASS, 27 checks; `mlse_top` OPEN: 26 checks pass, and `slack` and `electrical` are open (`top_route_8`: 24, with `routing` and `lvs` open too) | `dim_route_6`; `top_eco_3` |

What is closed: the specification, the reference model and its vector cases, the RTL of every unit at full size,
the self-checking bench with its runs, the constraints of both modes at both levels, the partition's layout to
GDS with its hand-off views (LEF, Liberty for SS, TT and FF each written in a session of its own from an SDC
without `set_driving_cell`, netlist, SPEF) and its sign-off (SIGNOFF PASS), the own checks with their bad-input
tests (excerpts in `runs/checks_1.rst` and `runs/top_route_3.rst`), the top's clock tree, global route with no
overflow, a clean detailed route after its ECO, its GDS, routing, DRC in the deck's sample, LVS, IR drop, clocks
and port skew, and a whole sign-off run at both levels. What is open at the top: setup at SS on 47 detector
inputs and one scan output, hold at FF on one scan hop and the detector inputs' hold in shift, and 5 slew pins,
all in `signoff/pending`; and the weak points below.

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
- The routing stage left two markers on M3 over supply rails (`top_route_8`); the ECO's route of the whole top
  ended clean (`top_eco_3`). The router keeps its last pass rather than its best, and both stop after pass 16;
  on the old grid the same flow rose from 282 markers after pass 16 to 1,540 after pass 17 (`top_route_6`).
- Hold chains moved out of the strip get repeaters right after the move, and their cells now stand spaced along
  the way back to their register: the slew misses behind them are gone. 74 pins still break the slew limit at
  SS before the ECO (391 ps), the inputs of update pin registers in the strip, the worst of them driven from its
  gate in the spine 125 um away; the ECO's repair on extracted parasitics leaves 5 (348 ps), among them the root
  and AXI gates' SE pins.
- Sign-off's IR check draws each partition's current along the partition's centre line. The M7 straps that close
  it go in at the finish stage, after routing, and the stage stops if a signal wire lies on M7 within 3 um of a
  line; no DRC run other than sign-off's sampled deck has looked at them. The check counts each table macro at
  8.4 mW (its Liberty's internal power and the limits' 3 mW added), where the specification counts 3 mW.
- The detector inputs are timed from the register nearest the mean core arrival, which the SDC helper picks when
  the constraints are read. No register stands at the mean: at FF one group of registers runs 30 to 40 ps ahead
  of it and the rest 5 to 35 ps after it, so the pick falls on whichever register lies nearest the gap. With the
  room beside the partition pins it falls on a stray update pin register, `u_south_xi.pin_upd_record[119]_reg`
  (`top_route_7`, `top_route_8`), and the inputs lose about 8.6 ps of hold at FF. With the tap's buffer taken out
  after the tree's repair the fast-corner session needs 109 delay cells on them; with it left in, 1,824 in the
  strip's bottom rows, where the detailed route of `top_route_7` failed.
- The top's ECO stage routes the whole top again from its guides, since routing only the changed nets in a fresh
  session routed every net again over its old wires (177,736 violations after pass 0, `top_eco_1`). With 425
  cells added it converged as the routing stage's route did (`top_eco_3`); with 1,497, most of them delay cells on
  the detector inputs for shift hold, its first pass ran 54% above the routing stage's and it was stopped. Its
  functional hold repair put HB2xp67 delay cells between detector ports and their input buffers for misses of at
  most 2.8 ps at FF, kept above the strip's bottom 10 um, so that each such input's wire runs up to its cell and
  back down: 47 of them now miss setup at SS by up to 33.0 ps, where the inputs kept 26.9 ps before. Its route session reads the detector inputs' setup against the reference
  register of a two-corner session, which showed them at -6.2 ps at most, so the cost was not seen before
  routing. The smaller delay cell alone, or a cell in the bottom rows beside the pin, is the next fix.
- The detector tap's delay buffers are set on placement estimates, which read the pin registers' lead about
  30 ps larger at FF than the routed top does, so the tree stage takes its last buffer out after its own hold
  repair. On `top_route_8` the detector inputs kept 26.9 ps of setup at SS and missed functional hold at FF by at
  most 2.8 ps; the worst functional misses (-17.5 ps) were 21 hops from the Y-Q and X-Q detector pin registers,
  which the ECO repaired.
- The AXI inputs pass hold in shift (+2.9 ps at FF) with 100 ps of functional margin after the tree, since the
  flow cannot time shift through the held-open AXI gate. The detector inputs miss hold in shift at every corner,
  by up to 7.8 ps after the ECO (13.1 ps before): in shift they are timed from the nearest clk_scan register, and
  the ECO leaves them out of its shift repair, since each delay cell there costs the functional mode's setup at
  SS on the same input.
- The flat timing script's shift mode reads AXI input hold about 420 ps worse than sign-off does; the cause (the
  clock gates' test enables set to unknown) is presumed, not shown.
- The top places about 4,500 repeaters on the long hops between the strip and the spine stages, and the strip
  cannot hold every pin's buffer beside its pin: port buffers far from their pin are moved back at global route.
- The top's clock tree balances the partitions on placement estimates; on the routed top their registers stand
  28 to 39 ps (SS) after the top's mean (`top_route_8`, `top_eco_3`).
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
checks, and `signoff run --early` at both levels. A fresh clone passed it in about 10 minutes (commit d38e1f8).

| command | result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check |
| `make handoff` | the hand-off set in `build/handoff`; it stops while the top's flat timing fails, as it does now |
| `make dim-finish`, `make top-finish` | a level through clock tree, routing, ECO, fill, GDS and final reports |
| `make top-groute`, `make top-route` | the top's global route with its repairs (checkpoint `route_global.odb`), then its detailed route, bounded to passes 0 to 16 |
| `make top-eco` | the top's ECO stage on its routed database (`eco.odb`): hold at FF in each mode, slew repair, a new detailed route of the whole top; the finish stage reads it (`runs/top_eco_1.rst`) |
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
