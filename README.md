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

The routed top (run `top_route_9` after its ECO, `top_eco_6`): the spine between the four partitions, the PLL at
its north end, the pin registers in the strip along the south edge, and the M8 pairs over the partitions' supply
pins.

Both levels have a routed database, a GDS from committed files and a whole `signoff` run with a verdict. The
partition is signed off: its ECO splits the two clock leaves that broke the clock slew limit, and its whole run
reads SIGNOFF PASS, 28 checks passed, the locked limits compared (`dim_route_6`, `runs/dim_route_6.rst`; again
in the rebuild `rebuild_1` on a new machine, with the same figures byte for byte, `runs/patch_trial_1.rst`).

The top was rebuilt from an empty build folder on the new machine (`rebuild_1`). Its floorplan, placement, tree,
routing stage and detailed route come from the scripts of `top_route_8` and repeat it: no overflow after global
routing, the same violations after every detailed pass (27,315 after pass 0, 2 after pass 16) and the same two
markers (`top_route_9`, `runs/top_eco_6.rst`); the detailed route and the ECO now run on 14 threads. The ECO stage
(`top_eco_6`) repairs slew and capacitance at SS, gives each detector input the input buffer that three
one-corner timing tables choose (899 HB1xp67 and 454 HB2xp67), repairs hold at FF in both modes and setup at SS
(392 cells in all), and routes the whole top again. It now also moves, before its route, each port register more
than 43 ps from the mean core clock arrival to a leaf nearby (`flow/openroad/port_skew.tcl`): the spine register
that missed port skew in `top_eco_5` moved. The ECO's route ended with no marker after pass 13, and the final
reports on the extracted database read setup WNS +0.48 ps at SS (`scan_out[1]`; registers +6.2 ps), hold WNS
+1.89 ps at FF and one pin over the slew limit at SS (341.6 ps, the same update pin register input as in
`top_eco_5`). The finish stage reads this database.

The top's whole sign-off run on this database (`top_eco_6`, `runs/top_eco_6.rst`) reads SIGNOFF FAIL: 26 checks
pass, `routing` (no marker), `drc`, `lvs`, `ir` and `levels` among them; `electrical` is open on its listed row,
the one slew pin; `slack` failed on hold in shift at FF, where 3 detector inputs miss by 0.88 ps in all (the
worst by 0.45 ps); and `clocks` failed only on a stale row of `signoff/pending`: port skew passes (clk_core at
SS 35.5 ps against 47.1 ps), since sign-off does not hold the reset synchronizer that the row named. The rows
now in `signoff/pending` are those of the slew pin and of the detector inputs' shift hold. Setup is met at every
corner in both modes (+0.48 ps at SS, `scan_out[1]`).

A patch stage for the misses that a route of the whole top leaves is written and tried, but is not on the flow's
path (`flow/openroad/patch_top.tcl`, `make top-patch`, `runs/patch_trial_1.rst`): on the ECO's database it gives
the drivers of pins above 92% of the slew limit a stronger cell, moves port registers more than 43 ps from the
mean clock arrival to a leaf nearby, guards hold at FF on every changed cell, and routes again only the changed
nets and those of the ECO route's markers, with every other net's wires held as special wiring, in rounds checked
by the router's checker and judged against the ECO's database. On the partition's routed database its edit,
guards and route ran, but the checker then found markers between routed and held nets that the route's own
router had not reported. It has not been run on the top's ECO database. Its self-test on a small routed case
(`tests/checks/test_patch_wires.sh`, in CI) passes, and fails on five faults, the judge's among them.

RTL freeze: the RTL is frozen at bf4f46a. The top's runs since then called for no RTL change; their misses were
closed in the clock tree, floorplan, abstracts and the ECO.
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
| SLVT share | at most 35% | 15.4% in `mlse_dim`; 12.6% in the whole top | `make check-vt`, `dim_route_6`, `top_eco_6` |
| scan chains, `mlse_dim` | eight, flushed | eight of 670 and 671 flops, flush passes | `make check-scan-dim`, `dim_route_6` |
| four-state run, `mlse_top` RTL | no control output unknown after reset | passes | `make check-xstate`, 006c601 |
| line and branch coverage, `mlse_dim` | at least 90% | 99.0% and 98.9% | `mutants_1`, f40c12d; in CI |
| mutants caught, `mlse_dim` | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `mutants_1` |
| mutants caught, `mlse_top` | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants`, d014bc8 |
| setup at SS, `mlse_top` after its clock tree | no violation | -1.9 ps on one `det_*` input (placement parasitics, one-corner session) | `top_cts_2`, 74f6406 |
| hold at FF, `mlse_top` after its clock tree | no violation | +15.4 ps (one-corner session) | `top_cts_2`, 74f6406 |
| setup at SS and hold at FF, `mlse_top` at global route | no violation | +21.5 ps and +6.0 ps (global-route parasitics, two corners, detector inputs left to the one-corner sessions); the same in the rebuild | `top_route_8`, `top_route_9` |
| top global route | no overflow | none after 30 passes (`top_route_6`: 26 g-cells) | `top_route_8`, `top_route_9` |
| top detailed route | no violation | none after the ECO's route, clean after pass 13 (`top_eco_5`: 1 after pass 16; the routing stage's: 2 after pass 16) | `top_eco_6`; `top_route_9` |
| setup at SS, `mlse_top`, extracted | no violation | +0.48 ps at `scan_out[1]` (`top_eco_5`: +1.9 ps; `top_eco_4`: -2.3 ps on one detector input; `top_eco_3`: -33.0 ps on 47) | signoff `slack`, `top_eco_6` |
| hold at FF, `mlse_top`, extracted | no violation | -0.45 ps in shift at FF on 3 detector inputs, -0.88 ps in all (open; `top_eco_5`: +0.4 ps; `top_eco_4`: -3.5 ps on 2 hops; `top_eco_3`: shift -7.8 ps on 668 detector inputs) | signoff `slack`, `top_eco_6` |
| port skew at port registers, `mlse_top` | at most 47.1 ps | met: clk_core at SS 35.5 ps at `u_spine_upd_yq.q[49]_reg`, worst figure 46.6 ps (`top_eco_5`: 47.6 ps at `u_spine_det_yq.q[358]_reg`, moved by the ECO), with the detector and update pin registers listed as clocked apart | signoff `clocks`, `top_eco_6` |
| data slew, `mlse_top` | at most 320 ps | 341.6 ps at SS on 1 pin (open; `top_eco_5`: 342 ps, the same pin; `top_eco_4`: 356 ps on 3; `top_route_8`: 391 ps on 74); capacitance met | signoff `electrical`, `top_eco_6` |
| top ECO stage, detailed route of the whole top | no more markers than the routing stage's | 0 after pass 13 on `top_route_9` (routing stage: 2); `top_eco_5` 1 after pass 16, `top_eco_4` 0 after pass 15 | `top_eco_6` |
| routing, DRC and LVS, `mlse_top` | clean | clean: no router marker, DRC clean in the deck's sample (175 of 875 windows), LVS clean (`top_eco_5`: 1 M3 spacing marker) | signoff `routing`, `drc`, `lvs`, `top_eco_6` |
| scan chains, `mlse_top` | eight, flushed | eight of 3,737 to 3,742 flops through all levels, flush passes | `make check-scan-top`, `top_eco_6` |
| flat timing, both levels, extracted | no violation | met in all four scenes: SS functional setup +4.33 ps, FF hold +1.89 ps in both modes, SS shift hold +6.33 ps (`top_eco_5`: +6.0, +1.75 and +6.1 ps) | `make check-flat`, `top_eco_6` |
| layers over the PLL | nothing below M7 | none | `make check-pll-layers`, `top_eco_6` |
| `clk_core_out` from the mean core register arrival | measured, counted in the budgets | +13.8 ps at SS, +3.9 ps at FF (extracted; `top_eco_5`: +14.0 and +4.1 ps) | `top_eco_6` final report |
| top cells, synthesized | at most 1.5 x 24,000 | 19,972 | `top_place_3` |
| top cells as placed, with the tree | about 12,000 (planned) | 33,315 with taps after the ECO, as in `top_eco_5` (`top_route_8`: 32,923, of them 3,292 hold and delay cells) | `top_eco_6` final report |
| top outline | 1.4:1, wide side south | 346.0 x 247.1 um, 1.400 | `top_place_1` |
| channel between partitions | at most 12 um | 11.55 um | `top_place_1` |
| static IR drop, `mlse_top` | at most 1.5% per rail, VDDA included | 1.08% VDD at `u_dim_xq`, 1.22% VSS in the strip, 0.59% VDDA | signoff `ir`, `top_eco_6` |
| power, `mlse_top`, TT workload | reported | 372.8 mW (partitions at their own runs' figures) | signoff `power`, `top_eco_6` |
| sign-off | SIGNOFF PASS at both levels | `mlse_dim` PASS, 28 checks (again in `rebuild_1`, the same figures); `mlse_top` FAIL: 26 checks pass, `slack` and `clocks` failed (the detector inputs' shift hold, and a stale pending row), `electrical` open (`top_eco_5`: OPEN, 26 pass, `routing`, `clocks` and `electrical` open) | `dim_route_6`; `top_eco_6` |

What is closed: the specification, the reference model and its vector cases, the RTL of every unit at full size,
the self-checking bench with its runs, the constraints of both modes at both levels, the partition's layout to
GDS with its hand-off views (LEF, Liberty for SS, TT and FF each written in a session of its own from an SDC
without `set_driving_cell`, netlist, SPEF) and its sign-off (SIGNOFF PASS), the own checks with their bad-input
tests (excerpts in `runs/checks_1.rst`, `runs/top_route_3.rst` and `runs/top_eco_1.rst`), the top's clock tree,
global route with no overflow, its detailed route with no marker, its GDS, DRC in the deck's sample, LVS, IR
drop, clock slew, port skew, setup in every mode at every corner, and a whole sign-off run at both levels. What
is open at the top: one slew pin (341.6 ps at SS) and hold in shift at FF on 3 detector inputs (0.88 ps in all),
both in `signoff/pending`; and the weak points below.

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
  ended clean in `top_eco_3` and `top_eco_4`, with one such marker in `top_eco_5`, and clean after pass 13 in
  `top_eco_6`. The router keeps its last pass rather than its best, and both stop after pass 16;
  on the old grid the same flow rose from 282 markers after pass 16 to 1,540 after pass 17 (`top_route_6`).
- Hold chains moved out of the strip get repeaters right after the move, and their cells now stand spaced along
  the way back to their register: the slew misses behind them are gone. 74 pins still break the slew limit at
  SS before the ECO (391 ps), the inputs of update pin registers in the strip, the worst of them driven from its
  gate in the spine 125 um away. The ECO's repair on extracted parasitics, with stronger drivers on long nets
  above 85% of the limit (75% from 100 um), leaves 1 after its new route (342 ps, `top_eco_5`; the same pin at 341.6 ps in `top_eco_6`). In `top_eco_4`
  the new route took two update pin registers' inputs, 126 um from their AND2x2 and under 85% before it, to 355
  and 326 ps: the route of the whole top moves such nets' slew by up to about 100 ps, which no margin before it
  covers well.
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
  session routed every net again over its old wires (177,736 violations after pass 0, `top_eco_1`); clearing the
  other nets' guides first, in a trial, routed only the changed ones but stopped on pins without access point
  (DRT-1231) on nets that it had not touched, so it is not used. With 338 to 425 cells added the whole route
  converged as the routing stage's did (`top_eco_3`, `top_eco_4`, `top_eco_5`, the last to one marker); with
  1,497, most of them delay cells on the
  detector inputs for shift hold, its first pass ran 54% above the routing stage's and it was stopped. Each
  new route moves slack by a few picoseconds: it took 8.9 ps of setup from one detector input whose buffer the
  tables had chosen with 6.6 ps to spare (`top_eco_4`).
- The detector inputs' buffers are chosen from tables timed on the routing stage's wires, with 3 ps of hold
  and 12 ps of setup to spare; 4 inputs have no cell that meets both, and stand at most 0.9 ps short of hold
  in shift before the new route (they met it after, `top_eco_5`). The slew repair now runs before the hold
  sessions: run after them (`top_eco_4`), its buffers beside two detector pin registers made their hops into the
  spine faster, and those two missed hold by 3.5 ps. Setup and hold are met with little to spare or not at all
  (+1.9 and +0.4 ps in `top_eco_5`; +0.48 and -0.45 ps in `top_eco_6`): each route of the whole top moves them.
- The detector tap's delay buffers are set on placement estimates, which read the pin registers' lead about
  30 ps larger at FF than the routed top does, so the tree stage takes its last buffer out after its own hold
  repair. On `top_route_8` the detector inputs kept 26.9 ps of setup at SS and missed functional hold at FF by at
  most 2.8 ps; the worst functional misses (-17.5 ps) were 21 hops from the Y-Q and X-Q detector pin registers,
  which the ECO repaired.
- The AXI inputs pass hold in shift (+2.9 ps at FF) with 100 ps of functional margin after the tree. The
  detector inputs read 9.2 ps less hold at FF in shift than in the functional mode at every input: the shift
  mode's reference register, picked nearest the mean clk_scan arrival, stands that much earlier against the
  detector pin registers. Their buffers are chosen for both modes (`top_eco_4`).
- The flat timing script's shift mode once set the clock gates' test enables to unknown, and the port budgets'
  reference register, picked when the SDC is read, was then one ahead of the gates (118 ps at FF against 360 ps
  at the detector pin registers): shift hold read -242 ps. It now reads the sequential views with the gates'
  enable condition taken off, as the ECO's shift session does, and agrees with sign-off (`top_eco_4`).
- The top places about 4,500 repeaters on the long hops between the strip and the spine stages, and the strip
  cannot hold every pin's buffer beside its pin: port buffers far from their pin are moved back at global route.
- The top's clock tree balances the partitions on placement estimates; on the routed top their registers stand
  28 to 39 ps (SS) after the top's mean (`top_route_8`, `top_eco_3`; 28 to 38 ps in `top_eco_4`).
- Synthesis merges equal registers (the eight banks' copies of the broadcast write word). The `rtl` check pairs
  what these registers feed only by its random runs (208 of 18,978 points), as listed in the configuration.
- The top's cell count is above the 12,000 estimate, mostly scan flops with inverted outputs and their inverters.
- `clk_axi` has a 25% duty cycle, since it is gated from `clk_core`.
- In the functional mode `scan_en` is held by case analysis, and its tree is timed only in shift.
- Two mutants survive at the top: the AXI write-address capture condition and the bank's `done_valid` reset.
- The ECO's skew session moves port registers by the arrival of the new leaf's nearest sinks, before the
  route, and leaves a synchronizer's stages on their leaf so that they stay clocked together; moving both of a
  synchronizer's stages together is not done. Its port registers are those that a timed path joins to a port,
  which takes in the reset synchronizers behind the `set_max_delay` of the reset inputs; sign-off, which gives
  those inputs no port budget, does not hold them to the mean (the core reset synchronizer's first stage stood
  47.5 ps from it after the ECO's route of `top_eco_6`, and `clocks` passed). Registers within 43 ps are not
  moved, and a route of the whole top moves the mean by about a picosecond.
- The patch stage's router sees every net that it does not route as special wiring. On the flow scripts'
  example design and on the partition the router's checker, run after the wires went back into the database,
  found spacing, end-of-line and corner spacing markers against held nets that the router had not reported;
  the held nets had gone into those routes without their patches, which the stage now adds, and the checker
  also finds markers on layouts that the router left clean, so which of those markers are real is not settled
  (`runs/patch_trial_1.rst`). The stage runs the checker only on boxes around the nets it routed and the cells
  it changed; its hold guard at FF times a moved clock pin on its new leaf's old parasitics, and its port skew
  estimate takes the arrival of the new leaf's nearest sinks, not the moved pin's own. Moving port registers
  one at a time can separate a register from the one it feeds, which the guard then finds short of hold. The
  judge's comparison with the ECO's database counts a marker as old where any marker of the same rule and
  layer overlaps it, whatever nets that one names, so a new marker beside an old one of the same rule is not
  counted. The self-test judges its good case (no marker of its own) and its short fault (7 of its own) against
  the case as routed, and the comparison alone on nine made-up cases.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so the ECO's shift session
  and the flat timing script read the sequential views with the gates' enable condition taken off. The flow's
  other shift reports, before the ECO, have that blind spot, and signoff does not.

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
checks, and `signoff run --early` at both levels. A fresh clone passed it in about 11 minutes (commit f6eeaf8), and in 22 minutes with the partition's route
running beside it (commit cba3308, with the patch stage's self-test).

| command | result |
|---|---|
| `make signoff` | both levels to GDS, `signoff run` on each, then every own check |
| `make handoff` | the hand-off set in `build/handoff`; it stops while the top's flat timing fails, as it does now |
| `make dim-finish`, `make top-finish` | a level through clock tree, routing, ECO, fill, GDS and final reports |
| `make top-groute`, `make top-route` | the top's global route with its repairs (checkpoint `route_global.odb`), then its detailed route, bounded to passes 0 to 16 |
| `make top-eco` | the top's ECO stage on its routed database (`eco.odb`): slew repair, the detector inputs' buffers from three timing tables, hold at FF in each mode, setup at SS, a new detailed route of the whole top (`runs/top_eco_1.rst`) |
| `make top-patch` | a trial stage on the ECO's database (`patch.odb`): stronger slew drivers, a port register moved to a nearby leaf, the marker nets, each changed net routed again with the rest held; the finish stage does not read it (`runs/patch_trial_1.rst`) |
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
