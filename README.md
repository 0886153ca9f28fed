# Ramona-MLSE

Ramona-MLSE is the channel-estimate adaptation engine of the MLSE detector in a 400G coherent receiver, in ASAP7
at 1.0625 GHz. Four copies of one hardened partition, `mlse_dim`, each keep the 1,024-entry level and noise table
of one real dimension (X-I, X-Q, Y-I, Y-Q) and update it by a saturating LMS step, eight updates per cycle, from
the detector's decisions and samples. The top level, `mlse_top`, holds the PLL, an AXI4-Lite register slave at
half the core clock, clock and reset generation, and the spine pipelining between the south pins and the
partitions. Each partition holds eight 128 x 64 register-file macros; the design has 32 of them and one PLL.

<img src="runs/top_place_small.png" alt="mlse_top placed" width="480">

The placed top (run `top_place_3`): four partitions around the 110 um spine, the PLL at its north end.

## Status

The design is at full size and placed at both levels, and the partition has its clock tree. It is not signed
off: routing, GDS and the whole `signoff` run are still to come, and the figures below are from placement with
ideal clocks unless they say otherwise. RTL freeze has not been declared.

| target | specification | measured | run, commit |
|---|---|---|---|
| updates per cycle, worst dimension, full-rate workload | at least 8.0 | 8.0 | bench `workload`, 26c349b (RTL) |
| random traffic, updates per valid beat | reported | 7.11 (42,540 accepted, 5,324 dropped) | bench `random`, 26c349b |
| detector pins to update pins | at most 13 cycles | 12, checked on every record | bench, every run |
| setup at SS, 5% OCV, 941.18 ps, `mlse_dim` | WNS no worse than -47 ps at placement | -6.6 ps (estimate) | `dim_place_1`, e5385ef |
| setup at SS, 5% OCV, 941.18 ps, `mlse_top` | WNS no worse than -47 ps at placement | +8.2 ps (estimate, partitions by abstract) | `top_place_3`, bf4f46a |
| hold at FF, `mlse_dim` after its clock tree | no violation | +2.2 ps (estimate) | `dim_cts_1`, 636bdd6 |
| cells per partition as placed | about 26,000 (limit 52,000) | 34,077 and 2,196 taps | `dim_place_1`, e5385ef |
| top cells as placed | about 12,000 (limit 24,000) | 26,781 and 4,111 taps (19,972 at synthesis) | `top_place_3`, bf4f46a |
| partition start utilization | 53% | 52.9% | `dim_place_1` |
| top outline | 1.4:1, wide side south | 346.0 x 247.1 um, 1.400 | `top_place_1` |
| channel between partitions | at most 12 um | 11.55 um | `top_place_1` |
| SLVT share | at most 35% | 16.0% in `mlse_dim`, none in the top | `dim_place_1` |
| static IR drop | at most 2% per rail, VDDA included | not run | |
| line and branch coverage, `mlse_dim` | at least 90% | 99.0% and 98.9% | `mutants_1`, f40c12d |
| mutants caught, `mlse_dim` | 26 of 30, 14 of 20 control | 29 of 30, 20 of 20 | `mutants_1` |
| mutants caught, `mlse_top` | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | `signoff --only mutants`, d014bc8 |
| sign-off | SIGNOFF PASS at both levels | not run in full | |

What is closed: the specification, the reference model and its vector cases, the RTL of every unit at full size,
the self-checking bench with its runs, the constraints of both modes at both levels, and placement of both levels
within the timing target. What is open: the top's clock tree, routing of both levels (the partition's first global route lost 226 ps of
setup, `runs/dim_cts_route_1.rst`), GDS, hand-off views from the routed partition,
power grid feed points and IR drop, flat timing, the scan shift and four-state simulations, and the whole
sign-off run. `signoff/pending` lists no item yet because no whole run has been made.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | `interface.rst` (ports, registers and behaviour), `plan.rst` (pipeline, clocks, resets, budgets, floorplan, power), `design_review.rst` |
| `rtl/` | SystemVerilog, one module per file |
| `views/` | the PLL's LEF, Liberty and model; the table macro's model |
| `model/` | the Python reference model, its tests and the generator of `tests/cases/` |
| `tb/` | the top-level testbench |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD stage scripts, configuration by level, checks |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures |

## Tools

The project needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3.11 with
pytest, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`. Sign-off is
the installed `signoff` command (1.6d), configured by `signoff/mlse_dim.toml` and `signoff/mlse_top.toml`.

## Building and testing

The test command is `make ci` (`.ci/run` installs what is missing and calls it). It runs the model's tests,
`signoff run --only lock,design,bench,mutants,coverage` at both levels, the partition's flow to placement with
its flow and floorplan checks, and `signoff run --early` at both levels.

| command | result |
|---|---|
| `tb/run_bench.sh` | builds the bench with Verilator and runs every run |
| `python3 -m pytest -q model` | the reference model's tests |
| `make dim-place`, `make top-place` | synthesis, floorplan, power grid and placement in `build/dim`, `build/top` |
| `make dim-abstract` | the partition's LEF and one Liberty view a corner, for the top |
| `make dim-check`, `make top-check` | the floorplan and scan checks on a placed level |
| `python3 flow/check_flow.py --level dim --odb build/dim/place.odb --sdc constraints/mlse_dim.sdc` | unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies |

A stage runs again only when the content of one of its inputs changes. `build/` may be a link to a folder
outside the checkout.
