top-21: global route with no met1 in the channels between partitions, on top-20's clock tree
=============================================================================================

In top-20's routed DEF the nets behind the slew misses run 600 to 900 um on met1, most of them between the input band
and the merge band. The partitions block met1 to met4, so such a net crosses the partition column on met5 or in one of
the 30 um channels between partitions, and no repeater can stand anywhere on the way. Top-20's signal routes hold
76.9 mm of met1 in segments over 50 um inside those channels (135 nets), and the nets that cross the partition column
hold 110.9 mm of met1 in their guides against 10.9 mm of met5. In the worst case, ``net12642`` (scan enable, a
``buf_12`` at (385, 1296) driving 15 scan enable pins in the merge band), the route is 2,504 um long for a bounding box
of 667 by 105 um, with 738 um on met2 and 532 um on met4, and its far end sees 1.604 ns of slew at ss.

This run took top-20's ``4_cts.odb`` through the route stage's global route with four threads and one change: a region
adjustment of 1.0 on met1 over each of the three channels between partitions, found by query from the partition
instances, so that the crossings go on met3 and met5.

========================================  ==================  ==================
Global route                              top-20 (8 threads)  top-21 (4 threads)
========================================  ==================  ==================
overflow                                  0                   0
wire length                               5,444,893 um        5,511,775 um
met1 / met3 / met4 / met5 usage           25.8 / 21.2 / 34.6  25.8 / 22.1 / 36.3
                                          / 6.4%              / 7.0%
crossing nets, met1 / met3 / met5         110.9 / 137.9 /     81.6 / 176.0 /
in their guides                           10.9 mm             13.3 mm
at the end of the route stage's repair    +0.02 ns, 3 slew    -0.03 ns, 84 slew
(global route parasitics)                 pins, 29 antenna    pins, 57 antenna
                                          nets                nets
========================================  ==================  ==================

The crossings moved from met1 to met3 in the channels rather than to met5, and the vertical legs to and from the
channels grew on met2 and met4. The repair at the end of the stage then saw more slew misses, none of them on the
crossing nets: the worst were a scan data net into ``u_merge_tree.captured_list[2][15]`` (2.23 ns, its repeater placed
elsewhere by a repair that met a different route) and nets of the channel between latency RAMs 1 and 2. The run gave
no evidence that the change helps, so it stopped at global route and the change was not taken.

A second trial (top-21b) kept met1 to 40% of its capacity in the five channels between SRAMs as well. Global routing
ended with 5,831 overflows (met1 1,531, met2 3,261), since the capture and collar registers in those channels need
met1 and met2 for their pins, and the flow stopped on GRT-0116.

Run top-23 takes up the cause instead: most crossing nets belong to the scan chains, which ran across the partition
column in every snake row.
