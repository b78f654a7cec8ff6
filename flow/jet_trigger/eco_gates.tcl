# A configuration word's clock gate stands at the first level of the axi_clk tree, about 2.5 ns after the clock pin, and
# its gated branches each carry a delay cell that brings the word's registers to the common target. Its enable comes
# from the AXI write strobe, which has 12.45 ns after the port's input delay to reach the gate across the die, and
# for the words of lanes 0 and 1 it missed by up to 0.46 ns at ss in run top-36 (0.22 ns in top-33). A gate whose
# enable has less than 0.3 ns of setup slack therefore takes one delay cell ahead of its clock pin, and each of its
# branches gives up one delay cell of the same master, so the registers behind it keep their arrival.
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] ||
      ![string match u_control.u_registers.* [$inst getName]]} {
    continue
  }
  set enable [get_pins "[$inst getName]/GATE"]
  set slack [get_property $enable slack_max]
  if {$slack eq "" || $slack >= 0.3} {
    continue
  }

  # the first delay cell on every branch below the gate's root buffer
  set root [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![is_buffer [lindex $loads 0]]} {
    puts "eco: clock gate [$inst getName] has [format %.3f $slack] ns on its enable and no single root buffer, left"
    continue
  }
  set branches [[[lindex $loads 0] findITerm X] getNet]
  set cells {}
  foreach iterm [$branches getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend cells [$iterm getInst]
    }
  }
  set masters [lsort -unique [lmap cell $cells { [$cell getMaster] getName }]]
  if {[llength $masters] != 1 || ![string match clock_delay_* [[lindex $cells 0] getName]] ||
      [llength [lsearch -all -not -glob [lmap cell $cells { $cell getName }] clock_delay_*]] > 0} {
    puts "eco: clock gate [$inst getName] has [format %.3f $slack] ns on its enable and no delay cell on each branch, left"
    continue
  }

  # one delay cell ahead of the gate
  set clock_pin [$inst findITerm CLK]
  lassign [location_of $inst] gate_x gate_y
  set delayed [add_buffer [lindex $masters 0] [free_name clock_gate_delay] [$clock_pin getNet] $gate_x $gate_y]
  $clock_pin disconnect
  $clock_pin connect $delayed

  # and one fewer on each branch
  foreach cell $cells {
    set output [[$cell findITerm X] getNet]
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      if {$load eq $cell} {
        continue
      }
      if {[is_diode $load]} {
        odb::dbInst_destroy $load
      } else {
        $iterm disconnect
        $iterm connect $branches
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  lappend ::eco_edited_nets [$branches getName]
  puts "eco: clock gate [$inst getName] had [format %.3f $slack] ns on its enable, a [lindex $masters 0] moved ahead\
    of it from its [llength $cells] branches"
  incr gates_moved
}
puts "eco: $gates_moved clock gates given a later clock"
