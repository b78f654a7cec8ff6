top-36: list valid at a clock edge, reset hub and gate delays in the ECO
========================================================================

The top of commit c21ac2b's RTL, from top-35's clock tree database: top-35's synthesis, floorplan, placement and
tree, global and detailed route with the files of commit a0b3400 (no met3 reserve at global route), twelve threads.
The ECO ran three times from the routed database, fourteen threads. The partition is finder-10's, whose sign-off was
run again at this RTL (``SIGNOFF PASS jet_finder: 29 passed``).

Global and detailed route
-------------------------

::

    met3            552036         94643           17.14%             0 /  0 /  0
    Total          2263294        659966           29.16%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5309377 um

The flow's repair and antenna steps after global routing left 51 GCells over by one in the channel between latency
RAMs 1 and 2, which their incremental routes allow, and their report read -0.33 ns of setup. Detailed route ended
clean after 28 passes in 50 minutes (top-33: 19 passes, 31 minutes). Two of the wraparound halo wires to ``u_finder3``
were routed 5.2 mm long for 0.6 mm of guide, past the north-west corner of P2, with 6.29 ns of slew at ss on the
routed database; the ECO's repeaters take them.

ECO
---

==========================================  ==================  ===================  =====================
Flow's report at ss                         first attempt       second attempt       third attempt
                                            (commit 80de4e6 -   (61119f6)            (80de4e6, then
                                            reset hub)                               711922d)
==========================================  ==================  ===================  =====================
routed database                             -0.71 ns            -0.71 ns             -0.71 ns
repair step, extracted                      -4.53 ns            -2.23 ns             -2.69 ns
first sizing step                           -2.50 ns            -0.46 ns             -0.15 ns
second sizing step, extracted                stopped             stopped              -0.08 ns
final, extracted                            \-                  \-                   -0.07 ns, 14 slew pins
==========================================  ==================  ===================  =====================

First attempt. The worst paths started at the core reset's last stage and ran through ``rst_sync_n``, which a
``clkinvlp_4`` drove into 0.266 pF with 2.58 ns of slew::

     3    0.266    2.581    2.113    8.133 v _33069_/Y (sky130_fd_sc_hd__clkinvlp_4)

The synchronizer stood in the merge band, and the ECO's reset trunk went from it to a repeater at the partition
column's west edge and back to the hub at its east edge, across P2 twice at the synchronizer's height. Commit 61119f6
feeds the hub directly from a source east of the column. The run was stopped in its sizing step.

Second attempt. The reset paths came within the rest, and the sizing step ended at -0.46 ns on the enable of tower
mask word 0's clock gate, from ``s_axi_wvalid`` (12.5 ns input delay) through the write strobe and 27 repeaters down
the input band, against a gate clocked at 2.5 ns. Top-33 had missed on the same paths by 0.22 ns (word 8). Commit
80de4e6 moves one delay cell of each such gate's branches ahead of its clock pin::

    eco: clock gate u_control.u_registers.g_mask\[0\].u_mask_gate.u_gate had -0.708 ns on its enable, a sky130_fd_sc_hd__clkdlybuf4s50_1 moved ahead of it from its 4 branches
    eco: clock gate u_control.u_registers.g_mask\[2\].u_mask_gate.u_gate had -0.322 ns on its enable, a sky130_fd_sc_hd__clkdlybuf4s50_1 moved ahead of it from its 4 branches
    eco: clock gate u_control.u_registers.g_mask\[8\].u_mask_gate.u_gate had -0.553 ns on its enable, a sky130_fd_sc_hd__clkdlybuf4s50_1 moved ahead of it from its 4 branches

The run was stopped in its sizing step and started again.

Third attempt. The repair step's own routes put a ``clkbuf_1`` from the repair on a 600 um wire to
``s_axi_rdata[3]`` (-2.69 ns once extracted), which the sizing step took back to -0.15 ns. The second sizing step
reached +0.044 ns by its own estimate and placed four candidate port repeaters in the channel between latency RAMs 1
and 2, and its incremental global route stopped on overflow (GRT-0116). Commit 711922d lets the ECO's incremental
routes overflow, as the flow's own do, and the second sizing step, the second antenna step and the last extraction
were run again by hand with it, in the ECO's order and with its arguments. The steps before them ran at commit
80de4e6, and the change does not touch them, since their routes had no overflow. The finish ran with the flow's own
targets, outside the stage recipe, whose stamp the new commit no longer matches.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record`` on the finished database: ``SIGNOFF OPEN jet_trigger (not signed
off): 28 passed; open: slack, electrical; not applicable: frozen, rebuilt, faults, record``. Clocks, levels, antenna,
DRC, LVS, IR drop, grid, equivalence, gate simulation, bench, mutants, coverage and goals passed. Two items stay open:

* slack: setup -0.075 ns at ss in func and mbist, one endpoint, from the core reset's stage ``core_delay_n[1]``
  through a clear into ``u_input_stage.grid_crossing[1]``; hold passed at ff;
* electrical: 14 pins over the 0.6 ns slew limit at ss, 6 at tt and 2 at ff, no capacitance pin. Most are inputs of
  the ECO's own repeaters, whose feeds stayed long (``slew_buffer_35/A`` 1.347 ns, ``wire3932/A`` 1.288 ns,
  ``slew_buffer_41_1/A``, ``slew_buffer_39_1/A``, ``slew_buffer_33/A``), one is a repeater's output
  (``slew_buffer_34/X``) and one a candidate port (``cand_position[26]``, 0.70 ns).

=============================================  ==============  ==============  ==============
Sign-off at ss                                 top-33          top-34          top-36
=============================================  ==============  ==============  ==============
setup                                          -0.579 ns       -0.248 ns       -0.075 ns
endpoints under zero                           59              70              1
slew pins                                      4               2               14
capacitance pins                               0               0               0
failed or open items                           4               4               2
=============================================  ==============  ==============  ==============

The list valid's clock-edge clear took the reset path through the merge tree out of the worst paths, and the reset
hub and the gate delays kept the new ones within 0.08 ns. The ECO's later repeaters added slew pins, since their feeds
were long.

Not run
-------

The machine that held the run was replaced before the project's own scripts had run on it. Flat timing, the SRAM
margins, the partition budgets, the IR split, the scan shift, the four-state simulation and the floorplan check have
no figures for top-36, and no picture of its layout was kept. The sign-off's hold figure and cell area were not
copied from its report before the build folder was lost, and its record went with the clone.
