top-28: a whole run with the reset exceptions and the write pointer cleared at a clock edge
===========================================================================================

A whole run by ``make signoff`` from an empty build folder, eight threads. The partition (finder-10) was built with
the files of commit cbaec10, which has its drivers sized again after the antenna repair at global route. The top
stopped at its floorplan the first time: the flow had written the new reset exceptions out empty, because the scan
swap makes every flop anew after the constraints are read, and read its own file back::

    [ERROR STA-0562] get_clocks -through is not a known keyword or flag.
    Error: 2_1_floorplan.sdc, 2721 STA-0562

Commit 059fa8f sets those exceptions once the tree is built, and the top was started again from synthesis with it,
the partition's stages unchanged.

Partition
---------

``signoff run signoff/jet_finder.toml --record`` on finder-10::

    SIGNOFF PASS jet_finder: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

===================================  ==================  ==================
Partition (sign-off)                 finder-8            finder-10
===================================  ==================  ==================
setup at ss / hold at ff             +0.145 / +0.046 ns  +0.154 / +0.048 ns
slew / capacitance pins over at ss   24 / 3              0 / 0
cell area                            198,830 um2         198,956 um2
===================================  ==================  ==================

The worst setup path of both is the reset's clear-arc path from ``rst_n`` (8.0 ns budget) through ``valid_stage[0]``.

Top
---

The clock tree step's repair started from -3.303 ns on 437 endpoints (top-27: -9.774 ns on 2,194) and ended at
+0.014 ns. Global route started without overflow (5,156,866 um) and its repair reached +0.011 ns; after the antenna
repair and the sizing that follows it the flow read -0.35 ns and +0.05 ns, with 23 nets over the antenna rule and
slew misses of 0.01 ns at most. No congestion was reported.
