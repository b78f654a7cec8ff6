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

The ECO ran on fourteen threads; make restarted at the routed database, so every stage before it is the eight-thread
result. Detailed routing ended with no violation. The ECO's repair left +0.115 ns in its own view and its last
extraction read -0.04 ns and +0.05 ns.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record`` (so runs/signoff.csv holds this run's figures)::

    fail setup/func/ss_100C_1v60: -0.1629 ns (at least 0), lane_valid[15] to u_input_stage.reference_sector$_DFF_PN0_/D
    fail nets: 1 nets break an antenna rule: net4374 on met2 at _17684_/B (ratio 968.22, at most 400.00)
    fail slew/func/ss_100C_1v60: 20 pins over; worst slew_buffer_16/A 1.227 ns (at most 0.6)
    SIGNOFF FAIL jet_trigger (not signed off): 23 passed; failed: grid, ir, drc, lvs, slack, record; open: antenna, electrical

Grid, IR, DRC, LVS and record failed only on the pending rows that top-24 had left for them, since nothing failed
under them; those rows are gone. Hold is +0.057 ns at ff.

The flat timing (``scripts/flat_timing.sh`` on this sign-off's outputs, four jobs) gave 146 passed and 3 failed:

======================================  ========================================================  ======
Item                                    Figure                                                    State
======================================  ========================================================  ======
reset_clear, setup at ss                +0.241 ns over 2,717 endpoints (func), 2,981 (mbist)      pass
reset_clear, hold at ss and ff          +2.164 ns and +0.623 ns                                   pass
reset_assertion                         841 clear pins, 6.933 ns to the next edge at least        pass
collar_select, setup at ss              3.526 ns at least (latency RAM 0 addr0, estimate)         pass
collar_select, hold at ff               0.501 ns at least (latency RAM 3 din0, estimate)          pass
setup at ss, func and mbist             -0.411 ns, lane_valid[15] to reference_sector             FAIL
skew at ss                              0.779 ns (captured_list 4.753 ns, u_finder3 5.533 ns)     FAIL
SRAM margin in func                     1.124 ns at least (latency RAM 0 csb0, estimate)          pass
======================================  ========================================================  ======

``scripts/ir_split.py`` on both reports passed (VDD together 0.297%). The two setup misses of the flat timing are
``lane_valid[15]`` into ``u_input_stage.reference_sector`` (-0.411 ns, the endpoint that sign-off misses by 0.163 ns)
and ``ro_ready`` into ``u_control.u_accept_queue.outstanding[6]`` (-0.015 ns). The recovery paths from the core
reset's last stage into ``u_finder0`` lead the report but pass (+6.708 ns). The flat timing counts the input delay
from the mean clock arrival over the port registers of both levels, which is later than the top's own, so input paths
read worse than in sign-off. The reference_sector miss is top-24's, and so is the skew class. ``make signoff`` then ran
the partition's sign-off against the new record (``SIGNOFF PASS jet_finder: 29 passed``), the four-state simulation
(pass) and the scan shift through both final netlists (``shift: 20 of 20 chains pass after 1528 cycles``, 16,443 scan
flops, all on chains). It wrote the hand-off views and passed the floorplan check at both levels (``jet_trigger: floorplan checks
pass``). The flat
timing's bad-input run (``scripts/flat_checks_bad_input.sh`` on this run's sign-off outputs) passed all seven cases::

    pass: the constraints without clear arcs fails reset_clear/setup/func/ss_100C_1v60
    pass: the collar select held at 1 fails collar_select/setup/u_control.u_latency_ram0.u_macro/ss_100C_1v60
    pass: the delay chain on a counter's clear fails reset_assertion/func/ss_100C_1v60 The generated tables in ``doc/`` were not committed from this run.

.. figure:: pictures/jet_trigger_top28_density.png

   Cell density of top-28's final database (``make image LEVEL=jet_trigger REPORT_STAGE=6_final``, scaled down):
   the input band at the west, the partition column, the merge band and the SRAM column.
