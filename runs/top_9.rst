top-9: a branch for each tap, a buffer for each SRAM clock pin
================================================================

Run top-8 showed two faults of the clock script at sign-off. One branch buffer drove the two or three taps of a split
group over 300 to 420 um, with 0.50 ns of slew at ss, so taps of one group came up to 0.53 ns apart and an input stage
path lost that much of its setup slack. And SRAM clock pins hung on the leaf nets of their capture registers 200 um
away, whose slew reached 480 ps at tt, against the 150 ps that sign-off allows at clock pins. This run gives every tap
a branch of its own and every SRAM clock pin a ``clkbuf_16`` beside it, driven from the same net as its capture
register's leaf buffer. It also repairs slew and capacitance again after the antenna repair of global routing, for the
diodes. It was started from the placed database of top-8 (commits 1bf0466 to d4c6d9c for the clock tree and global
route; the stages up to placement are the same as in top-8, which make found unchanged).

Clock tree, at placement parasitics
-----------------------------------

Every group of the tree after balancing lies between 4.90 and 5.24 ns at ss; the latest are the taps of the SRAM column
in the top row, which the target of 5.2 ns left as they were::

  clock attach: after the tree, 586 leaf groups from 3.298 ns (clknet_2_3__leaf_clock_tap_axi_west_net) to 5.244 ns
  clock attach: balancing round 3, 8 delay cells, 586 leaf groups from 4.901 ns ... to 5.244 ns
  clock attach: 805 clock delay cells, target 5.200 ns

The separate branches bring every tap earlier, so the balancing put in 805 delay cells, against 350 in top-8.

Global and detailed routing
---------------------------

============================  ==================  ==================
Global route                  top-8               top-9
============================  ==================  ==================
overflow                      0                   0
diodes in five rounds         5,343               5,622
nets over 70% of a ratio      12                  46
slew misses after the hook    102                 10
worst slack, setup and hold   +0.01, +0.02 ns     +0.05, +0.03 ns
============================  ==================  ==================

The repair after the diodes found 279 slew misses and inserted 55 buffers on 123 nets; the ten left are the
partitions' ``cand_valid`` outputs into the merge band and their diodes (0.69 ns). Detailed routing ended without
violations after 18 iterations, in 82 minutes with six threads beside the sign-off of top-8, and its antenna check
found 314 nets.

Sign-off
--------

The whole ``signoff run --record`` on this run's final database (from the worktree of commit 02ad96a, whose flow files
equal those of d4c6d9c): ``SIGNOFF FAIL jet_trigger (not signed off): 25 passed; failed: record; open: antenna, slack,
clocks, electrical``. DRC, LVS, routing, IR drop, equivalence, gate simulation, crossings, the port budgets and port
register skew pass. ``record`` failed only because its pending row was still listed; the run wrote the top's row of
``runs/signoff.csv``.

==============================  ==============================  ==============================
Figure                          top-8                           top-9
==============================  ==============================  ==============================
setup at ss                     -0.877 ns (42 endpoints)        -0.880 ns (26 endpoints)
hold at ff                      -0.020 ns (3)                   -0.004 ns (1)
slew misses at ss, tt           555, 8                          148, 0
clock pin slew at tt            480 ps (175 pins over 150)      487 ps (169 pins over 150)
antenna nets                    292                             314
DRC, LVS                        clean                           clean
cell area                       455,888 um2                     462,226 um2
==============================  ==============================  ==============================

The project's own checks on the sign-off outputs of this run and of finder-5:

* flat timing: 117 passed, 6 failed. Insertion 5.379 ns at ss and 1.985 ns at ff (limit 6.0). Skew 0.723 ns at ss, from
  4.656 ns at readout RAM 1's ``clk1`` to 5.379 ns at an input stage register, and 0.240 ns at ff (limit 0.7). Setup
  -0.880 ns and hold -0.004 ns as in sign-off. Arrivals at ss::

    note  clock arrival ss_100C_1v60 axi_clk: 610 pins, 4.929 to 5.287 ns
    note  clock arrival ss_100C_1v60 macros: 12 pins, 4.656 to 5.072 ns
    note  clock arrival ss_100C_1v60 top: 4700 pins, 4.675 to 5.379 ns
    note  clock arrival ss_100C_1v60 u_finder0: 2783 pins, 5.029 to 5.203 ns
    note  clock arrival ss_100C_1v60 u_finder2: 2783 pins, 4.879 to 5.053 ns

* SRAM slack: every pin group over 1.0 ns in func at ss, the least 1.731 ns at readout RAM 1's ``din0`` (estimates);
  latency RAM 0's ``addr1``, at -0.063 ns in top-7, no longer among the least.
* partition budgets: every row holds.
* IR split: top 0.289%, partition 0.0074%, together 0.296% (VDD).
* scan shift: 20 of 20 chains on this run's netlist, 1,528 cycles.

The setup miss is the same path as in top-8: from the lane valids through the priority select and the sector mask
broadcast to the masked grid, 12.4 ns from the launching clock pin to the data pin, with the capturing register clocked
0.48 ns before the launching one (4.50 against 4.98 ns), both in the input band. The RTL now registers the grid's
sector at the lane registers' edge (commit 01dc81d), so the masked grid path starts at a register; it has not been
through a layout run. The clock pin slew at tt is at the capture registers of the SRAM channels, whose leaf nets the
tree builder drew along the channels, and the worst slews at ss are the inputs of the input band taps at the end of
their branches' 900 um legs. Antennas stay open until a repair after detailed routing, or an ECO, is run.

After this run the clock script splits a tap's registers where they lie more than 100 um apart in height, which
separates the SRAM channels on either side of a macro. At clock tree synthesis on this run's placement (not routed),
leaf nets with a half perimeter over 200 um fell from 38 to 15, and the groups after balancing spanned 4.86 to 5.16 ns
against 4.90 to 5.24 ns. A try with the tree builder's clustering limited to 80 um and 16 sinks gave fewer and longer
leaf nets (483, with 42 over 200 um) and left a group at 3.83 ns after four rounds, so it was not kept.
