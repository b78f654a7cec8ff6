top-27: the clear arcs timed, and the write pointer's clear as the worst path
=============================================================================

The first run after the reset changes: the AXI slave sees the core reset two edges before the core, the AXI reset is
taken at an ``axi_clk`` edge, both levels' constraints enable OpenSTA's clear-to-output arcs, and the collar select is
free in mbist. It started from an empty build folder with ``make signoff`` and eight threads. The partition (run
finder-8) was built from commit d422c18, whose partition files are those of the later commits up to 52147f5, and the
top from 52147f5. The run was stopped after the top's global route.

Partition
---------

The partition routed with setup +0.145 ns at ss and hold +0.046 ns. Its worst setup path is now a clear-arc path,
from ``rst_n`` (8.0 ns budget) through the clear of ``valid_stage[0]`` to ``valid_stage[1]``. The sign-off command,
run by hand on the finished partition while the bench still had the old reset timing, failed bench, coverage, mutants
and gate simulation for that reason, and electrical on a real miss::

    fail slew/func/ss_100C_1v60: 24 pins over; worst _33349_/Y 1.862 ns (at most 1.486)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst _33349_/Y 117.6 fF (at most 93.39)

Twenty of the 24 pins are antenna diodes. The flow repairs slew and capacitance at global route before its antenna
repair, so a ``nand2_1`` that took five diodes on its net was never sized again. Finder-7 had no such net, and the
clear arcs changed the placement enough to make one. Commit 1ff61ec sizes the drivers again after the antenna repair
(``flow/jet_finder/antennas.tcl``). A trial of that commit on four threads from synthesis (finder-9) found 20 slew and
1 capacitance violation there, resized 15 cells, added 5 buffers, and finished with none in the flow's final report.
Its sign-off was not run.

Top
---

After the tree, before repair, the worst path was -9.774 ns. Repair brought it to -0.840 ns with 11 endpoints over,
and the worst were all clear-arc paths:

=================================================================  ========  =====================================
Path (func at ss, flow's view after the tree)                      Slack     What it is
=================================================================  ========  =====================================
``core_delay_n[1]`` to ``u_accept_queue.lookup_address[8]``        -0.860    write pointer clear, then the adder
``core_delay_n[1]`` to ``u_latency_ram0.u_macro``                  -0.560    write pointer clear, then the address
``axi_retimed_n`` to ``u_input_stage.grid_tower[94]``              -0.050    mask word clear, then the masking
``core_delay_n[1]`` to ``u_discarded_counter.count[4]``            -0.007    counter clear, then its increment
=================================================================  ========  =====================================

The first path spends 5.9 ns in the core reset's buffer tree from the southwest corner to the merge band (4.83 to
10.71 ns), 0.56 ns in the write pointer's clear and 5.8 ns in the accept address adder. The write pointer needs no
asynchronous clear: nothing reads its value while the core is in reset, since the fill count marks every entry
invalid. Commit cf04034 clears it at a clock edge, which removes the first two paths.

Global route started without overflow (5,194,630 um). Repair at global route left -0.746 ns on 20 endpoints. The
antenna repair and the repair after it then ended in congestion, as in run top-12::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -5.54
    _33352_/A1                              0.60    7.05   -6.45 (VIOLATED)
    u_control.u_latency_ram2.port0_capture[14]$_DFF_P_/D    0.60    3.62   -3.02 (VIOLATED)

The slews over 3 ns are on nets at latency RAM 2's capture registers, which were taken round the macros, and 64 nets
were over the antenna rule. Detailed routing on that result would not have closed, so the run was stopped, and a new
whole run (top-28, finder-10) was started from commit cf04034.

Not done in this run: detailed route, ECO, sign-off of the top, flat timing and the other project scripts.
