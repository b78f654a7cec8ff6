top-38: partition pins protected from the antenna rule at the top
=================================================================

Top-37's GDS, measured with the wires and gates inside the partitions and SRAMs, broke the antenna rule on 8 nets
that sign-off's antenna check passed, since that check reads only the top's own wires against the macros' LEF:
three partition outputs into the merge tree's list valid registers (2,649, 2,644 and 2,568 on met3 against 400) and
five partition inputs (694 down to 441 on met3). The partition's abstract gives each input the gate area of its
cells, but the top sees neither the partition's wire from the pin to them nor the metal by which they join it. After
global placement the partition's port buffers stood up to 529 um from their pins.

The machine had been replaced, so both levels were built from an empty build folder. The top ran from synthesis to
detailed routing with finder-12's views, and its ECO, finish and sign-off with finder-14's, whose abstract has the
same pins and obstructions and differs only in the gate area of three input pins. Finder-14 is byte for byte the
partition that ``make`` builds at commit bea37e8: a rebuild in the top's build folder at eleven threads gave the same
final database and views as the run at four threads. Eight threads for finder-12, eleven for the top to routing and
twelve for its ECO and finish, which shared the machine with a CI dry run.

Partition
---------

Finder-12 ran with the files of commit 9f0946e: after the placement's repair each port buffer is moved to the core
edge beside its pin and fixed through legalization, then freed. The floorplan check holds each port's one cell within
15 um of its pin on the placed database (516 of 516). On the final database 19 stand 15 to 26 um away, moved by
legalization after the tree and the repairs, and 385 of the pin nets begin at a delay cell that hold repair put
between pin and buffer.

Its sign-off gave ``SIGNOFF FAIL jet_finder (not signed off): 27 passed; failed: slack``. Hold missed by 0.460 ns at
ss (0.146 ns at ff) at the removal check of the ten valid pipeline clears from ``rst_n``::

                              0.0000    0.8340   input external delay
     1   13.7376    0.0556    0.0362    0.8702 ^ rst_n (in)
    10   85.0094    0.1779    0.1720    1.0422 ^ input392/X (sky130_fd_sc_hd__buf_4)
                    0.1782    0.0051    1.0473 ^ valid_stage[9]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_4)
                                       -0.1457   slack (VIOLATED)

The reset's buffer now stood at its pin, 254 um from the clears, and drove that wire at 0.37 ns of slew at ss, whose
removal time (0.709 ns) the flow's hold repair did not recover: it reported RSZ-0064 with no buffer inserted. With
``-allow_setup_violations`` it inserted its largest delay cell, which fixed hold and left setup at -0.05 ns. Top-38
was built with finder-12's views, since its synthesis had started by then.

Finder-13 (commit 87c90e3) gave an input buffer that feeds several loads over 100 um away a repeater beside them,
which took the reset and the scan enable. After the tree hold was -0.179 ns at the same clears, and the run was
stopped. On its tree database a repeater of ``dlygate4sd1_1`` gave hold +0.058 ns but 0.63 ns of slew at ss, and the
same cell ahead of a ``buf_4`` repeater gave hold +0.058 ns and setup +0.409 ns. Finder-14 (commit bea37e8) puts that
delay cell ahead of the reset's repeater. After the tree it had setup +0.37 ns and hold +0.06 ns, and its placed
database passes the flow, floorplan and early sign-off checks of CI.

The top's ``make finish`` target rebuilt the partition in its build folder first, since the partition's placement
script had changed (commit bea37e8), and then the top from synthesis. That rebuild was stopped in the top's placement
and the top's ECO was run from its routed database with ``make -o route finish LEVEL=jet_trigger``. The partition it
left is finder-14, as above. Finder-14's sign-off: ``SIGNOFF PASS jet_finder: 28 passed``, setup +0.408 ns at ss,
hold +0.061 ns at ff, cell area 199,043 um2, written to ``runs/signoff.csv`` with ``--record``. On its final database
501 of 516 port cells stand within 15 um of their pins, the rest 15 to 30 um away (``grid_tower[302]``).

Top
---

The top puts a diode beside each of the partitions' 2,064 signal pins before global routing, and the ECO's diode
stripping keeps them (commits 83d56b2 and after). Legalizing them moved cells by 18.5 um at most. Global routing
ended without overflow (5.29 m of wire), and detailed routing was clean after 38 minutes. The flow's antenna repair at
global route, which works to 70% of each ratio, found 1,940 nets over and could not touch those that already had a
diode::

    [INFO GRT-0012] Found 1940 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 3012 diodes.

It left 31 nets over the rule at the end of the route stage. The ECO's repair step ran from -0.32 ns of setup at ss
on extracted parasitics, and its first sizing step began at -0.64 ns and split 26 nets over the slew limit. Its
first antenna step found 315 nets over the rule with a 10% margin, inserted 473 diodes, buffered 18 pins that the
diodes left over, inserted 14 more diodes after that route, and then stopped::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR DRT-0352] Input route guides are congested.
    Error: eco_antennas.tcl, 84 eco: detailed route failed (DRT-0352)

The incremental route after the pin buffers left congestion, which detailed routing refuses. Top-37's ECO, without
the pin diodes, ran through the same step. There was no time in the session for another ECO, so top-38 has no final
layout, sign-off or flat timing, and its figures end here. Nothing was measured on a merged GDS.

Next
----

The diodes beside the partition pins keep the flow's own repair off 1,940 nets, and the ECO then stopped on congested
guides. The next layout leaves the top without them. It gives the flow the partition's unseen wire instead: each
input pin's gate area in the abstract is lowered by that wire's side area over the ratio limit, or set to 0.06 as for
the SRAMs, so that repair adds diodes where the two wires together need them. An output's wire to its driver is kept
short by fixing the port cells for the whole partition flow, with room to grow beside each, so that none stands 30 um
from its pin.
