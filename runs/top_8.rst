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
