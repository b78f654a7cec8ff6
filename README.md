# Jet-core cluster trigger

The jet-core cluster trigger block of a pixel-tracker trigger ASIC, in sky130hd at 80.16 MHz. It takes a 16 by 16 grid
of 3-bit fast-OR counts every cycle, the two half-barrels on alternate cycles, finds local maxima of 3x3 window sums
over a threshold in four hardened partitions (`jet_finder`, instances `u_finder0` to `u_finder3`), merges their lists
and drives the best eight candidates out 17 cycles after the lanes are sampled. Every list also goes into a latency
buffer of four SRAM macros, from which a trigger accept copies a crossing into a readout FIFO of two SRAM macros. An
AXI4-Lite slave holds the configuration, and a March C- controller tests all six macros at speed.

![jet_finder partition, routed (run finder-5)](runs/pictures/jet_finder_final.png)

The specification is in `doc/`: `specification.rst` (structure, pipeline, clocks, resets, floorplan and budgets),
`interface.rst` (ports, registers and every behaviour seen at them), `design_review.rst`, `integration.rst`.

## Status

The design is **not signed off**. Both levels have been placed at 12.475 ns. The partition has been routed to GDS and
is signed off at its own level: the whole `signoff` run gave SIGNOFF PASS (finder-5, commit fc60f55). The top level has
not been routed yet. What is
closed and open:

| Item | State |
|---|---|
| specification, interface, review table | written; second review cases entered |
| RTL of both levels, full size, `CANDIDATES` = 8 | complete |
| bench, 12 runs | all pass under `signoff` (lock, design, bench, coverage, mutants) at both levels |
| mutants | bars met at both levels; no survivor in the partition's draw since the `ties_high` vectors; nine in the top's draw await better tests |
| partition placed, routed, GDS | done; DRC and LVS clean in `signoff` (run finder-5) |
| partition whole `signoff` run | SIGNOFF PASS (finder-5), figures recorded in `runs/signoff.csv` |
| partition at the top, flat | the partition is signed off alone only; flat timing and the top's use of its views are open |
| top placed on the planned floorplan | done (run top-1, with the earlier 16-candidate partition), WNS +1.83 ns at ss after placement |
| top global route | open: the trial global route of top-1 has about 115,000 overflows, mostly in the input band and merge band |
| top clock tree, routing, GDS, whole `signoff` run | open |
| flat timing, insertion and skew, SRAM slack table, scan shift simulation, four-state simulation, IR split | open; the project's own scripts for these are not written yet |
| RTL freeze | not declared |
| open items | listed in `signoff/pending` with their figures |

## Targets against results

Figures name the run that gave them; runs are listed in `runs/index.rst`. Commit of the figures: see each run.

| Target | Requirement | Result | Run |
|---|---|---|---|
| core clock | 80.16 MHz, 12.475 ns | partition routed: setup +1.60 ns at ss, hold +0.044 ns at ff; top placed: setup +1.83 ns | finder-5, top-1 |
| latency | at most 19 cycles | 17 | bench `workload` |
| throughput | one grid per cycle | 1.000 lists per grid | bench `workload` |
| MBIST | under 6,000 cycles, all macros in parallel | 5,126 cycles | bench `mbist` |
| partition cells | about 17,000 (estimate) | 23,774 synthesized, 26,074 placed, at `CANDIDATES` = 8 (27,915 at 16) | finder-5, finder-2 |
| top cells | about 14,000 (estimate) | 25,284 synthesized without the partitions, 35,524 placed | CI black-box synthesis, top-1 |
| partition utilization | 50% | outline sized at 50%; 52.3% placed, 56.9% routed with buffers, tree and diodes | finder-5 |
| partition routing layers | met1 to met4 | met1 to met4 | finder-5 |
| static IR drop | 1% partition, 2% top | partition 0.0074% from its met4 pins; top not run | finder-5 |
| scan | 20 chains, at most 1,500 flops | partition 4 chains, 2,783 flops, longest 696; top chains not yet counted | floorplan check on finder-5 |
| insertion, skew | 6.0 ns, 0.7 ns across levels | partition alone 2.47 ns latency, 0.17 ns skew; flat not run | finder-5 |
| SRAM macro slack | 1.0 ns setup in func | not measured | open |
| uncertainty, derates, port budgets | as specified | `signoff` sdc check passes at both levels (early run) | CI |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
in `$FLOW_HOME`; the sky130A kit in `$PDK_ROOT` with its SRAM macros; Yosys with `read_slang`, Verilator 5, OpenROAD and
KLayout; Python 3.

## Use

The test command that CI runs is `bash .ci/run`. It runs `signoff` lock, design, bench and mutants at both levels, the
model's self-test and a check that the committed vectors equal the generated ones, the partition's flow through
placement with the flow and floorplan checks (each also run on a damaged input, which must fail), the top's black-box
synthesis, and `signoff --early` at both levels. It prints `N passed, M failed`.

| Command | Does |
|---|---|
| `tb/run.sh [NAME]` | builds the bench and runs its runs |
| `make vectors` | regenerates `tests/cases` from `model/generate_cases.py` |
| `make synth-jet_finder` ... `make finish-jet_finder` | partition stages, each from the saved database of the one before |
| `make abstract-jet_finder` | partition LEF and Liberty, one corner per session |
| `make place-jet_trigger` | top stages (need the partition's views) |
| `signoff run signoff/jet_finder.toml` | the whole sign-off of a level |

`build/` holds every result and is never committed.
