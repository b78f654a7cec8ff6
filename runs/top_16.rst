top-16: partial blockage beside the partitions' grid pins (trial)
=================================================================

A trial in a work folder of its own, from top-15's floorplan, with the chains stitched after global placement and a
blockage of at most 28% density over the 130 um of the input band beside the partitions (x 300 to 430 um, full
height) during global placement. It stopped in detailed placement::

  [ERROR DPL-0033] detailed placement checks failed.

The blockage also covered the tap cells in that strip, which the legalizer's check then reported. The trial showed in
any case that such a blockage does not reach the cause. The strip beside P3 (y 1,800 to 2,000 um) was nearly empty
after placement in both runs, and it filled only later with the clock tree, the repair at global route and the
antenna diodes on the grid wires into the partitions:

==============================  ==============================  ==============================
x 300 to 430, y 1,800 to 2,000  top-14                          top-15
==============================  ==============================  ==============================
after resizing                  \-                              6.0% in top-16, 8.4% in top-15
at global route                 27.8%                           34.3%
diodes there at global route    589                             851
buffers there at global route   252                             345
==============================  ==============================  ==============================

The stitch changes of runs top-12 to top-16 were taken back, and the flow stitches the chains as in top-10. Moving the
lockup connection needs a stitch that keeps top-10's placement, for example a stitch after placement that leaves the
flops where they are, with the antenna repair on the grid wires done before the diodes crowd the strip.
