top-8: scripted clock spine, MBIST compare in the collars
=========================================================

Run top-7 missed the insertion limit (7.04 ns flat at ss) and the skew limit (2.6 ns at ss, 0.89 ns at ff), and the
sign-off ``clocks`` check failed on port register skew and on clock slew behind a gate. The stock tree grown from the
middle of the merge band put seven levels below the trunk, and its gated branches and partition pins hung at different
depths. This run replaces it with a spine of ``clkbuf_16`` built by script, row hubs, a branch for each tap and for each
partition pin, taps of at most 300 registers whose leaf trees the tree builder grows, and a balancing pass with clock
delay cells (specification, section Clock tree). It also carries the RTL change that moves the MBIST compare into the
collars and registers the latency RAMs' read address a cycle ahead.

Clock development on the top-7 placement
-----------------------------------------

The structure was worked out at clock tree synthesis on the placed database of top-7, each step judged by the mean
arrival of every leaf group (a net that clocks registers directly, or a partition pin plus the partition's own tree
from its slow view) at ss with placement parasitics and the 5% late derate. The clock script prints each group::

  clock attach: after the tree, 516 leaf groups from 4.451 ns (clknet_3_3_0_clock_tap_merge_row0_0_net) to 5.491 ns ...

==  =========================================================  ==================  ===================================
#   Change                                                     Groups (ns)         Seen
==  =========================================================  ==================  ===================================
1   spine, H-tree of hubs, taps per row and column, divider    4.39 to 6.57        gated ``axi_clk`` groups 6.24 to
    fed from the spine's middle                                                    6.57, 1.1 ns after the clk leaves
2   divider at the root with its own trunk up the input band   3.94 to 5.59        the mask gates' ``sdlclkp_1`` took
                                                                                   1.3 ns; balancing overshot where a
                                                                                   leaf net fed both gates and
                                                                                   registers
3   ungated ``axi_clk`` registers on taps of their own         4.08 to 5.89        their tap hung on the gates' tree
4   taps split at 300 registers                                4.45 to 5.49        the input band taps latest
5   the H-tree's half hubs removed, four row hubs at the       4.07 to 5.12        every leaf 0.45 ns earlier
    middle
6   row hubs for the gates in place of the builder's tree      3.45 to 5.07        the builder had driven nine gates
    over the input band                                                            1.1 mm apart from one buffer at
                                                                                   0.82 ns of slew
7   after balancing with delay cells                           4.77 to 5.07        274 delay cells
==  =========================================================  ==================  ===================================

The balancing first put a delay cell ahead of the driver of every early net, and a leaf net of the builder's
``axi_clk`` tree that drove both gates and registers was delayed twice, once for itself and once for each gate below
it (8.4 ns at one group). Leaf nets now never drive both, which the taps of the ungated ``axi_clk`` registers and the
row hubs for the gates ensure; a net that does is reported and left alone. The tree builder's dummy loads
(``clkload*``, which drive nothing) are not counted as branches.

``test_mode`` is held low by case analysis in the flow, so the flow's repair left its net alone; it runs to every clock
gate and reset bypass, and had 10.23 ns of slew at ss in top-7. With the case analysis lifted for one repair after the
tree, the net is buffered::

  [INFO RSZ-0034] Found 182 slew violations.
  [INFO RSZ-0038] Inserted 77 buffers in 87 nets.

The design review of the distribution (third review in the review table) was made on the specification before this
run. Its gate slew case led to a small tree below each gate.

Global routing
--------------

A global route on the top-7 placement with the clock nets held to met3 to met5 ended its first pass without overflow,
but the flow's incremental route after its repair was still running after 30 minutes (46 s in top-7), so the
restriction was taken off. In this run, with clock layers free, the first pass left 331 edges over by one or two in the
input band between y = 1,390 and 1,970 um::

  Total          2063476        722581           35.02%             2 /  3 / 331

and the flow's incremental route after repair again ran for over 20 minutes, so the cause is the overflow and not the
layer restriction. The run was stopped there, and the repair after global routing now runs in the hook after it, with
overflow allowed in its incremental routes as in the first pass, followed by the antenna repair at 70% of each ratio.

With the layer adjustments of met2 to met4 lowered to 0.1 (the top's cells fill about a tenth of its area), the first
pass ended without overflow in 79 s, and the repair and antenna repair in the hook took 9 minutes::

  Total          2200534        677052           30.77%             0 /  0 /  0
  [INFO GRT-0015] Inserted 2731 diodes.          (first of five rounds at 70% of each ratio)
  worst slack max 0.01
  worst slack min 0.02

The slew report after the antenna repair still listed 102 pins, most of them diodes, and three tap buffers on one
branch at 0.64 ns. Detailed routing ended without violations after 18 iterations (about 60 minutes with 8 threads),
and its own antenna check found 292 nets.

Sign-off
--------

The whole ``signoff run`` on the final database of this run (commit 904fcc8 for the flow; the later commits up to
d4c6d9c changed only the clock script, the hook after global routing and documents, which this database predates):
``SIGNOFF FAIL jet_trigger (not signed off): 23 passed; failed: routing, drc, levels; open: antenna, slack, clocks,
electrical, record``. LVS passes. Routing and DRC are clean, and fail only because their pending rows were still
listed. ``levels`` fails because the partition's sign-off report predates the RTL change (its bench is the top's);
the partition's whole run was made again after this one.

==============================  ==============================  ==============================
Figure                          top-7                           top-8
==============================  ==============================  ==============================
setup at ss                     -0.901 ns (MBIST compare)       -0.877 ns (input stage, 42)
hold at ff                      -0.044 ns                       -0.020 ns (3 endpoints)
mean clock latency              \-                              4.80 ns
port register skew              1.53 ns (axi_clk)               0.46 ns, passes
clock pin slew at tt            1,470 ps                        480 ps (175 pins over 150)
slew misses at ss               424                             555 (352 on diodes)
antenna nets                    622                             292
DRC, router violations          1, 1                            0, 0
cell area                       453,120 um2                     455,888 um2
==============================  ==============================  ==============================

The MBIST compare and the latency RAM read address no longer appear among the worst paths. The new setup miss runs from
a lane valid register through the alignment check to the masked grid registers, 11.4 ns of logic and wire over the
height of the input band, and its capture clock came 0.53 ns before its launch clock, because one branch drove two
taps of the same row 300 um apart with 0.50 ns of slew at ss::

  clock_branch_input_row1/X    390.05 fF   0.5029    2.9708
  clock_tap_input_row1_0/X                            4.0166   (launch side)
  clock_tap_input_row1_1/X                            3.6339   (capture side)

The clock pin slew misses at tt are on leaf nets that also drove an SRAM clock pin 200 um away. Both causes were
fixed in the clock script before run top-9 (a branch for each part of a split tap, and a buffer beside each SRAM
clock pin), which was started from this run's placement.
