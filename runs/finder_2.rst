finder-2: partition at CANDIDATES 16, routed
============================================

The partition with 16 candidates sorted, from the working tree just before commit 2d99c37, was taken through routing and
judged by ``signoff run signoff/jet_finder.toml --only timing,layout,logic``. Timing, routing, antennas, the grid and the
drop passed.

::

  PASS  slack        42 of 42 items passed
  FAIL  electrical   9 of 13 items passed
        fail slew/func/ss_100C_1v60: 12 pins over; worst _36313_/Y 2.432 ns (at most 1.486)
        fail capacitance/func/ss_100C_1v60: 3 pins over; worst _36313_/Y 153.8 fF (at most 93.39)
  figures: synth_cells=27915 ... cell_area_um2=2.2337e+05 setup_slack_ns=1.2889 hold_slack_ns=0.058949

The decision came from the cell count. The flow's synthesis, which maps for delay, gave 27,915 cells and the placed
partition 30,154, against an estimate of 17,000. The sorted candidate count is the sizing parameter, so it was set to
8, its smallest accepted value (commit 078d0c4). The slew and capacitance misses were left for the next run.

======================  =============  =======================
Figure                  CANDIDATES 16  CANDIDATES 8 (finder-3)
======================  =============  =======================
synthesized cells       27,915         23,774
placed cells            30,154         26,006
cell area (um2)         223,374        196,004
setup slack at ss (ns)  +1.289         +1.339
hold slack at ff (ns)   +0.059         +0.047
======================  =============  =======================
