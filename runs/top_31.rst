top-31: a select register in each collar
========================================

The top from synthesis, fourteen threads, with the files of commit 51fe372: top-30's, with each SRAM collar holding
its own select register, kept apart in synthesis (six ``mbist_select`` registers in the netlist). The partition is
finder-10's. The ECO, the finish and the sign-off ran to the end.

Clock tree and global route
---------------------------

::

    clock attach: balancing round 3, 103 delay cells, 579 leaf groups from 5.001 ns (...g_mask\[2\].u_mask_gate.gated_clk) to 5.270 ns (clock_branch_u_finder3_net)
    clock attach: 1035 clock delay cells, target 5.200 ns

Global route ended without overflow, and without the congestion that top-30's antenna step left in the channel between
latency RAMs 1 and 2. The flow read -0.45 ns of setup and -0.35 ns of hold there. The hold miss is a scan shift path
between two capture registers of latency RAM 2 on different taps of the SRAM column, whose clocks differed by 1.6 ns
with global route parasitics: the capture side passes the tap ``sram_row1_0``, whose legs took 0.69 and 0.60 ns, and
a ``clkdlybuf4s50`` of 1.15 ns, where the balancing at clock tree synthesis counted 0.95 ns. Hold is repaired in the
ECO.

Detailed route and the routed database
--------------------------------------

Detailed route ended clean after 22 passes in 22 minutes. On the routed database with its extracted parasitics (the
flow's constraints, in which the collar selects are free as in mbist)::

    u_control.u_accept_queue.outstanding[6]$_DFF_PN0_/D   15.95   16.47   -0.52 (VIOLATED)
    u_input_stage.reference_sector$_DFF_PN0_/D            16.071  14.629   1.442 (MET)
    u_control.u_latency_ram0.u_macro/addr1[8]            16.728  11.101   5.628 (MET)   least path from a collar select

==========================================  ==================  ==================  ==================
Routed, before the ECO, at ss               top-28              top-29              top-31
==========================================  ==================  ==================  ==================
setup (flow's report)                       -0.41 ns            -0.64 ns            -0.58 ns
total negative slack                        -3.61 ns            -13.23 ns           -5.61 ns
hold (flow's report)                        -0.02 ns            +0.03 ns            -0.45 ns
pins over the slew limit                    47                  68                  41
``reference_sector``                        -0.415 ns           +1.437 ns           +1.442 ns
least path through a collar select          \-                  -0.643 ns           +5.628 ns
==========================================  ==================  ==================  ==================

The worst path into the outstanding count is no longer the one from ``ro_ready``. It starts at the AXI reset's
register and runs through the clear of ``start_request`` into the count's incrementer, whose carry passes six
``ha_1`` cells (2.7 ns). The worst ``axi_clk`` endpoint is ``s_axi_rdata[0]`` at -0.58 ns. Both are the kind of path
that the ECO's repair closed in top-28.

ECO
---

The repair session ended at +0.013 ns in its own view (``ro_data[26]``) and +0.052 ns of hold, and its route ended
clean after 22 passes. Extracted again, the repaired database read -0.32 ns of setup, a total of -0.55 ns, +0.05 ns of
hold and 65 slew pins (top-28 at the same step: -0.09 ns, -0.11 ns, +0.05 ns and 51). The four endpoints left are
``ro_data`` ports, and the worst runs from the core reset's last stage through the clear of the output queue's
``head[0]`` and the readout mux to the pin::

    5.819 v u_reset_control.core_delay_n[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
    8.869 v u_control.u_output_queue.head[0]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    12.568 ^ ro_data[26] (out)
    -5.000   12.246   output external delay
    -0.322   slack (VIOLATED)

The path is real: if the clear reached ``head`` before an edge and ``ro_valid``'s clear came after it, the receiver
would take a valid beat with another word's data. ``ro_valid`` is cleared with the reset, so a ``head`` cleared at the
next ``clk`` edge instead, as the write pointer and the collar selects are, would take the path out without changing
what the receiver sees. Commit c3c33d6 makes that change after this run, so top-31 does not have it.

The sizing step's new repeaters took the AXI read data, ``axi_phase`` and four scan outputs up the input band and
along the north channel, and three candidate outputs along the east strip::

    eco: s_axi_rdata[9] repeated at (760, 2890) (401, 2871) (401, 2483), 0 loads and 1 ports
    eco: 26 nets over the slew limit split by a repeater, 2 left as routed

Its route ended clean, and so did the antenna step's: the flow's check found no net over the rule. The flow's last
report read -0.49 ns, hold -0.00 ns, 13 slew pins and 3 capacitance pins.

Sign-off
--------

``signoff run signoff/jet_trigger.toml --record``, with the partition's sign-off outputs of finder-10::

    SIGNOFF FAIL jet_trigger (not signed off): 25 passed; failed: antenna, clocks, levels; open: slack, electrical; not applicable: frozen, rebuilt, faults, record

========================================  ==========================  ==========================
Sign-off item                             top-28                      top-31
========================================  ==========================  ==========================
setup at ss                               -0.163 ns, sector register  -0.362 ns, ``ro_data[26]``
hold at ff                                +0.057 ns                   +0.049 ns
nets over the antenna rule                1                           0
slew pins at ss / capacitance pins        20 / 0                      13 / 3
clock slew at tt                          pass                        6 pins, 160.89 ps (150)
DRC, LVS, IR, grid, equivalence, bench    pass                        pass
cell area                                 454,640 um2                 458,670 um2
========================================  ==========================  ==========================

The antenna check fails only on its pending row, which names a net that this layout no longer breaks. ``levels``
fails because the partition's sign-off outputs are finder-10's, older than the top's RTL changes; ``make signoff``
runs the partition's sign-off again. The setup miss is the readout head's clear (five ``ro_data`` ports, -0.714 ns in
all), which commit c3c33d6 takes out. The clock slew miss is at ``u_reset_control.axi_retimed_n`` and five other
clock pins at tt. The capacitance misses are SRAM read data outputs (latency RAM 2 ``dout0[11]`` at 37.47 fF against
27.56 fF), and the worst slew pin is an antenna buffer's input (0.866 ns). The record of figures was written to this
run's own folder and not committed, since top-28's stays the reference.

Flat timing
-----------

``scripts/flat_timing.sh`` on this run's sign-off outputs: 143 passed, 6 failed.

========================================  ==========================  ==========================
Item                                      top-28                      top-31
========================================  ==========================  ==========================
setup at ss, func and mbist               -0.411 ns                   -0.224 ns, ``ro_data[26]``
hold at ff                                pass                        +0.049 ns
insertion at ss                           5.533 ns                    6.533 ns (FAIL)
skew at ss / ff                           0.779 / 0.3 ns              1.622 / 0.607 ns
``collar_select`` setup / hold            3.526 / 0.501 ns            5.643 / 0.173 ns
``reset_clear`` setup                     +0.241 ns                   -0.224 ns (the head's path)
``reset_assertion``                       6.933 ns                    7.057 ns
SRAM margin in func (estimate)            1.124 ns                    2.187 ns
========================================  ==========================  ==========================

Every partition register lies between 5.117 and 5.470 ns at ss, and the top's between 4.943 and 6.533 ns. The latest
are the port 0 capture registers of latency RAM 2, on the leaf group that global route had already shown late: the tap
``sram_row1_0`` and a ``clkdlybuf4s50`` that the balancing at clock tree synthesis counted at 0.95 ns. The cause of that
group is one delay cell chosen on placement parasitics for a leg that routing made longer, and the flow's own
balancing did not see it again after the tree. Re-balancing
the leaves on the routed parasitics in the ECO, or a delay cell chosen with a margin for the SRAM column's legs, is the
next step.

.. figure:: pictures/jet_trigger_top31_density.png

   Cell density of top-31's final database (``make image LEVEL=jet_trigger REPORT_STAGE=6_final``, scaled down): the
   input band at the west, the partition column, the merge band and the SRAM column, with latency RAM 0 at the south.
   The scan shift through both final netlists passes (``shift: 20 of 20 chains pass after 1529 cycles``, chain 19
   the longest at 1,329 flops), and so does the four-state simulation at commit 51fe372. The hand-off views and the
   flat timing's bad-input run were not made from this layout.
