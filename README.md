# Jet-core cluster trigger

The jet-core cluster trigger block of a pixel-tracker trigger ASIC, in sky130hd at 80.16 MHz. It takes a 16 by 16 grid
of 3-bit fast-OR counts every cycle, the two half-barrels on alternate cycles, finds local maxima of 3x3 window sums
over a threshold in four hardened partitions (`jet_finder`, instances `u_finder0` to `u_finder3`), merges their lists
and drives the best eight candidates out 17 cycles after the lanes are sampled. Every list also goes into a latency
buffer of four SRAM macros, from which a trigger accept copies a crossing into a readout FIFO of two SRAM macros. An
AXI4-Lite slave holds the configuration, and a March C- controller tests all six macros at speed.

![jet_trigger top level, routed, with the four partitions and six SRAMs (run top-14)](runs/pictures/jet_trigger_final.png)

The specification is in `doc/`: `specification.rst` (structure, pipeline, clocks, resets, floorplan and budgets),
`interface.rst` (ports, registers and every behaviour seen at them), `design_review.rst`, `integration.rst`.
The scan chains, test pins and MBIST are described for the test engineer in *Jet-core cluster trigger: scan and BIST*.

## Status

The design is **not signed off**. The partition is routed to GDS and signed off at its own level (whole `signoff` run
SIGNOFF PASS, run finder-5, commit fc60f55; again, 28 passed, on its rebuild from placement with the stitch script of
commit afb54b1, which gave the same placed database, netlist and views but a GDS with a new time stamp). The top level
is routed to GDS with the partitions' and SRAMs' GDS merged, a scripted clock spine and a scripted ECO stage after
routing. The figures below come from run top-14 unless another run is named: top-10's placement (commit 0993266) taken
from clock tree synthesis with the flow files of commit de8f373, in a work folder of its own. At the final commit the
placement inputs equal those of top-10 again, since the two scan stitch changes tried for the lockup connection (runs
top-12 to top-16) gave placements that did not route, so `make` builds the same placement and the clock, route and ECO
scripts of top-14. The whole `signoff` run of top-14 gives SIGNOFF OPEN with 27 checks passed, DRC, LVS, routing, IR
drop, hold and the clock checks clean, and three items open, each listed in `signoff/pending`: a setup miss of 0.163 ns
at ss on the chain 16 lockup connection, which sign-off times in function, slew (96 pins at ss) with one capacitance
miss, and 35 antenna nets. Flat, insertion (5.480 ns) and skew (0.662 ns at ss, 0.287 ns at ff) now pass and hold passes
everywhere; flat setup misses by 0.187 ns on a lane input and on the synchronized core reset into `u_finder3`, which
also fails four rows of the partition budgets. All are listed below and in `signoff/pending`. What is closed and open:

| Item | State |
|---|---|
| specification, interface, review table | written; second review cases entered; the scripted clock distribution reviewed before its first run (third review: five cases) and again for its trunk up the input band (fourth review: four cases), each fixed or listed |
| RTL of both levels, full size, `CANDIDATES` = 8 | complete; frozen (see RTL freeze below) |
| bench, 12 runs | all pass under `signoff` (lock, design, bench, coverage, mutants) at both levels; directed checks of the grids and accepts around writes of the thresholds, masks and accept latency, of accepts at an MBIST start and on the first entries written after a test, and of the headers of grids with every lane invalid, at the candidate ports and in the entries read out; no known misses |
| mutants | bars met at both levels; no survivor in the partition's draw; one in the top's control draw, the MBIST flush flag raised at element 0 instead of 5. It changes no port: the flag clears the FIFO pointers and the reservation, which nothing writes or reads from the end of the hand-over to the end of the test, and it is raised again in the test's last cycle, so the test ends in the same state |
| partition placed, routed, GDS | done; DRC and LVS clean in `signoff` (run finder-5) |
| partition whole `signoff` run | SIGNOFF PASS (finder-5), figures recorded in `runs/signoff.csv`; again SIGNOFF PASS, 29 passed, on the same database with the top's current RTL (commit 01dc81d), since its bench is the top's; and SIGNOFF PASS, 28 passed, on its rebuild from placement (commit afb54b1), whose GDS the top's `levels` and LVS checks need signed off |
| top floorplan | input band widened from 250 to 430 um after the trial global routes of top-1 (115,337 overflows) and top-2 (26,120); no rows in the channels between partitions; placed at a density of 0.35 without the placer's timing and routability modes; tower mask words placed by script beside their lanes, after which global routing ends without overflow (top-7) |
| top clock tree | scripted spine of `clkbuf_16` from the root at the southwest corner: a trunk up the input band to the middle of the die, four row hubs there for the input band and four in the merge band, a branch for each tap and each partition pin, taps of at most 300 registers split at gaps of 100 um in height and, from commit afb54b1, where a group is wider than 350 um (the SRAM channels), with the tree builder's leaf trees below them, the `axi_clk` divider at the root with its own trunk and row hubs for the gates, a buffer beside each SRAM clock pin, and leaf balancing with clock delay cells (specification, Clock tree; reviewed before its first run and again for the input band trunk). Sign-off `clocks` passes (top-14), clock pin slew at tt included. Flat at ss (top-14): every flop and macro between 4.82 and 5.48 ns, skew 0.662 ns (top-10: 0.867 ns, with the SRAM channels' first tree nets routed round a macro); picture of the clock nets in `runs/pictures/jet_trigger_clocks.png` |
| top routing, GDS, whole `signoff` run | routed and merged to GDS (top-14): detailed route and the ECO's routes without violations; whole `signoff` run with `--record`: SIGNOFF OPEN, 27 passed; DRC, LVS, routing, IR, equivalence, gate simulation, hold, clocks and port budgets pass; open: setup -0.163 ns at ss (the chain 16 lockup connection timed in function, 2 endpoints), 96 slew misses at ss and 12 at tt (the worst on nets through the channel between latency RAMs 1 and 2, whose drivers are at their largest size) and one capacitance miss at a macro output (28.68 fF against 27.56), 35 antenna nets. Joining the chain's domains at their nearest ends moves the lockup connection to 0.2 mm, but stitched before global placement it changed the placement enough to congest the channel between latency RAMs 1 and 2 (top-12), and stitched after it the input band's east side crowded and detailed routing did not converge (top-15, stopped at 4,901 violations); both were taken back |
| top ECO stage | scripted (`flow/jet_trigger/eco*.tcl`, `make eco-jet_trigger`, run by `make finish`), each step a session of its own: repair on parasitics extracted with the kit's worst- and best-case rules and an incremental route; on a second extraction, the drivers of nets still over their limits sized up in place; antenna diodes with every routed cell locked and their route. In top-14: setup in the flow's view -0.65 to -0.20 ns, slew misses 214 to 91, 847 diodes routed in 18 minutes (86 in top-10), 35 antenna nets left (64 in top-10) |
| four-state simulation | passes on the RTL, in CI (`scripts/four_state_simulation.sh`) |
| scan shift simulation | passes on both levels' final netlists: 20 chains, 1,528 cycles (top-14) |
| flat timing, insertion and skew, SRAM slack table, IR split, partition budgets | run on both levels' sign-off outputs (top-14 with the partition's sign-off of its rebuild): flat timing 121 passed, 2 failed (setup -0.187 ns in func and mbist at ss, 13 endpoints: `lane_valid[6]` into the input stage and the synchronized core reset into `u_finder3` and the output queue); hold passes at ss and ff in every mode; insertion 5.480 ns and skew 0.662 ns pass; every SRAM pin group over 1.0 ns (least 2.129 ns, estimates); 14 of 18 partition budget rows hold (the reset recovery into `u_finder3`); IR split passes (0.293% together, VDD); the SRAM slack and partition budget tables are generated into `doc/` |
| antennas into the partitions | modelled: the abstract LEF carries on each input pin the gate area that the pin drives inside (summed from the cell LEF by `flow/write_abstract.tcl`), so the top's antenna repair sees the wires into the partitions (top-7) |
| RTL freeze | declared at commit 078d0c4 (`CANDIDATES` = 8), with the outline derived in the specification (Floorplan, Outline at RTL freeze): partition 574.08 by 641.92 um, top 2,000 by 2,900 um (5.80 mm2). During closure the top's RTL changed twice, each for timing misses that its commit message quotes: at commit 3b8ba57 (top-7) the MBIST compare and error flag moved into each collar (the test takes 5,127 cycles) and the latency RAMs' read address and enable are registered a cycle ahead; at commit 01dc81d (top-8) the grid's sector is registered at the lane registers' edge, shown equal at the ports by SBY, which removed the input stage setup miss in top-10. The partition's RTL and the outline are unchanged. Changes asked for after release come as ECO patches |
| open items | listed in `signoff/pending` with their figures |

## Targets against results

Figures name the run that gave them; runs are listed in `runs/index.rst`. Commit of the figures: see each run.

| Target | Requirement | Result | Run |
|---|---|---|---|
| core clock | 80.16 MHz, 12.475 ns | partition: setup +1.60 ns at ss, hold +0.044 ns at ff (sign-off); top: setup -0.163 ns at ss (a scan connection timed in function, 2 endpoints), hold +0.057 ns at ff, from the whole `signoff` run; flat: -0.187 ns at ss (lane input and reset recovery, 13 endpoints), hold met | finder-5, top-14 |
| latency | at most 19 cycles | 17 | bench `workload` |
| throughput | one grid per cycle | 1.000 lists per grid | bench `workload` |
| MBIST | under 6,000 cycles, all macros in parallel | 5,127 cycles | bench `mbist` |
| partition cells | about 17,000 (estimate) | 23,774 synthesized, 26,074 placed, at `CANDIDATES` = 8 (27,915 at 16) | finder-5, finder-2 |
| top cells | about 14,000 (estimate) | 22,537 synthesized without the partitions (area mapping; 25,284 with the delay recipe in top-1); 461,165 um2 of cells placed and routed, with the clock spine, the clock delay cells and the antenna diodes | top-14, top-1 |
| partition utilization | 50% | outline sized at 50%; 52.3% placed, 56.9% routed with buffers, tree and diodes | finder-5 |
| partition routing layers | met1 to met4 | met1 to met4 | finder-5 |
| top channels, routing layers | plain channels at most 30 um; met1 to met5 | 29.92 um between partitions, without rows; met1 to met5 (`scripts/check_floorplan.tcl` passes on the placed top) | top-7 |
| static IR drop | 1% partition, 2% top, 3% together | partition 0.0074%, top 0.285% (VDD) at the 212 feed points, together 0.293%, each SRAM at 6 mW (`scripts/ir_split.py` on both sign-off reports) | finder-5, top-14 |
| scan | 20 chains, at most 1,500 flops | 20 chains shifted in simulation on both final netlists; partition chains 695 to 696 flops, top chains 1,327 to 1,328 (*Jet-core cluster trigger: scan and BIST*) | top-14 |
| insertion, skew | 6.0 ns, 0.7 ns across levels | flat: latest 5.480 ns at ss and 2.034 ns at ff (pass); skew 0.662 ns at ss and 0.287 ns at ff (pass); 0.867 ns at ss in top-10, 2.6 ns in top-7 | top-14 |
| SRAM macro slack | 1.0 ns setup in func | every pin group over 1.0 ns at ss, the least 2.129 ns at readout RAM 1's `din0`; hold at ff by 0.232 ns at least (estimates, typical-only Liberty; table in the integration notes) | top-14 |
| uncertainty, derates, port budgets | as specified | `signoff` sdc, constrained and port register skew checks pass in the whole runs of both levels; the partition's budgets hold against flat timing in 14 of 18 rows (the reset recovery into `u_finder3` misses by 0.165 ns) | finder-5, top-14 |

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
| `make place-jet_trigger` ... `make finish-jet_trigger` | top stages (need the partition's views); `finish` runs the top's ECO stage after routing first |
| `make eco-jet_trigger` | the top's ECO on the routed database, each step a session of its own: slew, capacitance, setup and hold repair on parasitics extracted with the kit's worst- and best-case rules and an incremental route, then the drivers still over their limits sized up on a second extraction, then antenna diodes and their route |
| `signoff run signoff/jet_finder.toml` | the whole sign-off of a level |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, Hand-off views) |
| `make scan-chains` | the chain table of the test description, traced from both final netlists |

`build/` holds every result and is never committed.
