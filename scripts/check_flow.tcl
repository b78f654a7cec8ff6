# Stops the flow on a placed database that has an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or cell placement, or a supply pin on no net.
# openroad -exit scripts/check_flow.tcl with DATABASE, SDC and LIBERTY (a list) in the environment.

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

foreach liberty $::env(LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DATABASE)

# constraints that match nothing
set ::env(SIGNOFF_MODE) func
utl::teeStringBegin
read_sdc $::env(SDC)
set messages [utl::teeStringEnd]
set unmatched [regexp -all -line {not found} $messages]
verdict sdc_matches [expr {$unmatched == 0}] "$unmatched constraints match nothing"

# unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set report [utl::teeStringEnd]
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $report -> unconstrained
verdict unconstrained_endpoints [expr {$unconstrained == 0 && ![regexp {Warning} $report]}] "$unconstrained unconstrained endpoints"


# legal placement, macros included
set illegal [catch {check_placement -verbose} message]
verdict placement [expr {$illegal == 0}] "check_placement [expr {$illegal ? $message : "is clean"}]"

# supply pins, after the connection rules that the database holds, so that cells added by repair since the last
# global_connect count by those rules
global_connect
set block [ord::get_db_block]
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supplies [expr {[llength $floating] == 0}] "[llength $floating] supply pins off their nets [lrange $floating 0 4]"

if {$failures} {
  puts "flow checks: $failures fail"
  exit 1
}
puts "flow checks pass"
