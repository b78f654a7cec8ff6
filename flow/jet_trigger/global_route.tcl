# A tie cell abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Part of met1 and met2 is kept free for pin access. The top's cells fill about a tenth of its area, against over half
# in the partition, so it keeps less than the partition does.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
set_global_routing_layer_adjustment met5 0.0

# Clock nets take any layer. Held to met3 to met5, where a 1 mm leg has about 160 ohm against 890 ohm on met1 or met2,
# they left overflow that the incremental route after repair was still working on after 30 minutes, against 46 s
# without the restriction (run top-7). The router puts long legs on the upper layers by itself.

# Global routing goes on where a few edges overflow, and detailed routing and sign-off judge what is left.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# The router gives up the clock nets' double spacing one round of 30 iterations at a time while overflow is left, and
# in top-6 it was still in its fourth round after an hour. The clock nets route at normal spacing from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
