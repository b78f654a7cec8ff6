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
block's insertion delay at each corner.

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
``mbist_fail`` as the interface specification says.

SRAM macro slack
----------------

The slack of every SRAM pin group in the table below comes from the flat timing of both levels (``scripts/flat_timing.sh``), which reads
the final netlists and SPEF of the top and the partition. Setup is taken at ss_100C_1v60 and hold at ff_n40C_1v95, in
func and mbist. A group into a macro is timed at its input pins. A group out of a macro (``dout0``, ``dout1``) is timed
by the worst path that starts at it, into the wrapper's capture registers. Every figure is an estimate, because the
SRAM Liberty is typical only and is derated by 10%. The specification (Budgets) requires 1.0 ns of setup slack into
and out of every SRAM in func. Tied pins carry no path.

.. include:: sram_slack.rst

The margin is missed at port 1 of ``u_control.u_latency_ram0``, the read port, by its address (-0.063 ns) and select
(0.128 ns). Every other group has over 1.0 ns in func, and every group meets hold at ff_n40C_1v95 in both modes, by
0.246 ns at least (``din0`` of ``u_control.u_latency_ram3`` in func).
