top-12: chain 16's domains joined at their nearest ends, SRAM channel taps split by width
==========================================================================================

Two changes after top-10 (commit afb54b1). The setup miss of top-10 was the lockup connection of chain 16, from the
mask words in the input band to latency RAM 0, 2 mm long, which has only half an ``axi_clk`` high phase (6.2 ns) in
function. The stitch now lets each domain's run start at either side and go either way, and takes the pair of ends
closest together. Second, the SRAM channel between latency RAMs 1 and 2 had one tap across its whole 680 um, and its
first tree net was routed around latency RAM 1 in top-10, at 0.45 pF and 0.72 ns of slew, which made those registers
the latest of the design (skew 0.867 ns at ss). Groups wider than 350 um are now split by width.

Both were first tried apart. A stitch on top-10's floorplan put the crossing between ``g_mask[0].mask_value[6]`` at
(225.9, 149.6) um and ``lane_tower_q[217]`` at (334.5, 873.9) um, 0.8 mm at the skip-io placement. The clock script
on top-10's placement gave 32 taps (28 before), and at global route the first nets below the SRAM taps had 0.19 pF at
most (0.31 ns of slew); that trial ended global routing at +0.04 ns with its worst slew at 1.41 ns, and went on as
run top-14.

The scan change alters a file that the partition shares, so the partition ran again from placement. Its placed
database, final DEF and netlist and its three timing views came out byte for byte as before, so its sign-off of
finder-5 on this RTL still stands.

Global route
------------

The first route ended without overflow. After the repair and the antenna repair of ``antennas.tcl``, the report of
the last incremental route listed 1,409 congested edges, all within x 1,200 to 1,700 um and y 800 to 1,100 um, in and
over the channel between latency RAMs 1 and 2::

  [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
  worst slack max -2.52
  _23454_/B                               0.60    8.04   -7.44 (VIOLATED)

The slews come from nets that were taken round the macros. Cells in that channel (683 by 60 um):

==============================  ==================  ==================  ==================
Cells in the channel            top-10, final       top-10 with split   top-12, global
                                                    taps, global route  route
==============================  ==================  ==================  ==================
buffers                         292                 283                 377
other logic                     287                 287                 317
diodes                          208                 131                 82
==============================  ==================  ==================  ==================

The new chain order changed the placement, because the chains were stitched before global placement and their nets
pulled on it, and this placement loaded the channel more. The run was stopped before detailed routing. The chains
were then stitched after global placement (run top-13).
