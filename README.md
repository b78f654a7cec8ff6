# Jet-core cluster trigger

The jet-core cluster trigger block of a pixel-tracker trigger ASIC, in sky130hd at 80.16 MHz. It takes a 16 by 16 grid
of 3-bit fast-OR counts every cycle, the two half-barrels on alternate cycles, finds local maxima of 3x3 window sums
over a threshold in four hardened partitions (`jet_finder`, instances `u_finder0` to `u_finder3`), merges their lists
and drives the best eight candidates out 17 cycles after the lanes are sampled. Every list also goes into a latency
buffer of four SRAM macros, from which a trigger accept copies a crossing into a readout FIFO of two SRAM macros. An
AXI4-Lite slave holds the configuration, and a March C- controller tests all six macros at speed.

![jet_trigger top level, routed, with the four partitions and six SRAMs (run top-20, release 1.0)](runs/pictures/jet_trigger_final.png)

The specification is in `doc/`: `specification.rst` (structure, pipeline, clocks, resets, floorplan and budgets),
`interface.rst` (ports, registers and every behaviour seen at them), `design_review.rst`, `integration.rst`.
The scan chains, test pins and MBIST are described for the test engineer in *Jet-core cluster trigger: scan and BIST*.

## Status

The design is **not signed off**. Release 1.0 is made from the best routed database, that of the release run (runs
finder-6 and top-20), whose figures below come from commit 66c4152. That run started from an empty build folder on a
clean checkout and rebuilt both levels to GDS with `make signoff`, whose last steps (the top's sign-off, run with
`--record`, and the project's scripts) were then run by hand in the recipe's order. The partition signs off: `SIGNOFF PASS jet_finder:
29 passed`. The top gives `SIGNOFF OPEN` with two items open, each listed in `signoff/pending` with its figure and
cause: 33 nets over the antenna rule and 88 pins over the 0.6 ns slew limit at ss (25 at tt, 24 at ff). Setup and hold
pass at the top (+0.106 ns at ss, +0.055 ns at ff), as do DRC, LVS, IR drop, the clock checks and the port budgets.
Every script of the project passes on the release run: flat timing across both levels in all three modes (setup
+0.031 ns at ss, hold +0.061 ns at ff, insertion 5.535 ns, skew 0.699 ns against 0.7), the SRAM margins, all 18
partition budget rows, the scan shift through all 20 chains, the four-state reset simulation, the IR split and the
floorplan check on the placed databases.

The latest full run, top-24 (finder-7 for the partition), was made by `make signoff` from an empty build folder with
the files of commit 34be1c9 and, for the top's ECO, of commit 41fc1e9. It carries every change to the slew and antenna
work since the release: the ECO's second antenna pass and its repeaters on long nets, ports and partition pins, the
top's scan chains stitched by column west and east of the partitions (run top-23: nets across the partition column 275
to 126, slew misses before the ECO 164 to 67), and a second attempt of an ECO session whose route stops on a pin
without an access point (DRT-1231), with that pin's instance's nets routed anew. The partition signed off again
(`SIGNOFF PASS jet_finder: 28 passed`). The top came to 50 slew pins at ss (88 in the release), 1 capacitance pin and
1 antenna net (33), with setup +0.081 ns and hold +0.043 ns in sign-off, but `SIGNOFF FAIL`: the ECO's repair had
sized one input buffer to a probe cell with met5 supply pins, which cut the grid, stopped the flow's drop analysis
and left no GDS for DRC and LVS. Flat timing missed the skew limit by 30 ps (0.730 ns) and setup by 13 ps, and the
floorplan check lost three top chains behind long repeater chains. Each miss is in `signoff/pending` and in the run's
record.

The commits after top-24 answer most of what it found, and run top-28 below has them: the ECO's sessions set the platform's
cells to avoid (b28ff7e); the sizing step finds a port's net through its driver, so the 22 port pins over the slew
limit are no longer skipped (967c17a, run top-26); the `axi_clk` gates of each input band row hang on a buffer at the
row's middle (3c32a1f, run top-25: 24 slew pins after the ECO against 50, no antenna net in the flow's check); and the
floorplan check follows a scan input through up to 64 repeaters (ae2aa0d). The flat skew and the setup miss at
`reference_sector` have no fix yet. Holding met1 out of the partition channels at global route did not help (run top-21).

The reset scheme changed after top-24 (commits c784655 to cf04034), and the release database does not have the change.
In the release, an access to a `clk` register whose ready was already high as the core reset took effect completed
with `SLVERR` while the core was in reset. The core reset now passes two more flops after its synchronizer, and the
AXI slave raises readies for `clk` registers only while the synchronizer output is high, so every such access
completes two edges before the core enters reset; the bench's `resets` run checks it at both `axi_clk` phases, read and
write, and fails on the earlier RTL. The AXI reset is taken at an `axi_clk` edge. Both levels' constraints now enable
OpenSTA's clear-to-output arcs, so each reset's assertion is timed on through the registers that it clears, and the
MBIST collar select is timed in mbist; the flat timing reports both apart (`reset_clear`, `collar_select`). A path
from a reset through one cleared register into another that the same reset clears is taken as false, since the second
is held by its clear, and the flat timing checks the premise (`reset_assertion`: the assertion at every clear pin
before its register's next clock edge). The flat timing's bad-input run holds each new item against a damaged input
(constraints without the clear arcs, the select held at 1, a delayed clear), and on top-28's sign-off outputs each
damaged input failed its item, as did the four older cases. Run
top-27 (finder-8),
the first with the change, found the clear of the latency buffer's write pointer to be the worst path (-0.86 ns after
the tree) and ended its global route congested (-5.54 ns), so it was stopped; the pointer is now cleared at a clock
edge (cf04034). Its partition missed the slew limit on 24 pins at diodes that came after the flow's sizing, which
commit 1ff61ec answers (trial finder-9). A whole run, finder-10 and top-28, was then started by `make signoff` from an
empty build folder. Its partition, built with the files of commit cbaec10, signs off with `--record`:
`SIGNOFF PASS jet_finder: 28 passed` (setup +0.154 ns on the reset's clear-arc path, hold +0.048 ns, no slew or
capacitance pin over). Its top stopped at the floorplan, where the flow had written the new reset exceptions out empty
after the scan swap (STA-0562); commit 059fa8f sets them once the tree is built, and the top was started again from
synthesis with it, the ECO and what follows on fourteen threads. Its top, signed off with `--record`, gives `SIGNOFF
FAIL jet_trigger` on one setup endpoint: -0.163 ns at ss from `lane_valid[15]` to the input stage's
`reference_sector`. Grid, IR drop, DRC, LVS, the clock checks, equivalence, gate simulation, bench, mutants and
coverage pass; 1 net over the antenna rule and 20 slew pins at ss stay open. The flat timing passes 146 items: the
reset's clear-arc paths (+0.241 ns), the assertion premise (6.933 ns) and the collar select (3.526 ns against 1.0,
an estimate) included. It fails setup by 0.411 ns at the same `reference_sector` endpoint and by 0.015 ns from `ro_ready` into
the accept queue's outstanding count, and skew at 0.779 ns. Each miss is in `signoff/pending` and in the run's record. The scan shift passes
on top-28's netlists (20 of 20 chains in 1,528 cycles, 16,443 flops, longest chain 1,328) and so does the four-state
simulation; the partition's sign-off inside `make signoff` gave `SIGNOFF PASS jet_finder: 29 passed` against the new
record. `make signoff` also wrote the hand-off views and passed the floorplan check at both levels on top-28. The
generated tables (SRAM slack, partition budgets, chains) in `doc/` and release 1.0's views still come from the
release run.

| Item | State |
|---|---|
| specification, interface, review table | written; second review cases entered; the scripted clock distribution reviewed before its first run (third review: five cases) and again for its trunk up the input band (fourth review: four cases), each fixed or listed |
| RTL of both levels, full size, `CANDIDATES` = 8 | complete; frozen at commit 078d0c4 with the outline derived in the specification (Floorplan, Outline at RTL freeze): partition 574.08 by 641.92 um, top 2,000 by 2,900 um. The top's RTL changed twice during closure, each for timing misses that its commit message quotes (commits 3b8ba57 and 01dc81d), and after the release for the reset race at the AXI port and the write pointer's clear (c784655, cf04034), which go into a new whole run rather than an ECO on the release database; no ECO patch exists |
| bench, 12 runs, coverage, mutants | all pass under `signoff` at both levels, in the release run too, and `--only bench,mutants` passes on the top at commit 1d86b41 with the new reset timing; no known misses. One survivor in the top's control draw, the MBIST flush flag raised at element 0 instead of 5, changes no port: the flag clears the FIFO pointers and the reservation, which nothing writes or reads from the end of the hand-over to the end of the test, and it is raised again in the test's last cycle |
| partition | placed, routed, GDS; `SIGNOFF PASS`, 29 passed, in the release run (finder-6), whose netlist and views equal those of finder-5's rebuild byte for byte; with the clear arcs timed, 24 slew pins and 3 capacitance pins at ss at antenna diodes in finder-8, and with drivers sized again after the antenna repair (commit 1ff61ec) `SIGNOFF PASS jet_finder: 28 passed` in finder-10, recorded |
| top floorplan and placement | input band of 430 um, no rows in the partition channels, mask words placed beside their lanes, density 0.35; the release run's placement equals top-10's byte for byte |
| top clock tree | scripted spine of `clkbuf_16` from the southwest root with a branch per tap and per partition pin, taps split by height and width, SRAM clock pins on buffers of their own (specification, Clock tree); the release run's tree equals top-14's byte for byte. Sign-off `clocks` passes; flat insertion 5.535 ns and skew 0.699 ns at ss |
| top routing and ECO | detailed route clean; the ECO stage (`flow/jet_trigger/eco*.tcl`) repairs on extracted parasitics with 0.3 ns of setup margin, feeds each partition's reset buffer from a trunk of its own, sizes up drivers still over their limits, buffers pins whose diodes do not mend the antenna rule, adds diodes and routes each step in a session of its own |
| top sign-off | release: `SIGNOFF OPEN jet_trigger`: slack, DRC, LVS, IR, clocks, equivalence, gate simulation, bench, mutants and coverage pass; antenna (33 nets) and electrical (88 slew pins at ss) open. Run top-24: `SIGNOFF FAIL`, grid cut by a probe cell that the ECO chose (fixed in b28ff7e), so IR, DRC and LVS did not run; antenna 1 net, electrical 50 slew pins |
| flat timing, SRAM slack, partition budgets, IR split | the `reset_clear` and `collar_select` items have not run on a routed layout (at top-27's congested global route: 74 of 4,376 clear-arc endpoints missed, worst -1.049 ns; the collar select had 2.591 ns at least, an estimate); run top-24: skew 0.730 ns and setup -0.013 ns at ss fail, SRAM slack and 18 budget rows pass, IR split not measured; pass on the release run: flat setup +0.031 ns, hold met at ss and ff in every mode; every SRAM pin group over 1.0 ns (least 2.076 ns, estimates); 18 of 18 budget rows; IR together 0.29% |
| scan shift, four-state simulation, floorplan check | pass on the release run: 20 chains in 1,528 cycles; no control output unknown after reset; floorplan, pins, layers and chains as specified |
| hand-off views | written by `make handoff` from the release run (integration notes, Hand-off views) |
| open items | listed in `signoff/pending` with their figures |

## Release 1.0

Release 1.0 is commit 66c4152, built by `make signoff` from an empty build folder on a clean checkout (its record is
in `runs/`, with the run table). `signoff run --release` gave:

* `SIGNOFF PASS jet_finder: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults`
* `SIGNOFF FAIL jet_trigger (not signed off): 29 passed; failed: antenna, electrical; not applicable: frozen, rebuilt, faults`

The top does not meet the release bars, because antenna and electrical stay open. The hand-off views, the test
description, the SRAM slack table, the partition budgets and the integration notes come from this run.

## Targets against results

Figures come from the release run (finder-6 and top-20, commit 66c4152) unless another run is named; runs are listed in
`runs/index.rst`.

| Target | Requirement | Result | Run |
|---|---|---|---|
| core clock | 80.16 MHz, 12.475 ns | partition: setup +1.60 ns at ss, hold +0.044 ns at ff (release); +0.154 ns and +0.048 ns in finder-10, whose worst path is the reset through the valid pipeline's clear, timed since commit d422c18; top: setup +0.106 ns at ss, hold +0.055 ns at ff (sign-off); flat across both levels: setup +0.031 ns at ss, hold +0.061 ns at ff, in func, mbist and shift | finder-6, top-20, finder-10 |
| latency | at most 19 cycles | 17 | bench `workload` |
| throughput | one grid per cycle | 1.000 lists per grid | bench `workload` |
| MBIST | under 6,000 cycles, all macros in parallel | 5,127 cycles | bench `mbist` |
| partition cells | about 17,000 (estimate) | 23,774 synthesized, 26,074 placed, at `CANDIDATES` = 8 (27,915 at 16) | finder-6, finder-2 |
| top cells | about 14,000 (estimate) | 22,537 synthesized without the partitions (area mapping); 461,544 um2 of cells placed and routed, with the clock spine, the clock delay cells and the antenna diodes | top-20, top-1 |
| partition utilization | 50% | outline sized at 50%; 52.3% placed, 56.9% routed with buffers, tree and diodes | finder-5 |
| partition routing layers | met1 to met4 | met1 to met4 | finder-6 |
| top channels, routing layers | plain channels at most 30 um; met1 to met5 | 29.92 um between partitions, without rows; met1 to met5 (`scripts/check_floorplan.tcl` passes) | top-20 |
| static IR drop | 1% partition, 2% top, 3% together | partition 0.0074%, top 0.285% (VDD) at the 212 feed points, together 0.293%, each SRAM at 6 mW (`scripts/ir_split.py` on both sign-off reports); together 0.297% (VDD) in top-28 | finder-6, top-20, top-28 |
| scan | 20 chains, at most 1,500 flops | 20 chains shifted in simulation on both final netlists in 1,528 cycles; top chains up to 1,328 flops (*Jet-core cluster trigger: scan and BIST*) | top-20 |
| insertion, skew | 6.0 ns, 0.7 ns across levels | flat: latest 5.535 ns at ss; skew 0.699 ns at ss and 0.288 ns at ff (pass); 2.6 ns at ss in top-7; 0.730 ns at ss in top-24 and 0.779 ns in top-28 (open, `signoff/pending`) | top-20, top-24, top-28 |
| SRAM macro slack | 1.0 ns setup in func | every pin group over 1.0 ns at ss, the least 2.076 ns at readout RAM 1's `din0`; hold at ff by 0.182 ns at least (latency RAM 2's `din0`) (estimates, typical-only Liberty; table in the integration notes). The MBIST collar select, timed in mbist since commit 9dbf319: 2.591 ns at least at global route (readout RAM 1 `din0[24]`), not yet on a routed layout | top-20, top-27 |
| uncertainty, derates, port budgets | as specified | `signoff` sdc, constrained, exceptions and port register skew checks pass at both levels; the partition's budgets hold against flat timing in 18 of 18 rows | finder-6, top-20 |
| antenna, slew | no net over the rule, 0.6 ns | partition: none; top: 33 antenna nets, 88 slew pins at ss in the release; 1 net and 50 pins in run top-24, 1 net and 20 pins in top-28 (open, `signoff/pending`) | top-20, top-24, top-28 |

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
| `make eco-jet_trigger` | the top's ECO on the routed database, each step a session of its own: the partitions' reset trunk, then slew, capacitance, setup (with 0.3 ns to spare) and hold repair on parasitics extracted with the kit's worst- and best-case rules and an incremental route; on a second extraction the drivers still over their limits sized up, pins whose diodes do not mend the antenna rule buffered and long nets split where a row allows; then antenna diodes, a buffer beside each pin that they leave over the rule, and the route of each change. A session whose route stops on a pin without an access point (DRT-1231) runs again, with the signal nets of that pin's instance routed anew |
| `signoff run signoff/jet_finder.toml` | the whole sign-off of a level |
| `make signoff` | both levels from an empty build folder to GDS, the signoff command at both levels, every project script and the hand-off views |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, Hand-off views) |
| `make scan-chains` | the chain table of the test description, traced from both final netlists |

`build/` holds every result and is never committed.
