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

The reset scheme changed after the release (commits c784655 to cf04034), and the release database does not have the
change. The core reset passes two more flops after its synchronizer, and the AXI slave raises readies for `clk`
registers only while the synchronizer output is high, so every such access completes two edges before the core enters
reset; the bench's `resets` run checks it at both `axi_clk` phases, read and write, and fails on the earlier RTL. The
AXI reset is taken at an `axi_clk` edge. Both levels' constraints enable OpenSTA's clear-to-output arcs, so each
reset's assertion is timed on through the registers that it clears, and the collar selects are timed in mbist; the flat
timing reports both apart (`reset_clear`, `collar_select`) and checks the premise of the one exception that rests on
the clears (`reset_assertion`). Its bad-input run holds each new item against a damaged input.

The latest run is top-39 (`runs/top_39.rst`), with finder-14's partition (files of commit bea37e8, `SIGNOFF PASS
jet_finder: 28 passed`, setup +0.408 ns, hold +0.061 ns, recorded in `runs/signoff.csv`) and the top from synthesis
with the files of commit a989943, its ECO from the antenna step on with those of 4606d12. Top-37's GDS, measured with
the partitions' wires, broke the antenna rule on 8 nets at partition pins that the top's antenna check passed, because
that check sees a partition only through its abstract. The partition now puts each port cell beside its pin (within
15 um when placed, 30 um at the end), and the abstract lowers each input's gate area by the partition's own wire at
the pin, so that the top's repair works to what the joined wire needs; an output's wire reaches its driver on met3,
and the abstract gives outputs no diode area. `make antenna-boundary` judges the nets across the partition edges on
the two routed databases joined. On top-39 none of the 2,068 is over the rule (worst piece 389.5 against 400 on met3),
and the top's own check finds no net over it. The merged GDS was not measured. Top-39's sign-off gave
`SIGNOFF OPEN jet_trigger (not signed off): 28 passed; open: slack, electrical`, recorded in `runs/signoff.csv`.
Antenna, DRC, LVS, IR drop, clocks, levels, equivalence, gate simulation, bench, coverage and mutants pass, hold is
+0.052 ns at ff in func. Setup misses by 1.753 ns at ss in func and mbist at 68 endpoints, from the AXI reset's retimed
stage through the clear of the MBIST start request and its long wire behind one slow repeater (`slew_buffer_32`,
1.38 ns) into the accept queue's reservation, and by 1.052 ns at `ro_last`; that repeater's input is the one pin over
the slew limit, and two read data outputs of latency RAM 2 are over their capacitance limit. Flat timing on top-39
passed 144 items and failed 5: that setup path in func and mbist, also under `reset_clear`, and readout RAM 1's `csb1`
margin at 0.755 ns against 1.0 (an estimate); insertion 5.485 ns and skew 0.668 ns at ss, hold +0.052 ns at ff. The
scan shift (20 of 20 chains in 1,529 cycles), the four-state simulation and the IR split (0.289%) pass; the hand-off
views were not written from top-39.

Top-37 (files of commits 711922d, bce53b6, 3501bf9 and 1ed0a87) gave `SIGNOFF OPEN jet_trigger (not signed off): 28
passed; open: slack, electrical`: setup -0.658 ns at ss at one endpoint, the MBIST error flag of latency RAM 1, and 14
pins over the slew limit at ss in the channel between latency RAMs 1 and 2. DRC, LVS, antenna (on the top's own
wires), IR drop, grid, clocks, constraints, equivalence, gate simulation, bench, coverage and mutants passed, and hold
was +0.051 ns at ff. Flat timing passed 146 items and failed 3: that setup path in func and mbist, and the SRAM margin
of readout RAM 1's `csb1` at 0.960 ns against 1.0 (an estimate). Insertion 5.579 ns and skew 0.603 ns at ss, hold
+0.053 ns at ff, the collar selects, all 18 partition budget rows, the scan shift (20 of 20 chains in 1,529 cycles),
the four-state simulation, the IR split (0.297% together), the floorplan check and the flat timing's bad-input run
passed.

Top-28 (commit 059fa8f, made by `make signoff` from an empty build folder) is the last whole run whose every step ran in
one recipe. It missed setup by 0.163 ns at the input stage's sector register and flat skew at 0.779 ns. The top's figures
in `runs/signoff.csv` come from top-39 and its partition's from finder-14, the SRAM slack and partition budget tables in `doc/`
from top-39's flat timing, and the chain table from top-37 and finder-11; release 1.0's views come from the release run.

Since top-28 the top has changed in these places:

* the grid's sector is picked by a kept tree of lane pairs (commits 1e58a62, 19b22c8): met by 1.4 ns in top-29 to
  top-33, where top-28 missed;
* the readout's last beat is a final select into the outstanding count (1e58a62);
* each SRAM collar holds its own select register, set and cleared by the MBIST controller at a clock edge (13839c6,
  51fe372); runs top-29 and top-30 show why (their records);
* the readout queue's head is cleared at a clock edge (c3c33d6), after top-31's worst path ran through its clear;
* the clock balancing counts each partition at its longest clock tree path with the late derate (6cc4823), and moves
  a register that the tree builder hangs on one of its inner nets behind a delay cell (8ed2efa);
* the ECO measures the clock again on the extracted routes: legs and leaves over their slew thresholds get a buffer,
  late leaf groups lose or shrink their own delay cells (4c3bec2 to 1924427). In top-33 this took latency RAM 2's late
  capture group, which set top-31's flat insertion at 6.533 ns and skew at 1.622 ns, back within the rest;
* the ECO's sizing buffers an SRAM output over its capacitance limit beside the pin (f71f152), and runs twice, after
  each antenna repair (2c8a3c2); top-33 ends with 4 slew pins and no capacitance pin, against 13 and 3 in top-31;
* the ECO's slew repeaters go along an L-shaped path that avoids the partitions (8014bab), and loads across the
  partition column from their driver go behind a repeater at the column's far edge, while each sizing step repairs
  setup by sizing (f2c6a83), which top-34 carries;
* the merge tree's list valid is cleared at a clock edge from the reset stage one edge ahead of the core reset
  (c21ac2b, laid out in top-36), after top-33 and top-34 missed setup on paths through its clear;
* the top's global route keeps no met3 reserve (a0b3400), which cleared top-35's 330 GCells of overflow in the
  channel between latency RAMs 1 and 2;
* the ECO feeds the partitions' reset hub directly from a synchronizer east of the partition column (61119f6), gives a
  configuration word's clock gate whose write enable is short of setup one delay cell ahead of its clock pin
  (80de4e6), and lets its incremental routes overflow as the flow's first global route does (711922d);
* the input stage's lane valids and grid sector are cleared at clock edges while the core reset is low (bce53b6),
  after top-36's only setup miss ran through their clears;
* the ECO's sizing step puts a repeater beside a weak driver of a net that feeds only buffers (1ed0a87), and the
  repair after global routing allows overflow in its own reroutes (3501bf9);
* the partition's port buffers stand beside their pins and its reset reaches its clears through a delay cell and a
  repeater (9f0946e to bea37e8), the abstract states the partition's wire at each input pin (a989943), and the ECO's
  antenna repairs allow congestion in their reroutes (4606d12), laid out in top-39; top-38's diodes beside the
  partition pins are gone.

Runs top-32 (capture registers fixed beside their pins, stopped in detailed route) and top-31 have records in `runs/`.

| Item | State |
|---|---|
| specification, interface, review table | written; second review cases entered; the scripted clock distribution reviewed before its first run (third review: five cases) and again for its trunk up the input band (fourth review: four cases), each fixed or listed |
| RTL of both levels, full size, `CANDIDATES` = 8 | complete; frozen at commit 078d0c4 with the outline derived in the specification (Floorplan, Outline at RTL freeze): partition 574.08 by 641.92 um, top 2,000 by 2,900 um. The top's RTL changed during closure for timing misses that its commit messages quote (3b8ba57, 01dc81d, and after top-28 1e58a62, 19b22c8, 13839c6, 51fe372, c3c33d6, c21ac2b), and after the release for the reset race at the AXI port and the write pointer's clear (c784655, cf04034), which go into a new whole run rather than an ECO on the release database; no ECO patch exists |
| bench, 12 runs, coverage, mutants | all pass under `signoff` at both levels, in the release run and top-28 too, and `--only bench,coverage,mutants` passes on the top at commits 1e58a62, 13839c6, 51fe372, c3c33d6 and c21ac2b; no known misses. The bench runs at `CANDIDATES` = 8, where every pair of blocks is reduced before the sort, so the assignment of the blocks kept whole above 8 was dead there, and its removal passed every test in CI. CI now also builds the bench at 12 and 16 and runs `workload` and `datapath`, which pass; a copy of the RTL without that assignment fails `datapath` at 16 (`scripts/sim_checks_bad_input.sh`). The draws at c3c33d6 and c21ac2b have one survivor, the readout head's reset value (2 for 0), which no port can show, because the queue is a ring addressed from its head and its tail is the head plus the count. One survivor in an earlier draw of the top's control mutants, the MBIST flush flag raised at element 0 instead of 5, changes no port: the flag clears the FIFO pointers and the reservation, which nothing writes or reads from the end of the hand-over to the end of the test, and it is raised again in the test's last cycle |
| partition | placed, routed, GDS; `SIGNOFF PASS`, 29 passed, in the release run (finder-6), whose netlist and views equal those of finder-5's rebuild byte for byte; with the clear arcs timed, 24 slew pins and 3 capacitance pins at ss at antenna diodes in finder-8, and with drivers sized again after the antenna repair (commit 1ff61ec) `SIGNOFF PASS jet_finder: 28 passed` in finder-10, recorded; rebuilt as finder-11 with equal figures, `SIGNOFF PASS jet_finder: 29 passed`; finder-12, with the port buffers at their pins, missed hold by 0.460 ns at the reset's clears, and finder-14, with the reset's delay cell and repeater, gives `SIGNOFF PASS jet_finder: 28 passed` |
| top floorplan and placement | input band of 430 um, no rows in the partition channels, mask words placed beside their lanes, density 0.35; the release run's placement equals top-10's byte for byte |
| top clock tree | scripted spine of `clkbuf_16` from the southwest root with a branch per tap and per partition pin, taps split by height and width, SRAM clock pins on buffers of their own, leaf groups balanced by clock delay cells at clock tree synthesis and again on the extracted routes in the ECO (specification, Clock tree). Sign-off `clocks` passes in the release, top-28, top-33 and top-34; flat skew at ss 0.699 ns in the release, 0.779 ns in top-28, 1.622 ns in top-31, 0.584 ns in top-33 and 0.582 ns in top-34 against 0.7 |
| top routing and ECO | detailed route clean in the release, top-28, top-31, top-33, top-34, top-36, top-37, top-38 and top-39; the ECO of top-38, with a diode beside each partition pin, stopped in its first antenna step on congested route guides (DRT-0352), and top-39's, whose antenna repairs allow congestion in their reroutes, ran through; 13 shorts left in the channel between latency RAMs 1 and 2 in the stopped run top-30. The ECO stage (`flow/jet_trigger/eco*.tcl`) balances the clock again on extracted routes, repairs on extracted parasitics with 0.3 ns of setup margin, feeds each partition's reset buffer from a trunk of its own, sizes up drivers still over their limits, buffers SRAM outputs over their capacitance limit, puts repeaters on long nets (at the partition column's far edge for loads across it), repairs setup by sizing on each step's extracted routes, buffers pins whose diodes do not mend the antenna rule, adds diodes, and sizes and repairs antennas a second time, each step a session of its own |
| top sign-off | release: `SIGNOFF OPEN jet_trigger`: antenna (33 nets) and electrical (88 slew pins at ss) open, the rest pass. Top-28: `SIGNOFF FAIL`, setup -0.163 ns at one endpoint; antenna 1 net, electrical 20 slew pins. Top-31: `SIGNOFF FAIL`, setup -0.362 ns on `ro_data`, 13 slew and 3 capacitance pins, clock slew at tt on 6 pins. Top-33 and top-34: `SIGNOFF FAIL`, setup -0.579 and -0.248 ns on one core reset path family, 4 and 2 slew pins on the same fan-out; clocks, levels, antenna, DRC, LVS and IR pass. Top-36: `SIGNOFF OPEN`, setup -0.075 ns at one endpoint, 14 slew pins at ss; the rest pass. Top-37: setup -0.658 ns at one endpoint (latency RAM 1's MBIST error flag) and 14 slew pins at ss open; the rest pass. Top-39: `SIGNOFF OPEN`, setup -1.753 ns at ss (68 endpoints behind the MBIST start request's slow repeater) and -1.052 ns at `ro_last`, 1 slew pin and 2 SRAM capacitance pins open; the rest pass |
| flat timing, SRAM slack, partition budgets, IR split | top-39: 144 passed, 5 failed (setup -1.753 ns at ss in func and mbist, also under `reset_clear`, readout RAM 1's `csb1` at 0.755 ns against 1.0, an estimate); insertion 5.485 ns, skew 0.668 ns, hold +0.052 ns, IR together 0.289%; the SRAM slack and budget tables in `doc/` come from it. Top-37: 146 passed, 3 failed (setup -0.658 ns at ss in func and mbist, readout RAM 1's `csb1` at 0.960 ns against 1.0, an estimate); insertion 5.579 ns, skew 0.603 ns, hold +0.053 ns, `reset_clear` +0.192 ns, 18 of 18 budget rows, IR together 0.297%. Top-34: 144 passed, 5 failed (setup -0.248 ns at ss in func and mbist on the core reset path, also under `reset_clear`, and readout RAM 1's `csb1` at 0.990 ns against 1.0, an estimate); insertion 5.478 ns, skew 0.582 ns. Top-33: 145 passed, 4 failed (setup -0.579 ns at ss in func and mbist on the core reset path, also under `reset_clear`); insertion 5.480 ns, skew 0.584 ns, hold +0.057 ns, `collar_select` 5.543 ns, `reset_assertion` 6.937 ns, SRAM least 1.318 ns (estimates). Top-31: 143 passed, 6 failed (setup, insertion 6.533 ns, skew 1.622 ns). Top-28: 146 passed, 3 failed (setup -0.411 ns and -0.015 ns, skew 0.779 ns), IR together 0.297%. Release run: all pass (flat setup +0.031 ns, SRAM least 2.076 ns, 18 of 18 budget rows, IR together 0.29%) |
| scan shift, four-state simulation, floorplan check | scan shift and four-state pass on the release run, top-28, top-31, top-33, top-34, top-37 and top-39 (20 chains in 1,528 to 1,529 cycles; no control output unknown after reset); floorplan check passes on the release run, top-28, top-33/34's and top-37's placement |
| hand-off views | written by `make handoff` from the release run (integration notes, Hand-off views), from top-28, top-34 and top-37, each in its own build folder; release 1.0's views are the release run's |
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
| core clock | 80.16 MHz, 12.475 ns | partition: setup +1.60 ns at ss, hold +0.044 ns at ff (release); +0.154 ns and +0.048 ns in finder-10, whose worst path is the reset through the valid pipeline's clear, timed since commit d422c18, and +0.408 ns and +0.061 ns in finder-14; top: setup +0.106 ns at ss, hold +0.055 ns at ff (release sign-off), -0.163 ns and +0.057 ns in top-28, -0.579 ns in top-33 and -0.248 ns and +0.052 ns in top-34 (open, `signoff/pending`); flat across both levels: setup +0.031 ns at ss, hold +0.061 ns at ff, in func, mbist and shift (release), setup -0.248 ns and hold +0.058 ns in top-34 (open); top-37: setup -0.658 ns at ss at one endpoint (open) and hold +0.051 ns at ff in sign-off, flat setup -0.658 ns and hold +0.053 ns | finder-6, top-20, finder-10, top-28, top-33, top-34, top-37 |
| latency | at most 19 cycles | 17 | bench `workload` |
| throughput | one grid per cycle | 1.000 lists per grid | bench `workload` |
| MBIST | under 6,000 cycles, all macros in parallel | 5,127 cycles | bench `mbist` |
| partition cells | about 17,000 (estimate) | 23,774 synthesized, 26,074 placed, at `CANDIDATES` = 8 (27,915 at 16) | finder-6, finder-2 |
| top cells | about 14,000 (estimate) | 22,537 synthesized without the partitions (area mapping); 461,544 um2 of cells placed and routed, with the clock spine, the clock delay cells and the antenna diodes | top-20, top-1 |
| partition utilization | 50% | outline sized at 50%; 52.3% placed, 56.9% routed with buffers, tree and diodes; 52.4% placed in finder-14 | finder-5, finder-14 |
| partition routing layers | met1 to met4 | met1 to met4 | finder-6 |
| top channels, routing layers | plain channels at most 30 um; met1 to met5 | 29.92 um between partitions, without rows; met1 to met5 (`scripts/check_floorplan.tcl` passes) | top-20 |
| static IR drop | 1% partition, 2% top, 3% together | partition 0.0074%, top 0.285% (VDD) at the 212 feed points, together 0.293%, each SRAM at 6 mW (`scripts/ir_split.py` on both sign-off reports); together 0.297% (VDD) in top-28; together 0.297% (VDD) in top-37 | finder-6, top-20, top-28, top-37 |
| scan | 20 chains, at most 1,500 flops | 20 chains shifted in simulation on both final netlists in 1,528 cycles; top chains up to 1,328 flops (*Jet-core cluster trigger: scan and BIST*); 1,529 cycles in top-37, whose longest top chain has 1,329 flops | top-20, top-37 |
| insertion, skew | 6.0 ns, 0.7 ns across levels | flat: latest 5.535 ns at ss; skew 0.699 ns at ss and 0.288 ns at ff (release); 0.779 ns at ss in top-28; 6.533 ns and 1.622 ns in top-31; 5.480 ns and 0.584 ns in top-33; 5.478 ns, skew 0.582 ns at ss and 0.219 ns at ff in top-34 (pass); 5.579 ns, skew 0.603 ns at ss and 0.251 ns at ff in top-37 (pass) | top-20, top-28, top-31, top-33, top-34, top-37 |
| SRAM macro slack | 1.0 ns setup in func | every pin group over 1.0 ns at ss, the least 2.076 ns at readout RAM 1's `din0` in the release and 1.124 ns at latency RAM 0's `csb0` in top-28; hold at ff by 0.182 ns at least (latency RAM 2's `din0`) (estimates, typical-only Liberty; table in the integration notes). The MBIST collar select, timed in mbist since commit 9dbf319: 3.526 ns at least in top-28; with a select in each collar, 5.643, 5.543 and 5.540 ns in top-31, top-33 and top-34, whose least SRAM margins are 2.187, 1.318 and 0.990 ns (readout RAM 1's `csb1`, open in top-34) (estimates); top-37: readout RAM 1's `csb1` at 0.960 ns (open, an estimate), collar selects 4.293 ns at least | top-20, top-28, top-31, top-33, top-34, top-37 |
| uncertainty, derates, port budgets | as specified | `signoff` sdc, constrained, exceptions and port register skew checks pass at both levels; the partition's budgets hold against flat timing in 18 of 18 rows | finder-6, top-20 |
| antenna, slew | no net over the rule, 0.6 ns | partition: none; top: 33 antenna nets, 88 slew pins at ss in the release; 1 net and 20 pins in top-28; no net, 13 slew pins and 3 capacitance pins in top-31; no net, 4 slew pins and no capacitance pin in top-33, and 2 slew pins in top-34 (open, `signoff/pending`); no net, 14 slew pins and no capacitance pin in top-37 (open). Top-37's GDS, measured with the partitions' wires, broke the rule on 8 nets at partition pins (2,649 on met3 against 400 at worst), which the top's check does not see. Top-39: no net in the top's check, and none of the 2,068 nets across the partition edges in `make antenna-boundary` on the joined databases (worst piece 389.5 against 400 on met3); 1 slew pin and 2 capacitance pins (open); the merged GDS not measured (open, `signoff/pending`) | top-20, top-28, top-31, top-33, top-34, top-37, top-39 |

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is the project's sign-off; OpenROAD-flow-scripts
in `$FLOW_HOME`; the sky130A kit in `$PDK_ROOT` with its SRAM macros; Yosys with `read_slang`, Verilator 5, OpenROAD and
KLayout; Python 3.

## Use

The test command that CI runs is `bash .ci/run`. It runs `signoff` lock, design, bench and mutants at both levels, the
model's self-test and a check that the committed vectors equal the generated ones, the bench at `CANDIDATES` of 12
and 16, the partition's flow through
placement with the flow and floorplan checks (each also run on a damaged input, which must fail), the top's black-box
synthesis, and `signoff --early` at both levels. It prints `N passed, M failed`.

| Command | Does |
|---|---|
| `tb/run.sh [NAME]` | builds the bench and runs its runs; with `CANDIDATES=N` in the environment, from a copy of the package at that setting, on vectors generated for it |
| `make vectors` | regenerates `tests/cases` from `model/generate_cases.py` |
| `make synth-jet_finder` ... `make finish-jet_finder` | partition stages, each from the saved database of the one before |
| `make abstract-jet_finder` | partition LEF and Liberty, one corner per session |
| `make place-jet_trigger` ... `make finish-jet_trigger` | top stages (need the partition's views); `finish` runs the top's ECO stage after routing first |
| `make eco-jet_trigger` | the top's ECO on the routed database, each step a session of its own, on parasitics extracted with the kit's worst- and best-case rules: the clock's legs, leaves and leaf groups measured again and balanced, the partitions' reset trunk, slew, capacitance, setup (with 0.3 ns to spare) and hold repair; on the next extraction the clock again, setup repaired by sizing, hold, the drivers still over their limits sized up, SRAM outputs over their capacitance limit buffered, pins whose diodes do not mend the antenna rule buffered, and long nets given repeaters along an L-shaped path that avoids the partitions, at the partition column's far edge, or halfway where a row allows; then antenna diodes and a buffer beside each pin that they leave over the rule; the sizing and antenna steps run twice. A session whose route stops on a pin without an access point (DRT-1231) runs again, with the signal nets of that pin's instance routed anew |
| `signoff run signoff/jet_finder.toml` | the whole sign-off of a level |
| `make signoff` | both levels from an empty build folder to GDS, the signoff command at both levels, every project script and the hand-off views |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, Hand-off views) |
| `make scan-chains` | the chain table of the test description, traced from both final netlists |
| `make antenna-boundary` | the antenna rule on the nets across the partition edges, with the top's and the partition's final databases joined at each pin; it stands in for what the signoff command's antenna check cannot see (part of `make signoff`) |
| `make antenna-boundary-bad-input`, `make abstract-checks-bad-input` | that check on a partition copy with a long met3 stub, and the abstract writer on an output wire climbing to met4 and on thick metal, each of which must fail |

`build/` holds every result and is never committed.
