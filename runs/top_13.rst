top-13: chains stitched after global placement, first attempt
===============================================================

The top's chains were stitched after global placement in this run (commit 3513702 in its final form), so their nets no
longer pull on it and the chains follow the flops' final places. In this first attempt the scan enable inverters
stayed where the stitch puts them, at the first flop of each group of 64, since global placement no longer moves
them. After the clock tree, repair met the scan enable pins, which the flow times (sign-off holds ``scan_en``
constant)::

  [INFO RSZ-0094] Found 1279 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.604 |     -186.0 |    -1479.1 |   1279 | ...
     880* |      25 |      18 |       15 |      0 |     0 |    +0.0% |   -2.662 |     -182.3 |    -1431.5 |   1279 | u_control.u_registers.g_mask\[9\].mask_value\[10\]$_DFFE_PN0P_/SCE

The run was stopped there. Each scan enable inverter now moves to the middle of its loads, the leaves first, and the
next run (top-15) started again from placement.
