top-23: scan chains stitched by column, from top-20's floorplan
================================================================

Top-20's slew misses and most of its crossing wires came from the scan chains. Chains were stitched in snake rows 20 um
tall that each ran the whole width of the die, so every row crossed the partition column twice, and scan enable was
shared out in runs of 64 flops along the chains. In top-20's global route 275 nets crossed the partition column, 55 of
them ending on a scan data or scan enable pin, and the scan enable nets that straddled the column (``net12642``,
``net12640``, ``net12637``) carried the three worst slews of the release run, 0.8 to 1.6 ns.

The stitch now treats the level as columns split by the partitions (``flow/scan_stitch.tcl``): each domain's piece of a
chain snakes through the input band first, from its east side and back to it, and then through the merge band and the
SRAM column from their west side. A scan enable leaf or branch never serves two columns. The partition has no
partition instances inside it, so it is one column and its chains stay as they were.

This run took top-20's ``2_floorplan.odb`` through placement, clock tree, global and detailed route with four threads,
then into the ECO stage of commit 374b7cb (four threads, and six for two more attempts at its repair step).

Chains 16 to 19 now hold 1,327 and 1,328 flops. Chain 16 passes from one domain to the other once, with one lockup
latch, as before; it starts at the mask words in the input band and ends in the merge band.

============================================  ====================  ====================
Stage                                         top-20                top-23
============================================  ====================  ====================
global route: overflow, wire length           0, 5,444,893 um       0, 5,147,324 um
nets across the partition column              275 (55 on scan pins) 126 (1 on a scan pin)
their met1 / met3 / met5 in the guides        110.9 / 137.9 /       35.6 / 74.4 / 2.4 mm
                                              10.9 mm
end of the route stage's repair               +0.02 ns, 3 slew      -0.17 ns, 16 slew
(global route parasitics)                     pins, 29 antenna      pins, 36 antenna
                                              nets                  nets
detailed route: violations after passes       39,382 / 7,335 /      34,805 / 5,875 /
1, 4 and 7                                    2,099                 892
detailed route: wire length, met1             4,783,686 um,         4,503,561 um,
                                              1,293,342 um          1,208,509 um
antenna nets after detailed route             312                   245
extracted, before the ECO: setup, TNS, hold   -0.25 ns, -0.34 ns,   -0.52 ns, -1.24 ns,
                                              +0.02 ns              -0.04 ns
extracted, before the ECO: slew pins at ss    164                   67
============================================  ====================  ====================

Wire length fell by 6%, mostly met1, and the slew misses on extracted parasitics by 59%. None of the 67 is a scan
enable pin. What is left is the south edge ``scan_out`` ports driven from the merge band (up to 0.89 ns), the
``s_axi_rdata`` ports driven from the input band along the north strip (up to 0.88 ns), the partition valid outputs
into the merge band (``u_finder3/cand_valid`` at 0.86 ns, with 12 diodes on its net), the ``axi_clk`` hub of the top
row and its mask word gates (0.76 ns), and candidate outputs. The sizing step of commit 374b7cb now takes ports and
partition pins, but this run did not get that far. The worst setup path at the end of the route stage moved to the
accept queue (``u_control.u_accept_queue.reserved[8]``, -0.165 ns), since the placement changed.

The ECO's repair step brought setup to +0.289 ns (89 cells sized up) and added 33 hold buffers. Its incremental
detailed route then stopped in its second pass::

    [INFO DRT-0199]   Number of violations = 908.
    [INFO DRT-0195] Start 1st optimization iteration.
    [ERROR DRT-1231] Pin u_control.u_readout_ram1.u_macro/addr1[7] does not have access point

The pin is on met4 at the south edge of readout RAM 1, and its net (``net3610``, from ``wire3615`` in the channel below)
was not one that the ECO changed, so the router met it while ripping up a neighbour. No cell was legalized near it. A
second run stopped at the same place. A ``pin_access`` call ahead of the route, tried in a third run, made the router
treat the whole design again (35,465 violations in its second pass), and that run was stopped.

The stitch change is therefore not in the project yet: the top would stop in its ECO. Its form is described above, and
the router's stop is the next thing to clear, for instance by routing the ECO's changes in a session whose pin access
covers the macro pins from the start, before the change goes in with a whole run.

The congestion map of the trial global route on the clock tree database (``make image LEVEL=jet_trigger
REPORT_STAGE=4_cts`` in the run's work folder, scaled to half size with ImageMagick) shows no hot spot in the channels
between partitions:

.. image:: pictures/jet_trigger_top23_congestion.png
