top-39: the partition's wire at its pins stated in the abstract
===============================================================

Top-37's GDS broke the antenna rule on 8 nets at partition pins that the top's antenna check passed, and top-38's
diodes beside every partition pin kept the flow's antenna repair off 1,940 nets and ended in a refused detailed route.
Top-39 drops those diodes and gives the top the partition's wire through the abstract instead (commit a989943).

Partition
---------

The partition is finder-14, unchanged, and only its abstract was written again. For each input pin the writer reads
the partition's routed wire on the pin's net, takes its side area on each layer from what the pin's gates and the
net's diodes allow at that layer's ratio, and states the rest at the ratio without a diode. The worst layer counts::

    write_abstract: 400 input gate areas, least 0.0146 um2 at grid_tower[2]

==========================  ==================  ==================
input gate area, um2        finder-14 before    finder-14 now
==========================  ==================  ==================
least                       0.126               0.0146 (``grid_tower[2]``)
median                      0.126               0.107
``clk``                     0.852               0.852
==========================  ==================  ==================

At ``grid_tower[2]`` about 28 um of met3 lead to the delay cell, and that wire alone reads 339 against 400 in the
partition's own check. No
output's wire climbs above met3 on its way to its driver, so every output's met3 at the pin is joined to its driver
in the merged layout, and the abstract, which gives outputs no diode area, makes the top judge its own wire there
without it. Three inputs reach their first cell only through met4. The writer stops on an output that climbs above
its pin and on an input whose own wire breaks the rule; ``scripts/abstract_checks_bad_input.sh`` shows both on
damaged inputs.

Top to detailed route
---------------------

The top ran from synthesis with the files of commit a989943 at twelve threads. Synthesis gave 22,988 cells, as in
top-37, and the tree balanced 583 leaf groups with 915 delay cells. The flow's antenna repair at global route now
reached every net::

    [INFO GRT-0012] Found 2435 antenna violations.
    [INFO GRT-0302] Inserted 1888 jumpers for 1756 nets.
    ...
    [INFO GRT-0015] Inserted 530 diodes.

Global route ended without overflow (5.27 m of wire) and detailed route was clean after 45 minutes (4.65 m). The
route stage's own check then found 416 nets over the rule, as the detailed wires are longer than their guides.

ECO
---

The ECO's repair step began at -0.95 ns at ss on extracted parasitics and the first sizing step at -1.89 ns. Its
first antenna step found 468 nets over the rule with a 10% margin, inserted 713 diodes, and buffered 33 pins that
the diodes left over. The global route after the buffers ended with congestion::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

That is where top-38 stopped: the next antenna repair reroutes its nets with the router's setting of its previous
command, marks the guides congested, and detailed routing refuses them (DRT-0352). Commit 4606d12 gives both of the
step's repairs ``-allow_congestion``. The run was stopped in that route, which was identical to top-38's up to there,
and the ECO's remaining steps were run by hand in the recipe's order with the fixed script, from the first sizing
step's database.

The first antenna step ended with 2 nets over the rule, the second sizing step began at -1.68 ns and split 10 nets
over the slew limit, and the second antenna step inserted 14 diodes, buffered 2 pins and left no net over the rule::

    [INFO ANT-0002] Found 0 net violations.
    worst slack max -1.80

The finish and GDS ran by hand after it, as ``make`` would, and the stamps of the two stages were written from their
inputs, so that ``make`` takes them as built.

Antennas across the partition edges
-----------------------------------

``scripts/antenna_boundary.tcl`` joins the top's routed database with the partition's at each partition pin and
judges every piece that holds a pin and a gate by the technology LEF's rule, counting a driver or diode only from the
layer that joins it. On finder-14 and top-39:

==========================================  ==========================  ==========================
top database                                crossing nets over          worst piece
==========================================  ==========================  ==========================
5_route (before the ECO)                    83 of 2,068                 1,456.9 against 400, met3
5_4_eco_antennas (first antenna step)       0 of 2,068                  389.5 against 400, met3
6_final                                     0 of 2,068                  389.5 against 400, met3
==========================================  ==========================  ==========================

Every net over the rule in the first row is also over in the top's own check, so the abstract's gate areas let the
top's repair see what the merged layout needs. Nothing was measured on the merged GDS.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record`` gave ``SIGNOFF OPEN jet_trigger (not signed off): 28 passed; open:
slack, electrical; not applicable: frozen, rebuilt, faults, record``, and the figures went to ``runs/signoff.csv``.
Antenna, DRC, LVS, IR drop (0.291%), clocks (skew 0.613 ns), levels, equivalence, gate simulation, bench, coverage
and mutants passed. The worst setup path runs from the AXI reset's retimed stage through the clear of the MBIST start
request, whose long wire ends in one slow repeater::

     1  420.7047    0.1352    0.3175    9.3612 v wire3964/X (sky130_fd_sc_hd__buf_16)
     1    7.9383    0.0650    1.3843   10.7455 v slew_buffer_32/X (sky130_fd_sc_hd__buf_8)
     ...
                    0.0935    0.0001   17.8517 v u_control.u_accept_queue.reserved[8]$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_4)

==========================================  ==========================  ==========================
figure (sign-off)                           top-37                      top-39
==========================================  ==========================  ==========================
setup at ss, func and mbist                 -0.658 ns, 1 endpoint       -1.753 ns, 68 endpoints
output setup at ss                          met                         -1.052 ns at ``ro_last``
hold at ff, func                            +0.051 ns                   +0.052 ns
slew pins at ss                             14                          1 (``slew_buffer_32/A``, 1.489 ns)
capacitance pins                            0                           2 (latency RAM 2 ``dout0[12]``, ``[14]``)
nets over the antenna rule, top's check     0                           0
crossing nets over, joined databases        not measured                0 of 2,068
cell area                                   465,200 um2                 469,730 um2
==========================================  ==========================  ==========================

The repeater ``slew_buffer_32``, put in by one of the ECO's sizing steps, stands at the far end of a 421 fF wire
from ``wire3964``, so its input reaches 1.489 ns at ss, and the same wire sets the setup miss. The global route's
repair had inserted about 7,750 diodes, and the ECO's first sizing step began at -1.89 ns.
Flat timing gave 144 passed and 5 failed: that setup path in func and mbist (86 endpoints, also under
``reset_clear``) and readout RAM 1's ``csb1`` margin at 0.755 ns against 1.0 (an estimate); insertion 5.485 ns, skew
0.668 ns at ss, hold +0.052 ns at ff. The scan shift (20 of 20 chains in 1,529 cycles), the four-state simulation and
the IR split (0.289%) passed. The hand-off views were not written, and the merged GDS was not measured for antennas.

.. image:: pictures/jet_trigger_top39_routing.png

Next
----

Move the start request's repeater to the middle of its wire, or drive that wire from a larger cell, in the ECO's
sizing step, and read how much of the setup loss at global route the diodes cause, then run flat timing and the
remaining scripts on the result.
