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

The latest whole run is top-28 (partition finder-10), made by `make signoff` from an empty build folder with the files
of commit cbaec10 for the partition and 059fa8f for the top. The open items quote its figures. The partition signs off
with `--record`: `SIGNOFF PASS jet_finder: 28 passed`. The top gives `SIGNOFF FAIL jet_trigger` on one setup endpoint,
-0.163 ns at ss from `lane_valid[15]` to the input stage's `reference_sector`; grid, IR drop, DRC, LVS, the clock
checks, equivalence, gate simulation, bench, mutants and coverage pass, and 1 net over the antenna rule and 20 slew
pins at ss stay open. The flat timing passes 146 items, the reset's clear-arc paths (+0.241 ns), the assertion premise
(6.933 ns) and the collar select (3.526 ns against 1.0, an estimate) among them. It fails setup by 0.411 ns at the
same `reference_sector` endpoint and by 0.015 ns from `ro_ready` into the accept queue's outstanding count, and skew at
0.779 ns. The scan shift (20 of 20 chains in 1,528 cycles), the four-state simulation, the hand-off views and the
floorplan check at both levels pass on top-28. The generated tables (SRAM slack, partition budgets, chains) in `doc/`
and release 1.0's views still come from the release run.

Since top-28 the top has changed in six places, none of them yet in a signed-off run:

* the grid's sector is picked by a kept tree of lane pairs (commits 1e58a62, 19b22c8), which read +1.437 ns on
  top-29's routed database, where top-28 read -0.415 ns;
* the readout's last beat is a final select into the outstanding count (1e58a62);
* the clock balancing counts each partition at its longest clock tree path with the late derate, and a delay cell may
  pass the target by 0.1 ns (6cc4823), which left every leaf group within 0.27 ns at clock tree synthesis in top-29
  to top-31, against 0.30 ns in top-28, whose partitions then came 0.38 ns after the top's latest flop in flat timing;
* the ECO's slew repeaters go along an L-shaped path that avoids the partitions (8014bab), which took top-28's
  repaired database from 12 pins over the slew limit to 5 at its sizing step;
* each SRAM collar holds its own select register, set and cleared by the MBIST controller at a clock edge (13839c6,
  51fe372). Run top-29 found the one select's clear from the reset missing by 0.64 ns into the macros; run top-30, with
  the select cleared at a clock edge, congested the channel between latency RAMs 1 and 2 and missed on the select's
  own paths. Both were stopped in their ECO, and their records say why;
* the readout queue's head is cleared at a clock edge (c3c33d6), after top-31's repaired database showed the path
  from the core reset through its clear to `ro_data` as the worst.

Run top-31 carries the first five, with the files of commit 51fe372 and finder-10's partition, and was taken to GDS
and signed off with `--record` (the record stays in its build folder). Its global route had no overflow and its
detailed route ended clean. `SIGNOFF FAIL jet_trigger (not signed off): 25 passed; failed: antenna, clocks, levels;
open: slack, electrical`. No net breaks the antenna rule (the check fails only on top-28's pending row), and DRC, LVS,
IR drop, equivalence, gate simulation, bench, mutants and coverage pass. Setup misses by 0.362 ns on five `ro_data`
ports, from the core reset through the clear of the readout queue's head, which commit c3c33d6 takes out; hold is
+0.049 ns. 13 slew pins at ss, 3 SRAM read data pins over their capacitance limit and 6 clock pins over the clock slew
limit at tt stay open, and `levels` fails because the partition's sign-off outputs predate the top's RTL changes. The
flat timing passes 143 items (`reference_sector` met, collar selects 5.643 ns, SRAM margins 2.187 ns at least, hold
+0.049 ns at ff) and fails 6: setup -0.224 ns on the same head path, and insertion 6.533 ns and skew 1.622 ns at ss,
both at latency RAM 2's port 0 capture registers behind a delay cell that the balancing chose on placement parasitics.
The scan shift passes on its netlists (20 of 20 chains in 1,529 cycles). Top-28 stays the best whole run for the
clock. Each miss is in `signoff/pending` and in `runs/top_31.rst`.

| Item | State |
|---|---|
| specification, interface, review table | written; second review cases entered; the scripted clock distribution reviewed before its first run (third review: five cases) and again for its trunk up the input band (fourth review: four cases), each fixed or listed |
| RTL of both levels, full size, `CANDIDATES` = 8 | complete; frozen at commit 078d0c4 with the outline derived in the specification (Floorplan, Outline at RTL freeze): partition 574.08 by 641.92 um, top 2,000 by 2,900 um. The top's RTL changed during closure for timing misses that its commit messages quote (3b8ba57, 01dc81d, and after top-28 1e58a62, 19b22c8, 13839c6, 51fe372, c3c33d6), and after the release for the reset race at the AXI port and the write pointer's clear (c784655, cf04034), which go into a new whole run rather than an ECO on the release database; no ECO patch exists |
| bench, 12 runs, coverage, mutants | all pass under `signoff` at both levels, in the release run and top-28 too, and `--only bench,coverage,mutants` passes on the top at commits 1e58a62, 13839c6, 51fe372 and c3c33d6; no known misses. The draw at c3c33d6 has one survivor, the readout head's reset value (2 for 0), which no port can show, because the queue is a ring addressed from its head and its tail is the head plus the count. One survivor in an earlier draw of the top's control mutants, the MBIST flush flag raised at element 0 instead of 5, changes no port: the flag clears the FIFO pointers and the reservation, which nothing writes or reads from the end of the hand-over to the end of the test, and it is raised again in the test's last cycle |
| partition | placed, routed, GDS; `SIGNOFF PASS`, 29 passed, in the release run (finder-6), whose netlist and views equal those of finder-5's rebuild byte for byte; with the clear arcs timed, 24 slew pins and 3 capacitance pins at ss at antenna diodes in finder-8, and with drivers sized again after the antenna repair (commit 1ff61ec) `SIGNOFF PASS jet_finder: 28 passed` in finder-10, recorded |
| top floorplan and placement | input band of 430 um, no rows in the partition channels, mask words placed beside their lanes, density 0.35; the release run's placement equals top-10's byte for byte |
| top clock tree | scripted spine of `clkbuf_16` from the southwest root with a branch per tap and per partition pin, taps split by height and width, SRAM clock pins on buffers of their own, leaf groups balanced by clock delay cells (specification, Clock tree). Sign-off `clocks` passes in the release and top-28; flat skew 0.699 ns in the release and 0.779 ns in top-28 at ss against 0.7; the balancing changed after top-28 (commit 6cc4823) and has not reached flat timing |
| top routing and ECO | detailed route clean in the release and top-28; 13 shorts left in the channel between latency RAMs 1 and 2 in the stopped run top-30. The ECO stage (`flow/jet_trigger/eco*.tcl`) repairs on extracted parasitics with 0.3 ns of setup margin, feeds each partition's reset buffer from a trunk of its own, sizes up drivers still over their limits, puts repeaters on long nets along a path that avoids the partitions, buffers pins whose diodes do not mend the antenna rule, adds diodes and routes each step in a session of its own |
| top sign-off | release: `SIGNOFF OPEN jet_trigger`: slack, DRC, LVS, IR, clocks, equivalence, gate simulation, bench, mutants and coverage pass; antenna (33 nets) and electrical (88 slew pins at ss) open. Top-28: `SIGNOFF FAIL`, setup -0.163 ns at one endpoint; antenna 1 net, electrical 20 slew pins; the rest pass. Top-31: `SIGNOFF FAIL`, setup -0.362 ns on `ro_data`, no antenna net, 13 slew and 3 capacitance pins, clock slew at tt on 6 pins, `levels` on the partition outputs' age; DRC, LVS and IR pass |
| flat timing, SRAM slack, partition budgets, IR split | top-31: 143 passed, 6 failed (setup -0.224 ns at ss on the readout head's clear; insertion 6.533 ns and skew 1.622 ns at one SRAM capture group); `collar_select` 5.643 ns, SRAM least 2.187 ns (estimates). Top-28: 146 passed, 3 failed (setup -0.411 ns and -0.015 ns at ss, skew 0.779 ns); `reset_clear` +0.241 ns, `reset_assertion` 6.933 ns, `collar_select` 3.526 ns, SRAM least 1.124 ns, IR together 0.297%. Release run: all pass (flat setup +0.031 ns, hold met at ss and ff in every mode, SRAM least 2.076 ns, 18 of 18 budget rows, IR together 0.29%) |
| scan shift, four-state simulation, floorplan check | pass on the release run and on top-28: 20 chains in 1,528 cycles; no control output unknown after reset; floorplan, pins, layers and chains as specified |
| hand-off views | written by `make handoff` from the release run (integration notes, Hand-off views), and from top-28 in its build folder |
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
| core clock | 80.16 MHz, 12.475 ns | partition: setup +1.60 ns at ss, hold +0.044 ns at ff (release); +0.154 ns and +0.048 ns in finder-10, whose worst path is the reset through the valid pipeline's clear, timed since commit d422c18; top: setup +0.106 ns at ss, hold +0.055 ns at ff (release sign-off), -0.163 ns and +0.057 ns in top-28, -0.362 ns and +0.049 ns in top-31 (open, `signoff/pending`); flat across both levels: setup +0.031 ns at ss, hold +0.061 ns at ff, in func, mbist and shift (release), setup -0.411 ns in top-28 and -0.224 ns in top-31 (open) | finder-6, top-20, finder-10, top-28, top-31 |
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
| insertion, skew | 6.0 ns, 0.7 ns across levels | flat: latest 5.535 ns at ss; skew 0.699 ns at ss and 0.288 ns at ff (pass, release); 0.779 ns at ss in top-28; 6.533 ns and 1.622 ns at ss in top-31 at one SRAM capture group (open, `signoff/pending`) | top-20, top-28, top-31 |
| SRAM macro slack | 1.0 ns setup in func | every pin group over 1.0 ns at ss, the least 2.076 ns at readout RAM 1's `din0` in the release and 1.124 ns at latency RAM 0's `csb0` in top-28; hold at ff by 0.182 ns at least (latency RAM 2's `din0`) (estimates, typical-only Liberty; table in the integration notes). The MBIST collar select, timed in mbist since commit 9dbf319: 3.526 ns at least in top-28; with a select in each collar, 5.643 ns in top-31, whose least SRAM margin is 2.187 ns (estimates) | top-20, top-28, top-31 |
| uncertainty, derates, port budgets | as specified | `signoff` sdc, constrained, exceptions and port register skew checks pass at both levels; the partition's budgets hold against flat timing in 18 of 18 rows | finder-6, top-20 |
| antenna, slew | no net over the rule, 0.6 ns | partition: none; top: 33 antenna nets, 88 slew pins at ss in the release; 1 net and 20 pins in top-28; no net, 13 slew pins and 3 capacitance pins in top-31 (open, `signoff/pending`) | top-20, top-28, top-31 |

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
| `make eco-jet_trigger` | the top's ECO on the routed database, each step a session of its own: the partitions' reset trunk, then slew, capacitance, setup (with 0.3 ns to spare) and hold repair on parasitics extracted with the kit's worst- and best-case rules and an incremental route; on a second extraction the drivers still over their limits sized up, pins whose diodes do not mend the antenna rule buffered, and long nets given repeaters every 450 um along an L-shaped path that avoids the partitions, or one halfway where a row allows; then antenna diodes, a buffer beside each pin that they leave over the rule, and the route of each change. A session whose route stops on a pin without an access point (DRT-1231) runs again, with the signal nets of that pin's instance routed anew |
| `signoff run signoff/jet_finder.toml` | the whole sign-off of a level |
| `make signoff` | both levels from an empty build folder to GDS, the signoff command at both levels, every project script and the hand-off views |
| `make handoff` | the hand-off views of both levels under `build/handoff` (integration notes, Hand-off views) |
| `make scan-chains` | the chain table of the test description, traced from both final netlists |

`build/` holds every result and is never committed.
