top-11: antenna repair ahead of the ECO's timing repair
=======================================================

The ECO of top-10 repaired antennas after its first route, and the route that connected the 740 diodes took 86
minutes and moved other nets again. This run took top-10's routed database through a second form of the ECO stage
(commit 38c58e6): the antenna repair at 90% of each ratio inside the incremental route, ahead of the slew and timing
repair, so that one route connects the diodes and the repeaters together, and repeaters of at least ``buf_8`` during
the slew repair, since the nets that repair makes have no extracted parasitics. A placement estimate for those nets
could not be used: the estimator refused it beside the extracted parasitics (``EST-0104 inconsistent parasitics
state``, first try of this form).

==============================  ==================  ==================
Flow's view, extracted          top-10 ECO          top-11 ECO
==============================  ==================  ==================
antenna nets (sign-off rule)    64                  45
diodes added by the ECO         740                 776
nets routed again               157, then all       567
ECO route                       13 + 86 minutes     27 minutes
worst setup, TNS                -0.38, -0.46 ns     -3.98, -9.35 ns
worst hold                      +0.04 ns            +0.05 ns
slew, capacitance misses        187, 6              297, 9
==============================  ==================  ==================

The worst path after the ECO runs from latency RAM 1's ``compare_value`` to its ``mbist_error``::

     1    0.469    7.729    5.552   12.557 v _33000_/Y (sky130_fd_sc_hd__nand4_2)
     1    0.030    1.711    3.704   16.261 ^ _33001_/Y (sky130_fd_sc_hd__nor3_4)
                                    -3.978   slack (VIOLATED)

``_33000_`` and ``_33001_`` stand 60 um apart, and the net between them has no diode, yet it was routed at 0.469 pF,
about 2 mm of wire, in the SRAM channel beside latency RAM 1, where global routing of top-10 had also shown 3 ns slews.
No repair sees such a detour before the route, so the run was not taken to sign-off, and the flow went back to the
ECO form of top-10 (commit b04f652). Antennas and the slew behind long reroutes stay open. An ECO that routes its
changed nets with the channel's congestion in view, or a second repair on the ECO's own extraction followed by a
small route, is the next step.
