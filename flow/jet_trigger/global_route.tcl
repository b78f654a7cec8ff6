# A tie cell abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Part of met1 and met2 is kept free for pin access. The top's cells fill about a tenth of its area, against over half
# in the partition, so it keeps less than the partition does.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.0

# Clock nets take any layer. With them held to met3 to met5 (about 160 ohm a millimetre against 890 on met1 and met2)
# and the scripted tree, the incremental route after repair was still clearing overflow after 30 minutes, against 46 s
# in run top-7 with neither. The restriction stays off until it has been tried alone.

# Global routing goes on where a few edges overflow, and detailed routing and sign-off judge what is left.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# The router gives up the clock nets' double spacing one round of 30 iterations at a time while overflow is left, and
# in top-6 it was still in its fourth round after an hour. The clock nets route at normal spacing from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
