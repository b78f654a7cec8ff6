# The flow itself runs with scan_en free, so that repair sees functional and shift paths together at the functional
# period. Sign-off names the mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set functional [expr {$mode ne "shift"}]
set divider {u_clock_root.u_divider_gate.u_gate}

# clocks
if {$functional} {
  create_clock -name clk -period 12.475 [get_ports clk]

  # The gate passes every other rising edge of clk, and each pulse keeps the width of a clk pulse. OpenSTA does not
  # finish a timing update with the gate's own clock pin as the source, so the source is the port.
  create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} [get_pins $divider/GCLK]
} else {
  create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
}
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OpenSTA leaves the clear-to-output arcs out unless told. Both synchronized resets reach registers and ports of the
# other domain through such arcs, so the assertion is timed like any other path.
set ::sta_preset_clear_arcs_enabled 1

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# test modes
set collar_select [get_pins {u_control.u_*_ram*.mbist_select$*/Q}]
if {$functional} {
  # the clock mux passes clk and the divider gate obeys its enable
  set_case_analysis 0 [get_ports test_mode]

  # the tester holds scan_clk low outside shift
  set_case_analysis 0 [get_ports scan_clk]
}
if {$mode in {func mbist}} {
  # capture: every scan flop takes its data input
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "func"} {
  # The collars pass the function's ports to the macros. Timing the MBIST inputs here as well would hold them to the
  # functional macro margin, which the specification sets for the function only.
  set_case_analysis 0 $collar_select
}
# In mbist the select is left free. It switches at speed at both ends of a test, and the clk edge after each switch
# writes the macros through the side that it has just chosen, so its own paths into the collars are timed here.
if {$functional} {
  # A lockup latch drives only the scan data pin of the first flop after a change of clock, which a scan enable of 0
  # deselects, and the flop's Liberty checks setup on that pin whatever its scan enable. Its setup is therefore timed
  # in shift mode only. Here it would be held to half an axi_clk pulse across the die (run top-14, -0.163 ns).
  set lockups [get_cells -quiet scan_lockup_*]
  if {[llength $lockups] > 0} {
    set_false_path -setup -from $lockups
  }
}
if {$mode eq "shift"} {
  # shift: the clock mux passes scan_clk, every clock gate is held open and every scan flop takes its scan input
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]

  # Both resets are held released while the chains shift, and in test mode they bypass their synchronizers.
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports axi_rst_n]

  # the clock mux leaves clk out in test mode
  set_case_analysis 0 [get_ports clk]
}

# The SRAM input tables end at 0.04 ns, which no driver meets at the slow corner. The flow's copy of their Liberty
# drops that pin limit. OpenSTA takes no limit on a pin, so this one holds every pin of the design.
set_max_transition 0.6 [current_design]

# ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {$functional} {
  set core [at_mean_arrival clk]
  set axi [at_mean_arrival axi_clk]
} else {
  set core [at_mean_arrival scan_clk]
  set axi $core
}

# lanes
set_input_delay {*}$core -max 5.6 [get_ports {lane_*}]
set_input_delay {*}$core -min 0.0 [get_ports {lane_*}]

# candidates
set_output_delay {*}$core -max 6.2 [get_ports {cand_*}]
set_output_delay {*}$core -min 0.0 [get_ports {cand_*}]

# accept and readout
set_input_delay {*}$core -max 6.8 [get_ports trig_accept]
set_input_delay {*}$core -min 0.0 [get_ports trig_accept]
set_input_delay {*}$core -max 5.0 [get_ports ro_ready]
set_input_delay {*}$core -min 0.0 [get_ports ro_ready]
set_output_delay {*}$core -max 5.0 [get_ports {ro_data[*] ro_valid ro_last}]
set_output_delay {*}$core -min 0.0 [get_ports {ro_data[*] ro_valid ro_last}]

# axi4-lite, against axi_clk, and the phase that the master needs to find its edges
set_input_delay {*}$axi -max 12.5 [get_ports {s_axi_*} -filter "direction == input"]
set_input_delay {*}$axi -min 0.0 [get_ports {s_axi_*} -filter "direction == input"]
set_output_delay {*}$axi -max 12.5 [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$axi -min 0.0 [get_ports {s_axi_*} -filter "direction == output"]
set_output_delay {*}$core -max 6.2 [get_ports axi_phase]
set_output_delay {*}$core -min 0.0 [get_ports axi_phase]

# mbist status
set_output_delay {*}$core -max 5.0 [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail[*]}]

# scan
if {$functional} {
  set scan_budget 5.0
} else {
  set scan_budget 10.0
}
# Sign-off holds scan_en constant in every mode. The flow times it so that repair sees the shift paths, with a budget
# of 2.0 ns because the tester sets it long before a capture edge. At 6.0 ns, repair after the tree looped on the
# scan enable tree across the die (-1.5 ns) without end.
if {$mode eq "flow"} {
  set_input_delay {*}$core -max 2.0 [get_ports scan_en]
  set_input_delay {*}$core -min 0.0 [get_ports scan_en]
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# The resets and mbist_start are asynchronous and each enters a synchronizer. The bound keeps the wire from the pin
# to its first stage short, and hold has no meaning there. The input delay only gives the paths a clock, so that the
# bound applies to them. It has no reference pin, whose clock arrival would otherwise count against the bound once
# the tree is built.
if {$functional} {
  set asynchronous [get_ports {rst_n axi_rst_n mbist_start}]
} else {
  set asynchronous [get_ports mbist_start]
}
set_input_delay {*}[lrange $core 0 1] 0.0 $asynchronous
set_max_delay -ignore_clock_latency 6.0 -from $asynchronous
set_false_path -hold -from $asynchronous

# A register that a synchronized reset clears holds its output while that reset is asserted, whatever its data input
# does. A path from the reset through one such register's clear into the data input of another that the same reset
# clears therefore changes no register, and is false. Every other path through a clear, into registers of the other
# domain, registers without a reset, the macros and the ports, stays timed. The flat timing checks the premise, that
# the assertion reaches every clear pin before the next edge of its register's clock.
proc reset_cleared_registers {source} {
  set registers {}
  set pending [get_pins -of_objects $source -filter "direction == output"]
  set visited {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending pin]
    foreach load [sta::net_load_pins [get_nets -of_objects $pin]] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[get_property $load lib_pin_name] in {RESET_B SET_B}} {
        lappend registers $cell
      } elseif {![dict exists $::reset_stops $name] && ![dict exists $visited $name]
          && ![regexp {sky130_sram_|jet_finder|__s?dlclkp} [get_property $cell ref_name]]} {
        dict set visited $name 1
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return $registers
}
# The scan swap at the floorplan makes every flop anew, which would leave these exceptions empty, so they are set once
# the tree is built.
if {$functional && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set ::reset_stops {}
  foreach register [all_registers -cells] {
    dict set ::reset_stops [get_full_name $register] 1
  }
  foreach source [all_registers -cells] {
    if {![string match u_reset_control.* [get_full_name $source]]} {
      continue
    }
    set cleared [reset_cleared_registers $source]
    if {[llength $cleared] == 0} {
      continue
    }
    set clears {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cleared -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name in {RESET_B SET_B}} {
        lappend clears $pin
      } elseif {$name ne "CLK"} {
        lappend data_pins $pin
      }
    }
    set_false_path -from $source -through $clears -to $data_pins
  }
  unset ::reset_stops
}
