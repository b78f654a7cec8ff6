top-10: input stage register, input band trunk, first ECO stage
================================================================

This run takes the top from synthesis with the three changes made after top-9: the grid's sector registered at the
lane registers' edge (commit 01dc81d), taps split where their registers lie more than 100 um apart in height (commit
3584815), and a clock trunk up the input band to the middle of the die, from which both the input band's hubs and one
leg to the merge band's hubs start (commits 1e632ee and 84799e9, the subject of the fourth review). It is also the first
run with the ECO stage after routing (commit d828e5f). Built by ``make finish-jet_trigger`` with eight threads; the
partition is finder-5, whose whole sign-off was run again on this RTL (SIGNOFF PASS, 29 passed).

Clock tree, at placement parasitics
-----------------------------------

::

  clock attach: after the tree, 579 leaf groups from 3.258 ns (clknet_2_2__leaf_clock_tap_axi_west_net) to 5.082 ns (clock_branch_u_finder3_net)
  clock attach: balancing round 3, 4 delay cells, 579 leaf groups from 4.782 ns (clknet_leaf_12_clock_tap_merge_row3_1_net) to 5.082 ns (clock_branch_u_finder3_net)
  clock attach: 683 clock delay cells, target 5.082 ns

Every group lies between 4.78 and 5.08 ns, against 4.90 to 5.24 ns in top-9, and the latest is a partition pin, which
balancing cannot bring earlier.

Routing
-------

Global routing ended without overflow. Its antenna repair put in 5,055 diodes in five rounds, and the repair after the
diodes found 295 slew misses. Detailed routing ended without violations in 59 minutes, and its antenna check found 356
nets.

ECO stage
---------

The stage repairs the routed database on parasitics extracted with the kit's worst- and best-case rules, then routes
the changed nets. Its first form extracted in the same session, and on the database of top-9 the detailed router then
stopped on diagonal wires (``DRT-1010 Unsupported non-orthogonal wire``, on 67 nets). Wires with an extended end point
were the first suspect, but with the 2,345 nets that have one after a path's first point routed again, the router
still reported 740,331 violations in its first pass, and as many in the part of a pass that ran with all 4,281 nets
that have one. The same database routed in a fresh session without extraction gave none, so the
extraction now runs in a session of its own. In this run:

==============================  ==================  ==================
Flow's view, extracted          before the ECO      after the ECO
==============================  ==================  ==================
worst setup, TNS                -0.74, -3.09 ns     -0.38, -0.46 ns
worst hold                      +0.03 ns            +0.04 ns
slew, capacitance misses        256, 7              187, 6
antenna nets (sign-off rule)    356                 64
==============================  ==================  ==================

The first route of the ECO converged to no violations in 13 minutes. The antenna repair then found 426 nets at 90% of
their ratios and added 740 diodes, and the route that connected them took 86 minutes and moved other nets again.

Sign-off
--------

The whole ``signoff run --record`` on this run's final database: ``SIGNOFF FAIL jet_trigger (not signed off): 26
passed; failed: clocks; open: antenna, slack, electrical``. ``clocks`` failed only because its pending row was stale:
clock pin slew at tt and port register skew now pass. DRC, LVS, routing, IR drop, equivalence, gate simulation, the
port budgets and hold pass. The run wrote the top's row of ``runs/signoff.csv``.

==============================  ==============================  ==============================
Figure                          top-9                           top-10
==============================  ==============================  ==============================
setup at ss                     -0.880 ns (26 endpoints)        -0.340 ns (3)
hold at ff                      -0.004 ns (1)                   +0.013 ns
slew misses at ss, tt           148, 0                          200, 40
clock pin slew at tt            487 ps (169 pins over 150)      passes
antenna nets                    314                             64
DRC, LVS                        clean                           clean
cell area                       462,226 um2                     461,921 um2
==============================  ==============================  ==============================

The input stage path is gone. The setup miss is a scan connection: from the lockup latch ``scan_lockup_16_0`` on the
falling edge of ``axi_clk`` through fourteen repeaters (4.3 ns, about 2 mm) to the scan data pin of latency RAM 0's
``port0_capture[31]``. Sign-off times it in function, where ``scan_en`` is held low, because the flop's setup check at
its scan data pin does not depend on the scan enable. The worst slews, 3.0 ns at ss, are on ``clkbuf_1`` repeaters
that the ECO's repair put on 600 um wires across the partition column: the nets that repair makes have no extracted
parasitics, so it took their wire as free. The scan enable pins behind them make up most of the rest.

The project's own checks on the sign-off outputs of this run and of the partition's sign-off on this RTL:

* flat timing: 120 passed, 3 failed. Hold passes at ss and ff in every mode. Setup -0.340 ns in func and mbist (the
  scan connection above, 5 endpoints). Insertion 5.678 ns at ss and 2.066 ns at ff (limit 6.0). Skew 0.867 ns at ss,
  from 4.811 ns at a mask word register to 5.678 ns at latency RAM 2's ``port0_capture[7]``, and 0.313 ns at ff. Arrivals
  at ss::

    note  clock arrival ss_100C_1v60 axi_clk: 610 pins, 4.811 to 5.100 ns
    note  clock arrival ss_100C_1v60 macros: 12 pins, 4.840 to 5.645 ns
    note  clock arrival ss_100C_1v60 top: 4701 pins, 4.837 to 5.678 ns
    note  clock arrival ss_100C_1v60 u_finder0: 2783 pins, 5.321 to 5.495 ns
    note  clock arrival ss_100C_1v60 u_finder3: 2783 pins, 5.340 to 5.514 ns

* SRAM slack: every pin group over 1.0 ns in func at ss, the least 2.588 ns at readout RAM 1's ``din0`` (estimates).
* partition budgets: every row holds.
* IR split: top 0.287%, partition 0.0074%, together 0.294% (VDD).
* scan shift: 20 of 20 chains on this run's netlist, 1,528 cycles.

The SRAM column's registers and macros, 4.8 to 4.9 ns at clock tree synthesis, arrive up to 0.6 ns later after
routing, and set the skew. A timing report through the clock of latency RAM 1's clock buffer (OpenSTA on the sign-off
netlist and ss parasitics) shows where: the first buffer of the tree builder's tree below the SRAM channel tap of row 1
drives 12 loads and 0.48 pF at 0.72 ns of slew, since its wires run the width of the channel, and the delay cells
behind it take that slew. The two changes that followed in the ECO stage (diodes before the repair in a single route,
repeaters of at least ``buf_8``) are recorded with run top-11.

The layout picture ``pictures/jet_trigger_final.png`` is this run's GDS drawn by ``scripts/layout_picture.py``, and
``pictures/jet_trigger_clocks.png`` is the flow's final image of the clock nets. The latter shows the legs from the
merge band's hubs to the SRAM column's southern taps running along the east edge of the die.
