# The flow itself runs with scan_en free, so that repair sees functional and shift paths together at the functional
# period. Sign-off names the mode.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clock
if {$mode eq "shift"} {
  set clock scan_clk
  create_clock -name scan_clk -period 50.0 [get_ports clk]
} else {
  set clock clk
  create_clock -name clk -period 12.475 [get_ports clk]
}
set_clock_uncertainty -setup 0.37 [get_clocks $clock]
set_clock_uncertainty -hold 0.05 [get_clocks $clock]

# Abstract views are written without derates, port drivers and loads, because the top applies its own to the view's
# arcs, and write_timing_model would otherwise count the clock driver into every arc.
set view [info exists ::env(PARTITION_VIEW)]

# on-chip variation
if {!$view} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}

# test modes
if {$mode eq "func"} {
  # functional capture: every scan flop takes its data input
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
}

# ports
if {!$view} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
  set_load 0.010 [all_inputs]
  set_load 0.010 [all_outputs]
}

# port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock]

# grid, from the top's masked grid registers
set grid_inputs [get_ports {grid_tower[*] grid_valid}]
set_input_delay {*}$outside -max 8.0 $grid_inputs
set_input_delay {*}$outside -min 0.0 $grid_inputs

# thresholds and index, from the top's configuration
set static_inputs [get_ports {seed_threshold[*] partition_index[*]}]
set_input_delay {*}$outside -max 8.0 $static_inputs
set_input_delay {*}$outside -min 0.0 $static_inputs

# synchronized reset from the top
set_input_delay {*}$outside -max 8.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# OpenSTA leaves the clear-to-output arcs out unless told, so the reset's assertion through the valid pipeline would
# go untimed.
set ::sta_preset_clear_arcs_enabled 1

# candidates, to the top's list capture registers
set candidate_outputs [get_ports {cand_sum[*] cand_position[*] cand_valid}]
set_output_delay {*}$outside -max 8.0 $candidate_outputs
set_output_delay {*}$outside -min 0.0 $candidate_outputs

# The reset reaches cand_valid only through the clear of the last valid stage. The top captures it in its list valid
# register, which the same reset clears, and the whole path is timed there across both levels. Against the two port
# budgets (16 ns) it cannot be met.
set_false_path -from [get_ports rst_n] -to [get_ports cand_valid]

# scan
if {$mode eq "shift"} {
  set scan_budget 20.0
} else {
  set scan_budget 8.0
}
set_input_delay {*}$outside -max 6.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
