finder-3: partition at CANDIDATES 8, routed
===========================================

Commit 078d0c4, judged by ``signoff run signoff/jet_finder.toml --only timing,layout,logic``. Equivalence with the
synthesized netlist and with the RTL, structure, crossings, placement, routing, antennas, power, drop, clocks and slack
passed. Electrical failed:

::

  FAIL  electrical   9 of 13 items passed
        fail slew/func/ss_100C_1v60: 25 pins over; worst _37395_/Y 1.881 ns (at most 1.486)
        fail capacitance/func/ss_100C_1v60: 4 pins over; worst _37395_/Y 118.7 fF (at most 93.39)
  figures: synth_cells=23774 cell_area_um2=1.96e+05 setup_slack_ns=1.3391 hold_slack_ns=0.047363 power_mw=17.666

The flow repairs slew and capacitance with placement estimates, and the routed parasitics are larger. The next run gave
repair a margin of 30% on both (flow/jet_finder/config.mk). The partition's own clock latency was 2.45 ns with 0.15 ns
of skew, and the drop 0.0075% with ideal supplies at its met4 pins.
