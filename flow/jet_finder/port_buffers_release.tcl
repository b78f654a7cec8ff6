# port buffers free again after legalization, so that repair can resize them
set released 0
foreach bterm [[ord::get_db_block] getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
}
puts "port_buffers_release: $released port buffers placed again"
