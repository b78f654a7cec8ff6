set step $::env(HANDOFF_STEP)
set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_ODB)

# libraries and sign-off parasitics of each corner
if {$step in {sdc liberty}} {
  set corners $::env(HANDOFF_CORNERS)
  define_corners {*}$corners
  foreach corner $corners {
    foreach library $::env(HANDOFF_LIBERTY_$corner) {
      read_liberty -corner $corner $library
    }
    read_spef -corner $corner $::env(HANDOFF_SPEF_DIR)/$corner.spef
  }
}

# Constraints of one mode at one corner, as sign-off reads them. The port budgets refer to the register nearest the
# corner's mean clock arrival, which is another register at each corner.
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  source $::env(HANDOFF_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  set sdc_file $out/${design}_${mode}_[lindex $corners 0].sdc
  write_sdc -no_timestamp $sdc_file

  # The SRAM derates come out once for each loaded library, under the names of the flow's run-time copies. They are
  # written back once, for the cell in any library, as the constraints give them.
  set sdc [open $sdc_file]
  set lines [split [read $sdc] \n]
  close $sdc
  set written {}
  set derates {}
  foreach line $lines {
    if {[regsub {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line]} {
      if {$line in $derates} {
        continue
      }
      lappend derates $line
    }
    lappend written $line
  }
  set sdc [open $sdc_file w]
  puts -nonewline $sdc [join $written \n]
  close $sdc
}

# Timing model of one corner, in a session of its own: with several corners loaded, the fast model would get the slow
# corner's clock-to-output and hide hold misses. It is timed from the function's hand-off constraints without port
# drivers, port loads and the 5% derate, because the chip applies its own to the model's arcs, and a driving cell
# would be counted into every arc. The SRAMs' own derate stays, since it stands for their typical-only view.
if {$step eq "liberty"} {
  set corner [lindex $corners 0]
  set constraints [open $out/${design}_func_$corner.sdc]
  set commands [split [regsub -all {\\\n} [read $constraints] " "] \n]
  close $constraints
  set kept {}
  set dropped 0
  foreach command $commands {
    if {[regexp {^set_driving_cell } $command] || [regexp {^set_load .*get_ports} $command] ||
        ([regexp {^set_timing_derate } $command] && ![regexp {get_lib_cells} $command])} {
      incr dropped
      continue
    }
    lappend kept $command
  }
  puts "handoff: $dropped port and derate commands left out of the model's constraints"
  set model_constraints $::env(HANDOFF_WORK)/${design}_${corner}_model.sdc
  set file [open $model_constraints w]
  puts $file [join $kept \n]
  close $file

  read_sdc $model_constraints
  set_clock_latency -source 0 [all_clocks]

  # A port path through an SRAM would make the model's arc rest on the SRAM's typical-only view.
  set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram_*"]
  if {[llength $srams] > 0} {
    set sram_pins [get_pins -of_objects $srams]
    set inward [find_timing_paths -from [all_inputs] -through $sram_pins -group_path_count 1]
    set outward [find_timing_paths -through $sram_pins -to [all_outputs] -group_path_count 1]
    puts "handoff: [llength $inward] input and [llength $outward] output path groups pass an SRAM at $corner"
  }
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
}

# Abstract LEF, with the antenna gate area that each input drives inside
if {$step eq "lef"} {
  set lef_file $out/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  # The abstract has no antenna values, so a router above would take a wire into the block as unprotected by any gate
  # and unseen. Each input pin gets the gate area of the cells that it drives inside, summed from the cell LEF.
  set gate_area [dict create]
  set cell_lef [open $::env(HANDOFF_CELL_LEF)]
  while {[gets $cell_lef line] >= 0} {
    if {[regexp {^MACRO (\S+)} $line -> master]} {
      set pin ""
    } elseif {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
      dict set gate_area $master/$pin $area
    }
  }
  close $cell_lef

  # Inputs that the block leaves unread (the low AXI4-Lite address bits, the protection bits) reach no gate and get
  # no area.
  set pin_area [dict create]
  set unread {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set area 0.0
    set sinks 0
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
          incr sinks
          if {[dict exists $gate_area $key]} {
            set area [expr {$area + [dict get $gate_area $key]}]
          }
        }
      }
    }
    if {$sinks == 0} {
      lappend unread [$bterm getName]
      continue
    }
    if {$area == 0.0} {
      error "write_handoff: input [$bterm getName] drives no gate with an antenna area"
    }
    dict set pin_area [$bterm getName] $area
  }

  set lef [open $lef_file]
  set lines [split [read $lef] \n]
  close $lef
  set edited {}
  set marked 0
  foreach line $lines {
    lappend edited $line
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+DIRECTION INPUT ;} $line] && [dict exists $pin_area $pin]} {
      lappend edited [format "    ANTENNAGATEAREA %.4f ;" [dict get $pin_area $pin]]
      incr marked
    }
  }
  puts "handoff: antenna gate area on $marked input pins, none on [llength $unread] unread ([join $unread])"
  if {$marked != [dict size $pin_area]} {
    error "write_handoff: antenna areas written on $marked of [dict size $pin_area] input pins"
  }
  set lef [open $lef_file w]
  puts -nonewline $lef [join $edited \n]
  close $lef
}
