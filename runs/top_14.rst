top-14: SRAM channel taps split by width, ECO in sessions, on top-10's placement
=================================================================================

This run keeps top-10's placement, with the chains as top-10 stitched them, and takes it from clock tree synthesis
with the SRAM channel taps split by width (commit afb54b1) through routing and the ECO stage in its new form (commits
1001d91 and de8f373). It was built in a work folder of its own with the flow's own steps and eight threads, from a
copy of top-10's placed database, while the stitch changes of runs top-12 to top-16 were tried. Those changes were
taken back, so at the final commit the placement inputs equal top-10's and ``make`` builds this placement again. The
clock tree and global route ran with four threads, the detailed route and the ECO with eight. Its final files were
copied into the build folder for sign-off.

Clock tree and routing
----------------------

The clock script made 32 taps (28 in top-10). At global route the first nets below the SRAM taps had at most 0.19 pF
and 0.31 ns of slew, where top-10's routed net below the tap of the channel between latency RAMs 1 and 2 had 0.45 pF
and 0.72 ns. Global route ended at +0.04 ns with 53 antenna nets over the rule at its end, and detailed routing
ended without violations in 43 minutes.

ECO stage
---------

Each step is a session of its own. The repair runs on parasitics extracted with the kit's worst- and best-case rules,
the second step sizes up the drivers that are still over their limits once the repair's own nets are routed and
extracted, and the antenna repair adds diodes with every routed cell locked, in a session that has not routed before.

==============================  ==================  ==================  ==================  ==================
Flow's view, extracted          after routing       after the repair    after the sizing    top-10 after its
                                                                        and the diodes      ECO
==============================  ==================  ==================  ==================  ==================
worst setup, TNS                -0.65, -0.97 ns     -0.23, -0.23 ns     -0.20, -0.20 ns     -0.38, -0.46 ns
worst hold                      -0.01 ns            +0.05 ns            +0.05 ns            +0.04 ns
slew, capacitance misses        214, 3              155, 1              91, 1               187, 6
antenna nets                    \-                  \-                  35                  64 (sign-off)
==============================  ==================  ==================  ==================  ==================

The repair resized 36 cells and added 7 buffers. The sizing step sized the drivers of 22 of 40 nets. The antenna
repair found 438 nets at 90% of their ratios and added 847 diodes, and their route took 18 minutes (86 in top-10). Its
first form stopped on a port over its slew limit (``STA-0100 unsupported object type Port``), which commit de8f373
fixed, and the step was run again.

Sign-off
--------

The whole ``signoff run --record`` on this run's final database: ``SIGNOFF OPEN jet_trigger (not signed off): 27
passed; open: antenna, slack, electrical``. DRC, LVS, routing, IR drop, equivalence, gate simulation, the clock checks,
the port budgets and hold pass. A first whole run failed ``lvs`` and ``levels`` as well, because the partition's GDS,
rebuilt with the new stitch script, differs from the signed one in its time stamp (``no run of its own has judged this
GDS``). The partition's whole run on its rebuild gave SIGNOFF PASS with 28 passed, and the top's second run above
followed it.

==============================  ==============================  ==============================
Figure                          top-10                          top-14
==============================  ==============================  ==============================
setup at ss                     -0.340 ns (3 endpoints)         -0.163 ns (2)
hold at ff                      +0.013 ns                       +0.057 ns
slew misses at ss, tt           200, 40                         96, 12
capacitance misses              6                               1
antenna nets                    64                              35
DRC, LVS                        clean                           clean
cell area                       461,921 um2                     461,165 um2
==============================  ==============================  ==============================

The setup miss is the same chain 16 lockup connection as in top-10. The worst slews, 1.2 ns at ss, are
on a net from a ``clkbuf_16`` at (1,221, 1,053) um into the channel between latency RAMs 1 and 2, and on its diodes,
where the sizing step has no larger cell. The capacitance miss is latency RAM 2's ``dout0[10]`` (28.68 fF against
27.56).

The flat checks ran on the outputs of the first whole run (the same database) and the partition's sign-off of its
rebuild:

* flat timing: 121 passed, 2 failed. Insertion 5.480 ns at ss and 2.034 ns at ff (limit 6.0). Skew 0.662 ns at ss
  and 0.287 ns at ff (limit 0.7), where top-10 had 0.867 ns at ss. Arrivals at ss::

    note  clock arrival ss_100C_1v60 axi_clk: 610 pins, 4.836 to 5.138 ns
    note  clock arrival ss_100C_1v60 macros: 12 pins, 4.889 to 5.182 ns
    note  clock arrival ss_100C_1v60 top: 4701 pins, 4.817 to 5.412 ns
    note  clock arrival ss_100C_1v60 u_finder0: 2783 pins, 5.279 to 5.453 ns
    note  clock arrival ss_100C_1v60 u_finder3: 2783 pins, 5.306 to 5.480 ns

  Setup misses at ss in func and mbist, -0.187 ns over 13 endpoints: ``lane_valid[6]`` into
  ``u_input_stage.reference_sector`` at -0.187 ns, and recovery from the core reset synchronizer into
  ``u_finder3``'s ``valid_stage`` registers at -0.165 ns and into the output queue's registers at -0.085 to -0.115 ns.
  The reset reaches those registers through a chain of 26 repair buffers that runs through the top's reset
  loads, and top-10 met the same path into ``u_finder3`` by 0.064 ns only. Hold passes at ss and ff in every mode.
* partition budgets: 14 of 18 rows hold. The rows that fail are this recovery path into ``u_finder3``'s ``rst_n``.
* SRAM slack: every pin group over 1.0 ns in func at ss, the least 2.129 ns at readout RAM 1's ``din0``, and hold at
  ff by 0.232 ns at least (estimates).
* IR split: top 0.285%, partition 0.0074%, together 0.293% (VDD).
* scan shift: 20 of 20 chains on this run's netlist, 1,528 cycles.

The layout picture ``pictures/jet_trigger_final.png`` is this run's GDS, and ``pictures/jet_trigger_clocks.png`` the
flow's final image of its clock nets.
