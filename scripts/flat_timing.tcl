set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set out $::env(FLAT_OUT)
set failures 0

proc verdict {name ok text} {
  global failures
  if {$ok} {
    puts "pass  $name  $text"
  } else {
    puts "FAIL  $name  $text"
    incr failures
  }
}

proc ns {value} {
  format %.3f $value
}

# the first few names of a list, for a verdict's text
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 4]])"
}

# Messages that a command prints go into a string, so that they can be counted.
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# libraries of the corner
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}

# netlists of both levels, the partition from its own layout
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design jet_trigger

set partitions [get_cells -filter "ref_name == jet_finder"]
set linked 0
foreach partition $partitions {
  if {[get_property $partition is_hierarchical]} {
    incr linked
  }
}
verdict partitions/$corner [expr {[llength $partitions] == 4 && $linked == 4}] \
  "[llength $partitions] instances of jet_finder, $linked linked to its netlist"

# Only the kit's physical cells (taps) may lack a Liberty view.
set unknown {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0"] {
  set master [get_property $cell ref_name]
  if {![dict exists $unknown $master] && [llength [get_lib_cells -quiet */$master]] == 0} {
    dict set unknown $master 1
  }
}
set unknown [lsearch -all -inline -not [dict keys $unknown] sky130_fd_sc_hd__*]
verdict black_boxes/$corner [expr {[llength $unknown] == 0}] "[llength $unknown] cells without a timing view[examples $unknown]"

# parasitics of the top, and the partition's under each instance
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts "note  the top has no SPEF in this run, so its nets carry pin loads only"
} else {
  set messages [captured {read_spef $::env(FLAT_TOP_SPEF)}]
  set warnings [regexp -all -line {^Warning} $messages]
  verdict spef_read/top/$corner [expr {$warnings == 0}] "$warnings reader warnings[examples [lrange [split $messages \n] 0 0]]"
}
foreach partition $partitions {
  set name [get_full_name $partition]
  set messages [captured {read_spef -path $name $::env(FLAT_PARTITION_SPEF)}]
  set warnings [regexp -all -line {^Warning} $messages]
  verdict spef_read/$name/$corner [expr {$warnings == 0}] "$warnings reader warnings[examples [lrange [split $messages \n] 0 0]]"
}

# A driver with no load (a tie cell's spare output, a clock tree's dummy load) has no net in the SPEF.
set report [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set unannotated {}
set unloaded 0
set partial {}
foreach line [split $report \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial"} {
      lappend partial $driver
      continue
    }
    set pin [get_pins -quiet $driver]
    if {[llength $pin] == 0} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net in {{} NULL} || [llength [sta::net_load_pins $net]] == 0} {
      incr unloaded
    } else {
      lappend unannotated $driver
    }
  } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "unread line in the annotation report: $line"
  }
}
verdict annotation/$corner [expr {[llength $unannotated] == 0 && [llength $partial] == 0}] \
  "[llength $unannotated] loaded drivers unannotated[examples $unannotated], [llength $partial] partly annotated[examples $partial], $unloaded without load"

# constraints of the mode, with the clocks propagated as after the tree
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
set checks hold
if {$::env(FLAT_ROLE) eq "slow"} {
  set checks {setup hold}
}
foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  verdict $check/$mode/$corner [expr {$worst >= 0.0}] "wns [ns $worst] tns [ns $total] violating endpoints $violating"
  report_checks -path_delay $side -group_path_count 5 -format end -digits 3
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -fields {slew cap input_pin fanout} \
    -digits 3 > $out/$check.rpt
}

# Paths from the reset synchronizers through the clear pins of the registers that they reset, to the registers and
# ports that sample those registers. They exist only with the clear arcs enabled. Recovery and removal end at the clear
# pins themselves and are judged with the rest above.
if {$mode in {func mbist}} {
  set clear_pins [concat [get_pins -hierarchical -quiet -filter "lib_pin_name == RESET_B"] \
    [get_pins -hierarchical -quiet -filter "lib_pin_name == SET_B"]]
  set sources {}
  foreach cell [all_registers -cells] {
    if {[string match u_reset_control.* [get_full_name $cell]]} {
      lappend sources $cell
    }
  }
  foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set worst ""
    set worst_path ""
    set endpoints 0
    set paths [find_timing_paths -from $sources -through $clear_pins -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint lib_pin_name] in {RESET_B SET_B}} {
        continue
      }
      incr endpoints
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_path "[get_full_name [get_property $path startpoint]] to [get_full_name $endpoint]"
      }
    }
    if {$worst eq ""} {
      verdict reset_clear/$check/$mode/$corner 0 "no path from a reset synchronizer through a clear pin is timed"
    } else {
      verdict reset_clear/$check/$mode/$corner [expr {$worst >= 0.0}] \
        "$endpoints endpoints, worst slack [ns $worst] ns from $worst_path"
    }
  }
}

# The constraints take paths from a reset through one cleared register into another that the same reset clears as
# false, because the second is held by its clear. That needs the assertion at every clear pin before the next edge of
# the register's clock, which is checked here at the slow corner.
if {$mode in {func mbist} && $::env(FLAT_ROLE) eq "slow"} {
  set ::reset_stops {}
  foreach register [all_registers -cells] {
    dict set ::reset_stops [get_full_name $register] 1
  }
  set counted 0
  set late {}
  set worst ""
  set worst_pin ""
  foreach source $sources {
    foreach register [reset_cleared_registers $source] {
      foreach clear [get_pins -of_objects $register -filter "direction == input"] {
        if {[get_property $clear lib_pin_name] ni {RESET_B SET_B}} {
          continue
        }
        set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
        set clocks [get_property $clock_pin clocks]
        set arrival [get_property $clear arrival_max_fall]
        set edge [get_property $clock_pin arrival_min_rise]
        if {[llength $clocks] == 0 || $arrival eq "" || $edge eq ""} {
          lappend late "[get_full_name $clear] (not timed)"
          continue
        }
        incr counted
        set slack [expr {[get_property [lindex $clocks 0] period] + $edge - $arrival}]
        if {$slack < 0.0} {
          lappend late [get_full_name $clear]
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name $clear]
        }
      }
    }
  }
  unset ::reset_stops
  if {$worst eq ""} {
    verdict reset_assertion/$mode/$corner 0 "no clear pin of a register that a synchronized reset clears was found"
  } else {
    verdict reset_assertion/$mode/$corner [expr {[llength $late] == 0}] \
      "$counted clear pins, least margin [ns $worst] ns to the next clock edge at $worst_pin, [llength $late] late[examples $late]"
  }
}

# The collar selects switch at speed at both ends of a test. Their paths through the collar muxes into the macros are
# held to the macro margin of 1.0 ns at the slow corner.
if {$mode eq "mbist"} {
  set select [get_cells -quiet {u_control.u_*_ram*.mbist_select$*}]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set macro_name [get_full_name $macro]
    set inputs [get_pins -of_objects $macro -filter "direction == input"]
    foreach check $checks {
      set side [dict get {setup max hold min} $check]
      set limit [dict get {setup 1.0 hold 0.0} $check]
      set worst ""
      set worst_pin ""
      set endpoints 0
      if {[llength $select] > 0} {
        set paths [find_timing_paths -from $select -to $inputs -path_delay $side -group_path_count 1000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $paths {
          incr endpoints
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_property [get_property $path endpoint] lib_pin_name]
          }
        }
      }
      if {$worst eq ""} {
        verdict collar_select/$check/$macro_name/$corner 0 "no path from a collar select into the macro is timed"
      } else {
        verdict collar_select/$check/$macro_name/$corner [expr {$worst >= $limit}] \
          "$endpoints pins, worst slack [ns $worst] ns (estimate) at $worst_pin, limit $limit"
      }
    }
  }
}

# unconstrained endpoints inside the partitions
set report [captured {check_setup -verbose -unconstrained_endpoints}]
set inside {}
set outside 0
foreach line [split $report \n] {
  if {[regexp {^  (\S+)$} $line -> endpoint]} {
    if {[string match u_finder* $endpoint]} {
      lappend inside $endpoint
    } else {
      incr outside
    }
  } elseif {![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $line] && [string trim $line] ne ""} {
    error "unread line in the setup check: $line"
  }
}
verdict unconstrained/$mode/$corner [expr {[llength $inside] == 0}] \
  "[llength $inside] inside the partitions[examples $inside], $outside at the top"

# clock insertion and skew over every flop and SRAM clock pin of both levels
if {$mode eq "func"} {
  set arrivals {}
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set late [get_property $pin arrival_max_rise]
    set clocks [get_property $pin clocks]
    if {$late eq "" || [llength $clocks] == 0} {
      lappend unclocked $name
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sky130_sram_* $master]} {
      set group macros
    } elseif {[regexp {^(u_finder\d+)/} $name -> instance]} {
      set group $instance
    } elseif {$clock eq "axi_clk"} {
      set group axi_clk
    } else {
      set group top
    }
    lappend arrivals [list $late $name $group]
  }
  verdict clock_reach/$corner [expr {[llength $unclocked] == 0 && [llength $arrivals] > 0}] \
    "[llength $arrivals] clock pins timed, [llength $unclocked] without a clock[examples $unclocked]"

  set sorted [lsort -real -index 0 $arrivals]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  foreach group [lsort -unique [lmap arrival $arrivals {lindex $arrival 2}]] {
    set members [lsearch -all -inline -index 2 $sorted $group]
    puts "note  clock arrival $corner $group: [llength $members] pins, [ns [lindex $members 0 0]] to [ns [lindex $members end 0]] ns"
  }
  puts "note  axi_clk registers are timed from the clk port through the divider gate and count with the clk registers"
  verdict insertion/$corner [expr {$latest <= 6.0}] "latest [ns $latest] ns at $latest_pin, limit 6.0"
  verdict skew/$corner [expr {$latest - $earliest <= 0.7}] \
    "[ns [expr {$latest - $earliest}]] ns from [ns $earliest] at $earliest_pin to [ns $latest] at $latest_pin, limit 0.7"
}

# setup slack of every SRAM pin group in the function at the slow corner
if {$mode eq "func" && $::env(FLAT_ROLE) eq "slow"} {
  set table [open $::env(FLAT_SRAM_TABLE) w]
  puts $table "SRAM setup slack in ns, func mode, $corner. Estimates: the SRAM Liberty is typical only, derated by 10%."
  puts $table [format "%-36s %-7s %5s %8s  %s" macro pins count slack "worst pin"]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set macro_name [get_full_name $macro]
    set groups {}
    foreach pin [get_pins -of_objects $macro] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
      if {$port in {clk0 clk1}} {
        continue
      }
      dict lappend groups $port $pin
    }
    foreach port [lsort [dict keys $groups]] {
      set worst ""
      set worst_pin ""
      set tied 0
      set untimed {}
      foreach pin [dict get $groups $port] {
        set slack [get_property $pin slack_max]
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
          incr tied
        } elseif {$slack eq "" || $slack > 1e20} {
          lappend untimed [get_full_name $pin]
        } elseif {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_property $pin lib_pin_name]
        }
      }
      # a group tied to a constant has no path to time
      set count [llength [dict get $groups $port]]
      if {$tied == $count} {
        set shown tied
        set ok 1
      } elseif {$worst eq ""} {
        set shown none
        set ok 0
      } else {
        set shown [ns $worst]
        set ok [expr {$worst >= 1.0 && [llength $untimed] == 0}]
      }
      puts $table [format "%-36s %-7s %5d %8s  %s" $macro_name $port $count $shown $worst_pin]
      verdict sram/$macro_name/$port $ok \
        "slack $shown ns (estimate) at $worst_pin, $tied tied, [llength $untimed] untimed[examples $untimed], limit 1.0"
    }
  }
  close $table
}

# Worst slack of every SRAM pin group in the function and MBIST, setup at the slow corner and hold at both, for the
# macro slack table of the integration notes. The pins into a macro are endpoints, and the slack of a data output is
# that of the worst path starting there.
if {$mode in {func mbist}} {
  set sides min
  if {$::env(FLAT_ROLE) eq "slow"} {
    set sides {max min}
  }
  set table [open $out/sram_pins.txt w]
  puts $table [join {macro group direction pins check tied untimed slack worst_pin} \t]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] {
    set groups {}
    foreach pin [get_pins -of_objects $macro] {
      set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
      if {$port ni {clk0 clk1}} {
        dict lappend groups $port $pin
      }
    }
    foreach port [lsort [dict keys $groups]] {
      set pins [dict get $groups $port]
      set direction [get_property [lindex $pins 0] direction]
      foreach side $sides {
        set worst ""
        set worst_pin ""
        set tied 0
        set untimed 0
        foreach pin $pins {
          set slack [get_property $pin slack_$side]
          if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            incr tied
          } elseif {$slack eq "" || abs($slack) > 1e20} {
            incr untimed
          } elseif {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_property $pin lib_pin_name]
          }
        }
        if {$worst ne ""} {
          set worst [ns $worst]
        }
        set check [dict get {max setup min hold} $side]
        set fields [list [get_full_name $macro] $port $direction [llength $pins]]
        lappend fields $check $tied $untimed $worst $worst_pin
        puts $table [join $fields \t]
      }
    }
  }
  close $table
}

# Worst slack through the partition pins by port group, for the partition budget table of the specification. An input
# group's paths enter the partition through its pins and an output group's leave through them. Hierarchical pins carry
# no slack of their own, so each pin is judged by the leaf pins beyond it (inside for an input, outside for an output).
# No data path runs through clk, so that group takes the paths that start or end at the partition's registers.
set port_groups {
  grid {grid_tower[*] grid_valid rst_n}
  configuration {seed_threshold[*] partition_index[*]}
  candidates {cand_sum[*] cand_position[*] cand_valid}
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
  clk {clk}
}
set sides min
if {$::env(FLAT_ROLE) eq "slow"} {
  set sides {max min}
}

# Slack, startpoint and endpoint of the worst path that a search finds, or of the given one where that is worse. The
# paths of one search are freed by the next, so only their figures are kept.
proc worst_path {search {worst ""} {startpoint ""} {endpoint ""}} {
  foreach path [find_timing_paths {*}$search -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set startpoint [get_full_name [get_property $path startpoint]]
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  return [list $worst $startpoint $endpoint]
}

set clock_pins [lmap pin [all_registers -edge_triggered -clock_pins] {get_full_name $pin}]
set data_pins [lmap pin [all_registers -edge_triggered -data_pins] {get_full_name $pin}]
set table [open $out/partition_pins.txt w]
puts $table [join {instance group check pins tied untimed slack startpoint endpoint tied_ports untimed_ports} \t]
foreach partition $partitions {
  set instance [get_full_name $partition]
  set launch [lsearch -all -inline -glob $clock_pins $instance/*]
  set capture [lsearch -all -inline -glob $data_pins $instance/*]

  foreach group [dict keys $port_groups] {
    set pins {}
    foreach port [dict get $port_groups $group] {
      lappend pins {*}[get_pins -quiet $instance/$port]
    }

    # leaf pins beyond each partition pin
    set beyond {}
    foreach pin $pins {
      set inward [expr {[get_property $pin direction] eq "input"}]
      set leaves {}
      foreach net [get_nets -quiet -of_objects $pin] {
        if {$net eq "NULL"} {
          continue
        }
        foreach load [sta::net_load_pins $net] {
          if {[string match $instance/* [get_full_name $load]] == $inward} {
            lappend leaves $load
          }
        }
      }
      dict set beyond [get_full_name $pin] $leaves
    }

    foreach side $sides {
      set live {}
      set tied {}
      set untimed {}
      foreach pin $pins {
        set name [get_full_name $pin]
        set port [regsub {\[\d+\]$} [string range $name [string length $instance/] end] ""]
        set leaves [dict get $beyond $name]

        # nothing beyond the pin
        if {[llength $leaves] == 0} {
          lappend untimed $port
          continue
        }
        if {[sta::pin_sim_logic_value [lindex $leaves 0]] in {0 1}} {
          lappend tied $port
          continue
        }
        lappend live $pin
        set timed 0
        foreach leaf $leaves {
          set slack [get_property $leaf slack_$side]
          if {$slack ne "" && abs($slack) < 1e20} {
            set timed 1
          }
        }
        if {!$timed && $group ne "clk"} {
          lappend untimed $port
        }
      }

      set worst {}
      if {$group eq "clk" && [llength $live] > 0} {
        set worst [worst_path [list -from [get_pins $launch] -path_delay $side]]
        set worst [worst_path [list -to [get_pins $capture] -path_delay $side] {*}$worst]
      } elseif {[llength $live] > 0} {
        set worst [worst_path [list -through $live -path_delay $side]]
      }
      lassign $worst slack startpoint endpoint
      if {$slack ne ""} {
        set slack [ns $slack]
      }
      set check [dict get {max setup min hold} $side]
      set fields [list $instance $group $check [llength $pins] [llength $tied] [llength $untimed] $slack $startpoint]
      lappend fields $endpoint [join [lsort -unique $tied] ,] [join [lsort -unique $untimed] ,]
      puts $table [join $fields \t]
      puts "note  partition pins $instance $group $check: slack [expr {$slack eq "" ? "none" : "$slack ns"}],\
        [llength $pins] pins, [llength $tied] tied, [llength $untimed] untimed"
    }
  }
}
close $table

puts "flat timing session $mode $corner complete with $failures failures"
exit [expr {$failures > 0}]
