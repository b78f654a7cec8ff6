top-24: make signoff with chains stitched by column, from an empty build folder
==============================================================================

``make signoff`` ran with eight threads on a clean clone of commit 34be1c9 with an empty build folder, since the
machine had been replaced and no stage could be reused. The top's ECO stopped on DRT-1231 and was started again from
the route stage's database with commit 41fc1e9, which changes only the ECO's route step. The partition and the top up
to detailed routing were therefore built from the files of commit 34be1c9 (the column stitch of run top-23).

Partition
---------

The partition (run finder-7) rebuilt with the figures of finder-6 (198,492 um2 of cells, setup +1.604 ns, hold
+0.044 ns) and signed off: ``SIGNOFF PASS jet_finder: 28 passed; not applicable: lock, frozen,
macros, rebuilt, levels, faults``. The lock check was not applicable because the clone had no locked limits beside
it; the limits in ``signoff/`` equal the locked ones (``signoff lock`` passes in the checkout).

Top up to the ECO
-----------------

Placement, clock tree and routing came out as in run top-23, which ran the same files with four threads: global
route 5,147,324 um with no overflow, 245 antenna nets after detailed routing, and before the ECO -0.52 ns setup,
-0.04 ns hold and 67 slew pins on extracted parasitics.

ECO route
---------

The first attempt retried the route inside the session. Each retry left the shapes of the attempt before it in the
router, and the violations of the first pass grew by the same amount each time::

    [INFO DRT-0199]   Number of violations = 908.
    [ERROR DRT-1231] Pin u_control.u_readout_ram1.u_macro/addr1[7] does not have access point
    [INFO DRT-0199]   Number of violations = 1816.
    [ERROR DRT-1231] Pin u_control.u_readout_ram1.u_macro/addr1[6] does not have access point
    ...
    [INFO DRT-0199]   Number of violations = 4545.

After 64 passes 3,637 violations were left, and the run was stopped in the sizing step. Four port 1 address bits of
readout RAM 1 failed one after the other, and none of their nets had been changed. From commit 41fc1e9 the session
lists the instance of such a pin and fails, and the make recipe runs it again with the signal nets of the listed
instances routed anew in every route of the stage. The second attempt routed 119 nets of readout RAM 1 again and
ended clean::

    eco: 119 nets of u_control.u_readout_ram1.u_macro routed anew
    [INFO DRT-0199]   Number of violations = 950.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The later routes of the stage (sizing, antennas) each routed those nets again, and none stopped.

ECO results
-----------

=====================================  ==================  ==============================
Step (flow's view, extracted)          setup / hold (ns)   slew pins / antenna nets
=====================================  ==================  ==============================
before the ECO                         -0.52 / -0.04       67 / 245 (after detailed route)
after repair (33 hold buffers)         +0.21 / +0.05       76 / \-
after sizing (9 drivers, 5 repeaters,  \-                  \- / 25 after 456 diodes
13 antenna pins buffered)
after the antenna step (24 pins        +0.15 / +0.05       50 / 1
buffered, 18 more diodes)
=====================================  ==================  ==============================

The finish stage then stopped in the flow's own drop analysis::

    [WARNING PSM-0039] Unconnected instance wire10369/VPWR at location (10.117um, 1384.785um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The ECO's repair had sized ``wire10369``, the input buffer of ``lane_valid[6]`` at the west edge, from ``buf_4`` to
``probec_p_8``, a probe cell whose supply pins are on met5. The platform lists it among the cells to avoid, but every
stage script of the flow sets that list itself, and the ECO's sessions did not. Commit b28ff7e sets it in them. No
GDS was written, so the sign-off's DRC and LVS could not run.

Sign-off
--------

``SIGNOFF FAIL jet_trigger (not signed off): 23 passed; failed: grid, ir, drc, lvs, record; open: antenna,
electrical``. Grid failed on the probe cell's met5 supply pins, IR could not run on a split grid, and DRC and LVS found
no GDS. Record failed because the release figures no longer hold (24 excepted endpoints against 28). The other
figures:

========================  ====================================================  ============================
Item                      top-24                                                release (top-20)
========================  ====================================================  ============================
setup at ss               +0.081 ns (``s_axi_awvalid`` into a mask word gate)   +0.106 ns
hold at ff                +0.043 ns                                             +0.055 ns
clocks                    pass (port skew 0.28 ns clk, 0.25 ns axi_clk at ss)   pass
slew pins ss / tt         50 / 2 (worst ``scan_out[15]`` 0.894 ns)              88 / 25
capacitance               1 (latency RAM 2 ``dout0[17]``, 28.11 fF, 27.56)      0
antenna nets              1 (a leaf clock net, ratio 453 against 400)           33
cell area                 456,007 um2                                           461,544 um2
========================  ====================================================  ============================

Project scripts
---------------

=========================  =============================================================================
Script                     top-24
=========================  =============================================================================
four-state simulation      pass
scan shift                 20 of 20 chains in 1,528 cycles
flat timing                120 passed, 3 failed: setup -0.013 ns at ss in func and mbist, one endpoint
                           (``lane_valid`` into ``u_input_stage.reference_sector``), and skew 0.730 ns at ss
                           (latency RAM 0 ``clk0`` at 4.659 ns, ``u_finder3`` at 5.390 ns; limit 0.7);
                           insertion 5.390 ns at ss, 2.002 ns at ff; hold met at ss and ff in every mode
SRAM slack                 every pin group over 1.0 ns, the least 2.843 ns (readout RAM 0 ``din0``, estimate)
partition budgets          18 of 18 rows hold
IR split                   failed: the top's drop was not measured (its grid check failed)
floorplan check            partition passes; the top failed ``scan_chains`` and ``scan_complete`` (3 of 4
                           chains), because chains 17 to 19 begin 700 to 2,000 um north of their south edge
                           scan inputs, behind 9, 14 and 17 repeaters, and the check followed at most 16.
                           It now follows up to 64 (commit ae2aa0d), and then passes on this placement
=========================  =============================================================================

The release run met the flat skew with 1 ps to spare and its setup with 31 ps, so placement alone moved both over.

What is left over the slew limit
--------------------------------

Of the 50 pins, 22 are ports: ``scan_out`` at the south edge and ``s_axi_rdata`` along the north strip (up to
0.89 ns), and six candidate ports. They were over the limit after the repair as well, but the sizing step never saw
them: it looked their nets up by name with ``get_nets``, which does not find the net of a bus port, and skipped them.
Commit 967c17a finds a port's net through its driver (run top-26). Ten more are the top row's ``axi_clk`` mask word
gates, the diodes on their net and the hub that drives them from the middle of the die through a leg of about 1.1 mm
(0.70 to 0.76 ns, run top-25). The other 18 are partition ``cand_valid`` pins and their repeaters and diodes, SRAM data
inputs, a leaf of the input band's top row and a few logic pins, up to 0.70 ns.

The cell density of the final database (``make image LEVEL=jet_trigger REPORT_STAGE=6_final`` in the run's work
folder, scaled to half size with ImageMagick) shows the input band, the merge band east of the partitions and the
SRAM channels, with the densest cells in the input band's middle rows:

.. image:: pictures/jet_trigger_top24_density.png
