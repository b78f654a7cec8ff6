top-15: chains stitched after global placement, scan enable cells at their loads
=================================================================================

Built by ``make route-jet_trigger`` from commit 3513702 with eight threads, from synthesis (the hooks' comment in
the top's configuration changed) on the same partition views. The chains are stitched on the globally placed flops
and each scan enable inverter stands at the middle of its loads.

Chain 16 now passes from ``g_mask[0].mask_value[7]`` at (130.2, 155.0) um to the core reset synchronizer's first
stage at (40.8, 18.4) um, and at global route its lockup connection has 4.0 ns of slack in function, where top-10
missed by 0.340 ns. After the tree, repair met 338 paths (top-13: 1,279) and ended at -0.01 ns.

Global route
------------

The first route ended without overflow. At the end of the stage the flow reported -0.43 ns (its own mode, with
``scan_en`` timed), 42 slew misses with the worst at 1.28 ns, and 127 antenna nets. In function the worst path was
``s_axi_awvalid`` into the enable of mask word 0's gate at -0.092 ns. The clock had improved:

==============================  ==============================  ==============================
Global route, ss, late          top-14 (top-10 placement)       top-15
==============================  ==============================  ==============================
top registers                   4.69 to 5.30 ns                 4.77 to 5.23 ns
first nets below SRAM taps      0.31 ns of slew at most         0.23 ns at most
==============================  ==============================  ==============================

Detailed route
--------------

The router did not converge. Violations after each of its first ten passes::

  43081 27767 26064 11899 8110 6857 6150 5582 5399 4901

The tenth pass took 9 minutes 44 seconds. Of the 6,857 violations after the fifth pass, 5,650 were shorts and 1,201
spacing errors, and most lay in the input band's east side between x 300 and 400 um, around y 1,900 um (1,777 in one
100 um square) and y 1,200 to 1,300 um, beside the partitions' west pins. top-10, with the chains stitched before
global placement, routed without violations in 59 minutes. Without the chains' pull the placer moves the input
band's cells east, toward the grid pins of the partitions. At global route:

==================================  ==============================  ==============================
Cells, share of the area            top-14 (top-10 placement)       top-15
==================================  ==============================  ==============================
x 300 to 430 um, y 1,800 to 2,000   946, 27.8%                      1,284, 34.3%
x 0 to 300 um, y 1,800 to 2,000     1,852, 37.9%                    1,380, 25.7%
x 300 to 430 um, y 1,150 to 1,350   951, 21.1%                      783, 24.3%
==================================  ==============================  ==============================

The run was stopped after 58 minutes of detailed routing. A partial blockage at 28% over that strip during global
placement was tried next (run top-16).

