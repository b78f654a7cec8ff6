top-34: the ECO's repeaters across the partition column
=======================================================

Top-33's routed database (``5_3_fillcell.odb`` and the stages before it, copied with their stamps), with the ECO and
the finish of commit f2c6a83: a net over the slew limit whose loads lie across the partition column from its driver
gets a repeater at the column's far edge for those loads, and each sizing step first repairs setup on the extracted
routes of the step before, by sizing and pin swaps only. Ten threads.

The first attempt (commit 45d0ddb) let that setup repair buffer as well, and it stopped in the first sizing step::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew3700/X' and net 'net3695' at grid (1045350, 2487450): found route to 1 pins, expected 6

The same repair with sizing and pin swaps only took top-33's repaired database from -0.16 to +0.10 ns in a trial
session, and the ECO ran again from the routed database.

ECO
---

The repair step is top-33's, with the same result. The first sizing step resized 10 cells for setup and swapped pins
on 2, sized 17 drivers, buffered one SRAM output and split 27 nets, four of them across the partition column::

    eco: net12184 crosses the partition column, 2 of 6 loads behind a repeater at (1021, 1590)
    eco: 27 nets over the slew limit split by a repeater, 0 left as routed

============================================  ==============  ==============  ==============
Flow's report at ss and ff                    after repair    after round 1   after round 2
============================================  ==============  ==============  ==============
setup, top-33                                 -0.16 ns        -0.80 ns        -0.57 ns
setup, top-34                                 -0.16 ns        -0.45 ns        -0.25 ns
hold, top-34                                  +0.06 ns        +0.05 ns        +0.05 ns
pins over the slew limit / capacitance        49 / 1          8 / 1           2 / 0
============================================  ==============  ==============  ==============

The second sizing step resized 34 cells for setup. The worst path is still the core reset's path through the clear of
the merge tree's list valid into the latency buffer's sector history, now -0.25 ns::

    6.296 v _33049_/Y (sky130_fd_sc_hd__nand2_8)
    6.976 v wire12189/X (sky130_fd_sc_hd__buf_16)            0.293 pF
    7.829 v slew_buffer_27/X (sky130_fd_sc_hd__buf_8)        0.853 ns for the stage, across the column
    10.012 v u_merge_tree.list_valid$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
    11.727 v load_slew3764/X (sky130_fd_sc_hd__buf_8)
    16.148 v load_slew3728/X (sky130_fd_sc_hd__buf_16)       the 16th buffer in series after list_valid
    -0.250   slack (VIOLATED)

Two causes remain. The repeater at the column's far edge is fed over a wire that runs 210 um down the input band to
the channel between P1 and P2, across it and up again: ``net12184`` has 761 um on met1, 267 on met2, 59 on met3 and
230 on met4 (0.85 ns for the stage, and the two pins left over the slew limit are the inputs of two such repeaters,
``slew_buffer_27/A`` at 0.81 ns and ``slew_buffer_30/A`` at 0.64 ns). The partitions' reset trunk crosses the same
channel, on met3. And the list valid's fan-out to the sector history's enables is a chain of 16 buffers from the
repair at placement, 5.3 ns, which the sizing steps cannot rebuild as a tree. Clearing ``list_valid`` at a clock edge, as the readout head, the write pointer and the
collar selects are cleared, would take this path family out of the reset's assertion timing. Cleared from the core
reset's last stage, the list launched at edge E+3 of a reset would become valid, against the interface (Resets), so the
clear has to come from the stage one edge earlier. Commit c21ac2b makes that change after this run, with bench,
coverage and mutants passing under ``signoff``; it needs a layout of its own.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record``, with the partition's sign-off outputs of this RTL::

    SIGNOFF FAIL jet_trigger (not signed off): 26 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

As in top-33, ``clocks`` and ``levels`` fail only on their pending rows (the checkout of commit f2c6a83 still held
them).

========================================  ==========================  ==========================
Sign-off item                             top-33                      top-34
========================================  ==========================  ==========================
setup at ss, func and mbist               -0.579 ns, 59 endpoints     -0.248 ns, 70 endpoints
total negative slack                      -25.69 ns                   -12.28 ns
hold at ff                                +0.052 ns                   +0.052 ns
slew pins at ss / capacitance pins        4 / 0                       2 / 0
clock slew at tt                          114.9 ps                    114.7 ps
DRC, LVS, antenna, IR, grid, equivalence  pass (IR 0.288%)            pass (IR 0.288%)
cell area                                 460,299 um2                 460,656 um2
========================================  ==========================  ==========================

Every setup miss is on the path family above. The record of figures was written to this run's own folder.

Flat timing and the project's scripts
-------------------------------------

``scripts/flat_timing.sh`` on this run's sign-off outputs: 144 passed, 5 failed.

========================================  ==========================  ==========================
Item                                      top-33                      top-34
========================================  ==========================  ==========================
setup at ss, func and mbist               -0.579 ns                   -0.248 ns (same path)
hold at ff                                +0.057 ns                   +0.058 ns
insertion at ss                           5.480 ns                    5.478 ns
skew at ss / ff                           0.584 / 0.220 ns            0.582 / 0.219 ns
``collar_select`` setup / hold            5.543 / 0.214 ns            5.540 / 0.213 ns
``reset_assertion``                       6.937 ns                    6.951 ns
SRAM margin in func (estimate)            1.318 ns                    0.990 ns (FAIL), readout RAM 1 ``csb1``
========================================  ==========================  ==========================

The SRAM margin is new: readout RAM 1's ``csb1`` lost 0.33 ns between the two runs. Its worst path is a reset path
too, through the same repeater across the column and the preset of the MBIST controller's ``pin_previous``::

    7.829 v slew_buffer_27/X (sky130_fd_sc_hd__buf_8)        0.853 ns for the stage, across the column
    9.408 ^ u_control.u_mbist.pin_previous$_DFF_PN1_/Q (sky130_fd_sc_hd__sdfstp_1)

In top-33 the same pin's worst path came through the partitions' reset trunk (``reset_trunk_east``) and the readout
FIFO's read pointer. Both misses of top-34 therefore rest on one net of the core reset that crosses the partition
column apart from the trunk that ``eco_reset.tcl`` builds for the partitions; the top's loads east of the column would
be fed better from that trunk's east hub. The
scan shift passes on both final netlists (``shift: 20 of 20 chains pass after 1529 cycles``), and so does the
four-state simulation, and so does the floorplan check on both levels' placed databases (``jet_trigger: floorplan
checks pass``, 5,316 of 5,316 scan flops on chains). ``make handoff`` wrote the hand-off views of both levels from this
run's build folder (16 files for the partition, 19 for the top). The flat timing's bad-input run was not made from this
layout.
