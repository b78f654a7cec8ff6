Jet-core cluster trigger: integration notes
===========================================

The block is delivered as one hardened macro, ``jet_trigger``, with its GDS, LEF, Liberty at the slow, typical and fast
corners, the routed netlist, the SPEF and the constraints of each mode. The partitions are merged into it and need no
separate handling. This note gives what the chip integrator must provide around the block.

Clocks
------

``clk`` enters at the south edge near the southwest corner, next to the ASIC's clock cleaner, and must be free of glitches
whenever either reset is released. Every port budget counts from the mean arrival of ``clk`` at the block's port
registers, so the integrator balances the neighbouring blocks' clocks with that arrival. The Liberty view gives the
block's insertion delay at each corner. In the release run (top-20), from the ``clk`` pin, the mean arrivals at the
port registers in func were:

=============  ==============  ==================
Corner         ``clk`` (ns)    ``axi_clk`` (ns)
=============  ==============  ==================
ss_100C_1v60   4.782           4.730
tt_025C_1v80   2.662           2.602
ff_n40C_1v95   1.754           1.712
=============  ==============  ==================

Every port register lies within 0.18 ns of its mean at ss for ``clk`` and within 0.21 ns for ``axi_clk`` (sign-off
``clocks``, release run).

The AXI4-Lite master runs on the rising edges of ``clk`` that close the cycles in which ``axi_phase`` is high. Those edges
are the rising edges of the block's ``axi_clk``. ``axi_phase`` keeps toggling through a reset of either domain alone, so
a reset controller on the same clock can count out an AXI reset. It stops, low, only while both resets are asserted.

``scan_clk`` is used only with ``test_mode`` high.

Resets
------

Both resets are asynchronous at the pins and are synchronized inside to ``clk`` for assertion and release, so ``clk`` must
run while a reset is applied. Each pulse must last at least 8 ``clk`` cycles. ``axi_rst_n`` resets the configuration
registers, so software must write the configuration again after it.

Pins
----

============  ================================================================
Edge          Ports
============  ================================================================
west          lanes, lane 0 at the south
east          candidates, spread over about 250 um around the output corridor
north         ``trig_accept``, readout, AXI4-Lite, ``axi_phase``
south         ``clk``, ``rst_n``, ``axi_rst_n`` at the west end, then scan, test and MBIST pins
============  ================================================================

Power
-----

The supplies are ``VPWR`` and ``VGND`` for the logic and ``vccd1`` and ``vssd1`` for the macros, joined inside. The block
is fed at the ends of its met5 straps on the east and west edges. Its static drop is held to 2% at the top level and 1%
inside each partition, so the chip's grid may add at most its own share of the 3% in the requirements. Each SRAM is counted
at 6 mW.

Test
----

Twenty scan chains run from ``scan_in`` to ``scan_out`` on the south edge at 20 MHz with ``test_mode`` and ``scan_en``
high. MBIST is started over AXI4-Lite or by a rising edge at ``mbist_start``, and reports on ``mbist_done`` and
``mbist_fail`` as the interface specification says. ``mbist_start`` must stay high for at least two ``clk`` cycles, and low
for at least two before it rises again.
The chains, pin values by mode, shift procedure and MBIST registers are in Jet-core cluster trigger: scan and BIST.

Hand-off views
--------------

``make handoff`` writes the views of both levels under ``build/handoff/jet_trigger`` and ``build/handoff/jet_finder``.
It takes them from the routed results, the sign-off outputs and the macro views in ``build``, as left by ``make
signoff``, or from another build folder named by ``HANDOFF_INPUTS``. A view that cannot be written fails the target.
The top's GDS contains the partitions and the SRAMs. Its netlist and SPEF do not, so timing or simulation of the whole
block reads the partition's netlist and SPEF under each of ``u_finder0`` to ``u_finder3``, as the flat timing does.

=======================  =========================  ========================================  ====================  ===============
View                     File                       Generator                                 Corner or mode        SRAM-based
=======================  =========================  ========================================  ====================  ===============
layout                   ``LEVEL.gds``              flow, final stage (the top's merged with  \-                    no
                                                    the partitions' and SRAMs' GDS)
abstract                 ``LEVEL.lef``              ``flow/write_handoff.tcl``:               \-                    no
                                                    ``write_abstract_lef``, with the antenna
                                                    gate area behind each input
timing model             ``LEVEL_CORNER.lib``       ``flow/write_handoff.tcl``:               ss_100C_1v60,         no
                                                    ``write_timing_model``, one session per   tt_025C_1v80,
                                                    corner                                    ff_n40C_1v95; func
netlist                  ``LEVEL.v``                sign-off export of the final layout       \-                    no
netlist with power pins  ``LEVEL.pg.v``             sign-off export of the final layout       \-                    no
parasitics               ``LEVEL_CORNER.spef``      sign-off extraction                       ss_100C_1v60,         no
                                                                                              tt_025C_1v80,
                                                                                              ff_n40C_1v95
constraints              ``LEVEL_MODE_CORNER.sdc``  ``flow/write_handoff.tcl``:               top: func, mbist,     no
                                                    ``write_sdc`` after the level's own       shift; partition:
                                                    constraints                               func, shift; each
                                                                                              at the three corners
=======================  =========================  ========================================  ====================  ===============

The last column marks a view with figures that rest on the SRAMs' typical-only Liberty, which makes them estimates.
None of the views has such figures.

The timing models are written from the functional constraints, each corner in an OpenROAD session of its own, because
with several corners loaded the fast model would take the slow corner's clock-to-output and hide hold misses. Port
drivers, port loads and the 5% derate are left out, since the chip applies its own to the model's arcs and a driving
cell would be counted into every arc. The SRAMs' 10% derate stays in. The top's model times the partitions through
their own abstract views. The session that writes each model counts the port paths that pass an SRAM. There were none
at any corner for run top-7, so no figure in the models rests on the SRAM Liberty.

Each constraint file holds the level's constraints for one mode as sign-off reads them, written out with every port
budget referred to a register's clock pin. That register is the one nearest the mean clock arrival at the corner, and
it is a different register at each corner, so there is one file for each mode and corner.

``make handoff`` was run on the routed results and sign-off outputs of top-7 and finder-5. Every view was written,
and no session printed a warning. The constraint files equal the constraints that sign-off wrote for each mode and
corner, apart from the number format, the load unit and the library names in the SRAM derates. With the hand-off
netlists, the top's SPEF, the partition's SPEF under each instance and the func constraints at ss_100C_1v60, OpenSTA
gives the setup figures of the flat timing (worst -0.901 ns, total -13.015 ns). It was run again on run top-9 with
finder-5: every view was written without a warning, and no port path passed an SRAM at any corner. It was run on
run top-10 with the partition's sign-off on the same RTL, on run top-14 with the partition's sign-off of its rebuild,
and last on the release run (top-20 with finder-6, the sizes below), and every view was written without a warning.

=========================  ================  ================
View                       jet_trigger       jet_finder
=========================  ================  ================
GDS                        133.2 MB          28.6 MB
LEF                        0.3 MB            0.1 MB
Liberty, each corner       0.8 MB            0.3 MB
netlist                    5.6 MB            3.1 MB
netlist with power pins    8.2 MB            4.7 MB
SPEF, each corner          60.1 to 62.2 MB   29.0 to 29.6 MB
SDC, each mode and corner  0.7 to 0.8 MB     0.2 to 0.3 MB
all views                  339.6 MB          126.8 MB
=========================  ================  ================

SRAM macro slack
----------------

The slack of every SRAM pin group in the table below comes from the flat timing of both levels (``scripts/flat_timing.sh``), which reads
the final netlists and SPEF of the top and the partition. Setup is taken at ss_100C_1v60 and hold at ff_n40C_1v95, in
func and mbist. A group into a macro is timed at its input pins. A group out of a macro (``dout0``, ``dout1``) is timed
by the worst path that starts at it, into the wrapper's capture registers. Every figure is an estimate, because the
SRAM Liberty is typical only and is derated by 10%. The specification (Budgets) requires 1.0 ns of setup slack into
and out of every SRAM in func. Tied pins carry no path.

.. include:: sram_slack.rst

The table comes from run top-37 (with finder-11), where every group but one has over 1.0 ns in func. The exception
is ``csb1`` of ``u_control.u_readout_ram1`` at 0.960 ns, which is open. Every group meets hold at ff_n40C_1v95 in both
modes there, by 0.207 ns at least (``din0`` of ``u_control.u_latency_ram3``). In the release run (top-20 with
finder-6) every group had over 1.0 ns in func, the least 2.076 ns at ``din0`` of ``u_control.u_readout_ram1``, and every group met hold at ff_n40C_1v95 in both modes, by 0.182 ns at least (``din0``
of ``u_control.u_latency_ram2``). Run top-14 gave 2.129 ns and 0.232 ns. Run top-10 gave 2.588 ns and 0.104 ns. In run top-7 the margin was missed at port 1 of ``u_control.u_latency_ram0`` by
its address (-0.063 ns), which the read address registered a cycle ahead has removed.
