finder-5: partition with repair margins of 50% and renamed scan enable nets
===========================================================================

Commit fc60f55, to GDS, then ``signoff run signoff/jet_finder.toml`` whole. Every check passed but ``record``, which
needs a first row in runs/signoff.csv. A second whole run of the same database with ``--record`` wrote that row and ended
``SIGNOFF PASS jet_finder: 27 passed``, with the same figures.

::

  PASS  electrical   13 of 13 items passed
  PASS  slack        42 of 42 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          9 of 9 items passed
  ERROR record       runs/signoff.csv has no row for jet_finder: run once with --record, and commit it
  figures: synth_cells=23774 cell_area_um2=1.9849e+05 power_mw=17.855 setup_slack_ns=1.6036 hold_slack_ns=0.044076
  SIGNOFF FAIL jet_finder (not signed off): 27 passed; failed: record

=======================  ========  ========
Figure                   finder-4  finder-5
=======================  ========  ========
slew misses at ss        9         0
capacitance misses       2         0
setup slack at ss (ns)   +0.871    +1.604
hold slack at ff (ns)    +0.050    +0.044
placed cells             \-        26,074
cell area (um2)          196,210   198,492
utilization, routed      \-        56.9%
clock latency (ns)       \-        2.47
clock skew (ns)          \-        0.17
static drop              \-        0.0074%
=======================  ========  ========

The utilization is 50% at the floorplan, where the outline is sized, and grows to 56.9% with the port and repair
buffers, the clock tree and the antenna diodes. The hold slack of 44 ps at the fast corner is the partition alone;
flat timing with the top, where hold inside a block can read a few picoseconds worse, has not been run.
