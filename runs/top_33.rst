top-33: the clock balanced again on routed parasitics
=====================================================

The top from placement, with the files of commit 8ed2efa up to routing and of commit 1924427 for the ECO and the
finish: top-31's with the readout head cleared at a clock edge (c3c33d6), registers of the tree builder's inner nets
moved behind their delay cells at clock tree synthesis (8ed2efa), and the ECO of commits 4c3bec2 to 1924427: the clock
measured again on the extracted routes in the repair and sizing steps, a buffer beside each SRAM output over its
capacitance limit, and a second sizing and antenna round. Synthesis and the floorplan are top-32's, unchanged. The
partition is finder-10's, whose sign-off was run again at this RTL (``SIGNOFF PASS jet_finder: 29 passed``). Twelve
threads to routing, fourteen for the ECO.

Clock tree, global and detailed route
-------------------------------------

::

    clock attach: balancing round 3, 50 delay cells, 579 leaf groups from 5.001 ns (clknet_3_4_0_clock_tap_sram_row2_0_net) to 5.270 ns (clock_branch_u_finder3_net)
    clock attach: 856 clock delay cells, target 5.200 ns

Global route ended without overflow at -0.42 ns of setup and +0.04 ns of hold, with one SRAM output
(``u_latency_ram2`` ``dout0[13]``) over its capacitance limit. Detailed route ended clean after 19 passes in 31
minutes.

ECO
---

The first ECO attempt (commit c950f3c) showed one leaf group that the balancing could not take back: the repair step
found it 0.22 ns after the 5.34 ns target, and the smallest change on its delay cells saved 0.35 ns, more than the
0.05 ns overshoot then allowed. That attempt was stopped in its antenna step, the overshoot was raised to 0.15 ns
(commit 1924427), and the ECO ran again from the routed database::

    eco: before balancing, 579 leaf groups from 4.901 to 5.558 ns at ss
    eco: clock group clknet_2_1__leaf_clock_tap_sram_row1_0_net 0.216 ns late, 0.349 ns taken out (resize clock_delay_41 sky130_fd_sc_hd__clkdlybuf4s25_1)
    eco: after balancing, 579 leaf groups from 4.901 to 5.385 ns at ss

On the repair step's extracted routes the sizing step measured every group between 4.939 and 5.385 ns and changed
nothing. No clock leg or leaf was over its slew threshold in this layout.

============================================  ==============  ==============  ==============  ==============
Flow's report at ss and ff                    before the ECO  after repair    after round 1   after round 2
============================================  ==============  ==============  ==============  ==============
setup                                         -0.75 ns        -0.16 ns        -0.80 ns        -0.57 ns
hold                                          -0.00 ns        +0.06 ns        +0.05 ns        +0.06 ns
pins over the slew limit / capacitance        35 / 2          49 / 1          12 / 1          4 / 0
============================================  ==============  ==============  ==============  ==============

The first sizing step sized 17 drivers, buffered one SRAM output and split 24 nets. One of the splits made the worst
path: ``net12184``, a branch of the core reset with loads on both sides of partition P2, had its halfway point in the
input band beside its driver, and the repeater there drove 0.31 pF to loads across the column::

    6.293 v _33049_/Y (sky130_fd_sc_hd__nand2_8)
    7.280 v slew_buffer_15/X (sky130_fd_sc_hd__buf_8)        0.312 pF
    8.248 v wire12188/X (sky130_fd_sc_hd__buf_16)            0.968 ns for the stage
    9.811 v u_merge_tree.list_valid$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_4)
    16.715 v u_control.u_latency_buffer.sector_history[58]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_1)
    -0.802   slack (VIOLATED)

The path runs from the core reset's last stage through the clear of the merge tree's list valid, which the
constraints time since the clear arcs are enabled. The sizing steps repair no setup, so the second round sized two
drivers and buffered one more SRAM output, but left this path. Commit f2c6a83 (run top-34) puts the loads across the
column behind a repeater at the column's far edge and repairs setup by sizing in each sizing step.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record``, with the partition's sign-off outputs of this RTL::

    SIGNOFF FAIL jet_trigger (not signed off): 26 passed; failed: clocks, levels; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

``clocks`` and ``levels`` fail only on their pending rows, since nothing fails under them now: the clock slew at tt
passes (114.9 ps at most), and the partition's sign-off outputs are of this RTL.

========================================  ==========================  ==========================
Sign-off item                             top-31                      top-33
========================================  ==========================  ==========================
setup at ss                               -0.362 ns, ``ro_data[26]``  -0.579 ns, 59 endpoints
hold at ff                                +0.049 ns                   +0.052 ns
nets over the antenna rule                0                           0
slew pins at ss / capacitance pins        13 / 3                      4 / 0
clock slew at tt                          6 pins, 160.89 ps (150)     pass, 114.9 ps
``levels``                                partition outputs older     pass
DRC, LVS, IR, grid, equivalence, bench    pass                        pass (IR 0.288%)
cell area                                 458,670 um2                 460,299 um2
========================================  ==========================  ==========================

The setup misses are all on the core reset's path above, -25.69 ns in all. The four slew pins (``clone12241/A``
0.739 ns, ``wire12188/A`` 0.732 ns, ``rebuffer12148/A`` and ``u_alignment_counter.count[12]`` ``RESET_B`` at
0.600 ns) are on the same reset fan-out. The record of figures was written to this run's own folder.

Flat timing and the project's scripts
-------------------------------------

``scripts/flat_timing.sh`` on this run's sign-off outputs: 145 passed, 4 failed (setup and ``reset_clear`` setup in
func and mbist, -0.579 ns on the same path).

========================================  ==========================  ==========================
Item                                      top-31                      top-33
========================================  ==========================  ==========================
setup at ss, func and mbist               -0.224 ns                   -0.579 ns (reset clear path)
hold at ff                                +0.049 ns                   +0.057 ns
insertion at ss                           6.533 ns (FAIL)             5.480 ns
skew at ss / ff                           1.622 / 0.607 ns            0.584 / 0.220 ns
``collar_select`` setup / hold            5.643 / 0.173 ns            5.543 / 0.214 ns
``reset_assertion``                       7.057 ns                    6.937 ns
SRAM margin in func (estimate)            2.187 ns                    1.318 ns, readout RAM 1 ``csb1``
========================================  ==========================  ==========================

Insertion and skew are met across both levels for the first time since the release run, and the skew is the least of
any run: the latest register is in ``u_finder3`` at 5.480 ns and the earliest pin is latency RAM 0's ``clk0`` at 4.896
ns. The scan shift through both final netlists passes (``shift: 20 of 20 chains pass after 1529 cycles``), and so does
the four-state simulation. The flat timing's bad-input run on these outputs passes 6 of its 7 cases and fails the
constraints without clear arcs: that damaged run fails ``reset_clear`` too, with no clear path timed, but the clean run
already fails the item at -0.579 ns, and the script counts a case only where the damage makes a failing figure worse.
The hand-off views were not made from this layout.

.. figure:: pictures/jet_trigger_top33_density.png

   Cell density of top-33's final database (``make image LEVEL=jet_trigger REPORT_STAGE=6_final``, scaled down).
