top-32: read capture registers beside their pins
================================================

The top from synthesis, twelve threads, with the files of commit 629c5b6: top-31's with the readout head cleared at a
clock edge (c3c33d6), and with each SRAM read capture register fixed in the channel row nearest its ``dout`` pin
during global placement. The aim was the three read data pins that top-31 left over the macro's 27.56 fF limit, whose
capture registers stood 125 to 140 um from them. The partition is finder-10's, signed off again at this RTL. The run
was stopped in detailed route.

Placement and clock tree
------------------------

::

    capture_registers: 384 read capture registers placed beside their pins
    clock attach: after the tree, 586 leaf groups from 3.307 ns (clknet_2_0__leaf_clock_tap_axi_west_net) to 5.247 ns (clock_branch_u_finder3_net)
    clock attach: clknet_2_0__leaf_clock_tap_input_row2_0_net also drives clock cells and is left as it is
    clock attach: 967 clock delay cells, target 5.200 ns

The tree builder had hung one register of the input band's tap ``input_row2_0`` on a net of its second level, which
also drives the level below. Clock attach skipped such nets, so that register stayed at 3.902 ns, 1.3 ns ahead of the
target. Commit 8ed2efa moves the registers of such a net behind the delay cell chosen for them.

Global route
------------

Global route ended without overflow, but the flow's report after its repair and antenna steps read -2.59 ns of setup
(top-31: -0.45 ns) and 25 pins over the slew limit, the worst far beyond anything seen in earlier runs::

    _24600_/B                               0.60    7.76   -7.16 (VIOLATED)
    _24599_/Y                               0.60    7.66   -7.06 (VIOLATED)
    _17096_/C                               0.60    5.19   -4.59 (VIOLATED)

Every one of these lies in the channel between latency RAMs 1 and 2. ``_24599_`` is a ``nand2_1`` at (1649, 965) that
drives a single ``nand2_4`` 93 um west of it, and ``_17094_``, an inverter on ``latency_read_data[51]``, drives two
gates 60 to 80 um away. Nets that short reach several nanoseconds of slew only on routes many times their length. The
capture registers now lay along the channel, 1,376 to 1,770 um, while the logic that reads them stayed in its middle,
so their outputs ran along the channel with the collar's address and data nets and the macro pins' own access. The
route guides themselves were not measured.

Decision
--------

The run was stopped in detailed route, and the capture registers are left to the placer again (commit c1f1c12). The
read data pins over their limit get a buffer beside the pin in the ECO instead (commit f71f152). On top-31's final
database the ECO's sizing step buffers all three, with 5.44 ns of read slack in its own session before the new wires
are routed. Top-33 is the next run from placement.
