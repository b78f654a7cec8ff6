top-29: the sector tree, the derated partition latency and the reset path through the collar select
===================================================================================================

The top from synthesis to its ECO, ten threads, with the files of commit 8014bab and the partition of finder-10
(unchanged). The run carries the answers to top-28's misses: the grid's sector picked by a kept tree of lane pairs,
the readout's last beat as a final select into the accept queue's outstanding count, the clock balancing with each
partition at its longest clock tree path and the 5% late derate, a delay cell allowed 0.1 ns past the target, and
the slew repeaters along the L-shaped path that avoids the partitions. It was stopped in the ECO's first session.

Clock tree
----------

The balancing ran three rounds::

    clock attach: after the tree, 585 leaf groups from 3.314 ns (clknet_2_3__leaf_clock_tap_axi_west_net) to 5.264 ns (clock_branch_u_finder3_net)
    clock attach: balancing round 3, 55 delay cells, 585 leaf groups from 5.002 ns (...g_mask\[2\].u_mask_gate.gated_clk) to 5.264 ns (clock_branch_u_finder3_net)
    clock attach: 912 clock delay cells, target 5.200 ns

==============================  ==================  ==================
Leaf groups after balancing     top-28              top-29
==============================  ==================  ==================
earliest to latest (estimate)   4.807 to 5.106 ns   5.002 to 5.264 ns
clock delay cells               802                 912
==============================  ==================  ==================

Routed database
---------------

Global route had no overflow and read -0.42 ns (top-28: -0.35 ns). On the routed database with its extracted
parasitics (the flow's constraints, ss), the input stage's sector register passes with +1.437 ns, where top-28's
routed database read -0.415 ns. The worst paths are new. Each runs from the core reset's last stage through the clear
arc of the MBIST collar select and along the select's fan-out to a macro::

    5.765 v u_reset_control.core_delay_n[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
    9.683 v u_control.u_mbist.select$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
    ...  eighteen buffers along the SRAM column
    17.284 ^ u_control.u_readout_ram1.u_macro/din0[15] (sky130_sram_1kbyte_1rw1r_32x256_8)
    -0.643   slack (VIOLATED)

==========================================  ==================  ==================
Endpoint (routed, before the ECO)           top-28              top-29
==========================================  ==================  ==================
``reference_sector``                        -0.415 ns           +1.437 ns
readout RAM 1 ``din0[15]``                  +4.633 ns           -0.643 ns
latency RAM 0 ``csb1``                      +1.499 ns           -0.621 ns
==========================================  ==================  ==================

The select drives the collar muxes of all six macros, about 318 loads along the SRAM column. Its clear adds the reset
net's 3.1 ns and the clear arc's 0.85 ns ahead of that fan-out. In top-28 the same kind of path was already the least
item of the flat ``reset_clear`` check (+0.241 ns), and a different placement of the select took it below zero. The
ECO's repair reached -0.158 ns at latency RAM 0's ``csb1`` and could go no further, so the run was stopped in the
repair's route.

Fix: the select is cleared at the first ``clk`` edge of the core reset (commit 13839c6), as the latency buffer's write
pointer already was. The select's own paths into the macros stay timed in mbist (flat ``collar_select``).

Slew repeaters
--------------

The new split was tried on top-28's repaired database in a session of the ECO's sizing step of its own, followed by an
extraction. The AXI read data nets, whose drivers sit in the input band west of the partition column and whose ports
are on the north edge, now get three repeaters each up the input band and along the north channel::

    eco: s_axi_rdata[9] repeated at (780, 2890) (422, 2890) (422, 2523), 0 loads and 1 ports

==========================================  ==================  ==================
After the sizing step, at ss                top-28 as run       split along the path
==========================================  ==================  ==================
pins over the slew limit                    12                  5
worst                                       slew_buffer_16/A    reset_trunk_east/A
                                            1.25 ns             0.71 ns
setup (flow's view)                         -0.02 ns            -0.03 ns
==========================================  ==================  ==================

The five left are the reset trunk's leg across the partition column, which has no row for a repeater, one SRAM data
input, a mask word input, one gate output and one repair buffer's input, each within 0.04 ns of the limit.
