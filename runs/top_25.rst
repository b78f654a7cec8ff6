top-25: a row buffer for the axi_clk gates, from top-24's placement
==================================================================

In run top-24 the top row's mask word gates took 0.76 ns of clock slew at ss, with diodes on their net, because
their hub stands at the middle of the die beside the other rows' hubs and drives them through a leg of about 1.1 mm.
The other clock legs end at a branch buffer in the middle of their row. This run gives the ``axi_clk`` gates the same
form: each row's hub drives one leg to a buffer at the row's middle, and that buffer drives the row's gates
(``flow/jet_trigger/clock_tree.tcl``).

The run took top-24's placement (the files of commit 34be1c9) through clock tree synthesis with four threads and
through routing, the ECO of commit 41fc1e9 and the finish stage with six, so its global and detailed routes differ
from top-24's in more than the clock. Its ECO ran without the list of cells to avoid (commit b28ff7e), though its database
holds none of them, and without the port lookup of commit 967c17a.

At clock tree synthesis the row buffers come out at 2.95 to 3.30 ns, 0.4 to 0.5 ns after their hubs, and leaf
balancing needs 764 delay cells instead of 795, with the same target (5.106 ns, ``u_finder3``'s pin). On global route
parasitics the worst load slew below the top row's hub falls from 0.602 ns (top-24) to 0.400 ns at the row buffer's
input, and to 0.221 ns at the gates.

==========================================  =====================  =====================
Figure (flow's view)                        top-24                 top-25
==========================================  =====================  =====================
global route wire, overflow                 5,147,324 um, 0        5,136,042 um, 0
end of the route stage: setup, slew, ant.   -0.17 ns, 23, 36       -0.15 ns, 15, 27
before the ECO (extracted): setup, slew     -0.52 ns, 67           -0.99 ns, 71
after the ECO: setup / hold                 +0.15 / +0.05 ns       +0.01 / +0.05 ns
after the ECO: slew / capacitance pins      50 / 0                 24 / 5
after the ECO: antenna nets                 1                      0
==========================================  =====================  =====================

No mask word gate, hub or clock diode is left over the slew limit. The 24 pins left are ports (``scan_out``,
``s_axi_rdata``, ``cand_position``, 16 of them, which the sizing step skipped as in top-24), partition ``cand_valid``
pins, repeaters and SRAM data inputs. The five capacitance misses are latency RAM data outputs at 0.03 pF, just over
the macro's limit. The worst setup path before the ECO was latency RAM 0's ``csb1`` at -0.99 ns, from a route that
differs from top-24's. The repair left +0.01 ns in the flow's view, against +0.15 ns in top-24. The sign-off command
was not run on this database.

The change went in with commit 3c32a1f. No full run has used it yet.
