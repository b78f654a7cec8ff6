top-37: a whole rebuild with the lane valids cleared at clock edges
====================================================================

The machine was replaced, so both levels were built again from an empty build folder. The partition (finder-11) ran
with the files of commit 711922d at eight threads, from synthesis to GDS and its three views. Its netlist and figures
equal finder-10's, and its sign-off gave ``SIGNOFF PASS jet_finder: 28 passed; not applicable: frozen, macros, rebuilt,
levels, faults, record`` with setup +0.154 ns and hold +0.048 ns, written to ``runs/signoff.csv`` unchanged.

The top ran from synthesis at twelve threads with the RTL of commit bce53b6, through routing with the files of
3501bf9, and its ECO and finish at fourteen threads with those of 1ed0a87 and later. Synthesis gave 22,988 cells
(top-35: 22,945), and the clock tree balanced 577 leaf groups with 952 delay cells.

Lane valids
-----------

Top-36's only setup miss ran from the core reset's last stage through the clears of the input stage's lane valids and
the lane priority into ``grid_crossing[1]``. Commit 70fae0e cleared the lane valids and the grid's sector register at
clock edges from the edge where the core enters reset, using the reset stage one edge ahead as well. Its first top
run was stopped at the clock tree, where the repair had ended at -6.76 ns on ``ro_last``::

     4    0.033    0.156    0.752    5.902 v u_reset_control.core_delay_n[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
     ...  30 buffers from repair at placement, 0.32 to 0.36 ns each
     2    0.005    0.109    0.490   17.289 v u_control.u_output_queue.entry_last[0]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
                                   -6.763   slack (VIOLATED)

Commit bce53b6 clears them from the core reset alone, so that the reset stage one edge ahead no longer reaches the
input band. The bench's ``resets`` run fails on a copy without the clear, and the port behaviour is the same as with
the asynchronous clear, since the grid valid behind the lane valids is still cleared by the reset itself. In both
placements the reset stages stood in the input band (x = 200 to 285 um), so their place, which that commit's message
names, was not the cause. With bce53b6 the repair after the tree reached +0.01 ns and no such chain was left.

Global route
------------

The first global route had no overflow::

    met3            552036         92496           16.76%             0 /  0 /  0
    Total          2263300        655600           28.97%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5274263 um

The repair that follows stopped the stage on its first attempt with GRT-0232, on one GCell over by a track (capacity
22, usage 23) in the channel between latency RAMs 1 and 2. The router keeps the overflow setting of its last command,
which was the flow's incremental route after power recovery, and that allows none. Commit 3501bf9 raises the setting
before the repair, and the stage then ran through. Its report after the antenna diodes read -0.97 ns of setup and
+0.04 ns of hold on global routing parasitics (top-36: -0.33 ns).

Detailed route ended clean after 17 passes in 36 minutes.

ECO
---

==========================================  ==============  ==============
Flow's report at ss                         top-36          top-37
==========================================  ==============  ==============
routed database                             -0.71 ns        -1.06 ns
repair step, extracted                      -2.69 ns        -3.22 ns
first sizing step, its own repair           -0.15 ns        -0.38 ns
second sizing step, extracted               -0.08 ns        -1.35 ns
final, extracted                            -0.07 ns        -0.65 ns
slew pins at the end                        14              14
==========================================  ==============  ==============

The repair step moved a delay cell ahead of the clock gates of mask words 0, 2 and 8 (-0.65, -0.47 and -0.48 ns on
their enables), as in top-36, and fed the partitions' reset hub from the synchronizer in the input band. The first
sizing step split 53 nets over the slew limit, two of them by the new repeater beside a weak driver of a repeater
chain's feed (commit 1ed0a87): the enable of mask word 0's gate, driven by a ``nor3_4``, and one net driven by an
``o32ai_4``. The second split 9 and left one as routed, with no row halfway between its ends.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record``: ``SIGNOFF FAIL jet_trigger (not signed off): 27 passed; failed:
levels; open: slack, electrical``. DRC, LVS, antenna, IR drop, grid, clocks, constraints and exceptions, equivalence,
gate simulation, bench, coverage and mutants pass. Hold is +0.051 ns at ff, cell area 465,200 um2, power 183 mW.

* levels failed because the partition's sign-off report was older than the top's last RTL change (commit bce53b6
  changes no file of the partition). The partition's sign-off was run again at that commit, and the top's after it.
* slack: setup -0.658 ns at ss in func and mbist at one endpoint, from latency RAM 1's MBIST compare value to its
  error flag::

     2    0.015    0.090    0.688    5.848 v u_control.u_latency_ram1.compare_value$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
     4    0.514    0.619    0.563    7.719 ^ slew_buffer_13/X (sky130_fd_sc_hd__buf_16)
     1    0.024    0.330    1.225    8.944 v _17102_/Y (sky130_fd_sc_hd__nand3_4)
     ...  22 more cells, most of them repair's wire buffers
                   0.038    0.000   17.225 v u_control.u_latency_ram1.mbist_error$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_4)
                                   -0.650   slack (VIOLATED)

  The compare value stood in the channel below latency RAM 1 (x = 1469, y = 492 um), the compare itself in the channel
  above it by the read data (y = 976 um), and the error flag in the channel above RAM 2 (y = 1444 um), so the path
  climbed past two macros, 0.95 ns of it in repair's wire buffers. Top-36 had no such path.
* electrical: 14 pins over the 0.6 ns slew limit at ss, 6 at tt and 3 at ff, no capacitance pin. The worst are loads
  of ECO repeaters (``_24672_/B`` 1.782 ns behind ``slew_buffer_54``, ``_17131_/B`` 1.716 ns, ``_17102_/B`` 1.37 ns
  behind ``slew_buffer_13``), a repeater's feed (``slew_buffer_9/A`` 1.16 ns) and an antenna diode. They gather in
  the channel between latency RAMs 1 and 2, where ``slew_buffer_13`` drives 0.514 pF and the load of
  ``slew_buffer_54`` stands 220 um west of it.

.. image:: pictures/jet_trigger_top37_density.png
   :width: 600

Project scripts
---------------

Run on copies of the first sign-off's outputs, in the order of ``make signoff``:

=====================================  ======================================================================
Script                                 Result
=====================================  ======================================================================
``make four-state``                    pass, no control output unknown after the reset
``scripts/scan_shift_simulation.sh``   20 of 20 chains shift through in 1,529 cycles, longest chain 1,329 flops
``scripts/flat_timing.sh``             146 passed, 3 failed
``scripts/ir_split.py``                6 passed, together 0.297% (VDD) and 0.286% (VSS)
``scripts/sram_slack_table.py``        least func setup 0.960 ns at readout RAM 1's ``csb1`` (missed)
``scripts/partition_budget_table.py``  18 of 18 rows hold
``scripts/check_floorplan.tcl``        passes on both levels' placed databases
``make handoff``                       both levels' views written, no warning
=====================================  ======================================================================

Flat timing fails setup in func and mbist on the MBIST compare path above, and the margin of readout RAM 1's
``csb1`` (0.960 ns against 1.0, an estimate; 0.990 ns in top-34). The reset paths through clears pass at +0.192 ns,
and the assertion reaches every clear pin 6.242 ns ahead of the next edge. Insertion is 5.579 ns and skew 0.603 ns at
ss (0.251 ns at ff), hold +0.053 ns at ff, and the collar selects have 4.293 ns at least.

``scripts/flat_checks_bad_input.sh`` on the same outputs passed all 7 cases, among them the constraints without clear
arcs, which fail ``reset_clear`` now that the clean run passes it.

Next
----

The collar's compare joins the capture registers of both read ports, which stand at the macro's south and north
edges, against one compare value in one cycle, so its path spans the macro wherever the placer puts the value and the
flag. A compare value and a registered mismatch at each port, joined into the error flag one edge later, would keep
each path within one channel; it changes the MBIST error timing by one edge and needs the bench and a new layout. The
slew pins in the channel between latency RAMs 1 and 2 come from repeaters whose loads the router took round the
macros, and the channel's placement is the first thing to read on the next layout.
