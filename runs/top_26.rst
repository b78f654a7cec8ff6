top-26: the ECO's sizing step with ports found through their drivers, on top-24's repaired database
===================================================================================================

In run top-24, 22 of the 50 pins over the slew limit were ports: ``scan_out`` at the south edge, ``s_axi_rdata``
along the north strip and six candidate ports. They were over the limit after the ECO's repair too, yet the sizing
step neither sized their drivers nor split their nets. The step reads the violators from ``report_check_types`` and
looked each name up with ``get_pins`` and then ``get_nets``, and ``get_nets`` does not find the net of a bus port by
its name. Run on top-24's repaired database, the lookup came back empty for every port::

    parse: <scan_out\[15\]> how net found 0 -
    parse: <s_axi_rdata\[12\]> how net found 0 -

Commit 967c17a finds a port's net through its driver (``violator_net`` in ``flow/jet_trigger/eco_edit.tcl``), for
both the driver sizing and the repeaters. This run took top-24's ``5_4_eco_repair.odb`` with its extracted parasitics
and ran the ECO's sizing session of that commit with six threads, then extracted the result. Top-24's own sizing
output was extracted the same way for the comparison.

=============================================  ==================  ==================
After the sizing step (extracted, flow's view)  top-24              top-26
=============================================  ==================  ==================
nets over a limit found / drivers sized up      13 / 9              34 / 13
nets split by a repeater / left as routed       5 / 1               22 / 3
setup / hold                                    +0.17 / +0.05 ns    +0.16 / +0.05 ns
slew pins at ss / capacitance pins              42 / 0              27 / 0
=============================================  ==================  ==================

Every ``scan_out`` and candidate port now meets the limit. ``s_axi_rdata[6]`` and ``[9]`` were left as routed,
because the halfway points of their nets, from the input band to the north edge, lie over the partition column
(``s_axi_rdata[9]`` is still at 0.62 ns), and the repeater on one port net (``slew_buffer_16``) is itself at
0.81 ns at its input. Eleven of the 27 are the top row's ``axi_clk`` gates, hub and diodes, which the row buffer of
commit 3c32a1f removes (run top-25). The rest are SRAM data inputs, the partitions' ``cand_valid`` pins and other
repeaters, up to 0.69 ns.

The antenna step was not run on this database, so the final count is not known. In top-24 that step added 8 pins
(42 to 50). No sign-off was run.
