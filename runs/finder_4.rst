finder-4: partition with repair margins of 30%, to GDS, whole sign-off
======================================================================

Commit 2aeb9bf, with the scan enable tree of inverters that was then in the working tree of flow/scan_stitch.tcl.
This was the first whole ``signoff run`` of the partition.

::

  PASS  drc          3 of 3 items passed
  PASS  lvs          9 of 9 items passed
  PASS  slack        42 of 42 items passed
  FAIL  electrical   9 of 13 items passed
        fail slew/func/ss_100C_1v60: 9 pins over; worst _35761_/Y 2.829 ns (at most 1.486), ANTENNA_78/DIODE 2.83 ns
  FAIL  parasitics   0 of 3 items passed
        fail ss_100C_1v60: 49 of 25949 loaded nets have no or partial parasitics: scan_enable_leaf_192, ...
  ERROR equiv        yosys: Cannot add cell `\scan_enable_driver_0' because a signal with the same name was already created
  figures: setup_slack_ns=0.87109 hold_slack_ns=0.050275 cell_area_um2=1.9621e+05

The GDS passed the kit's DRC and LVS. Two faults remained. The scan enable tree gave each inverter and its output net
the same name, which the written netlist cannot hold, so every check that reads the final netlist stopped (equivalence,
structure, crossings, gate simulation, power, drop) and the tree's nets lost their parasitics. The nets were renamed
(scan_enable_N, scan_enable_branch_N). Most slew misses drive antenna diodes, which are added after the last repair, so
the margins went up to 50%, as the flow's notes found for a top level.
