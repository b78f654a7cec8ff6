# A tie cell abutting some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Part of met1 and met2 is kept free for pin access. The top's cells fill about a tenth of its area, against over half
# in the partition, so it keeps less than the partition does. With the scripted clock tree, 0.2 on met2 and 0.15 on
# met3 and met4 left 331 edges over by one or two in the input band (run top-8), and the flow's incremental routes
# stop on any overflow (GRT-0116), so met2 and met4 keep 0.1.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met4 0.1
set_global_routing_layer_adjustment met5 0.0

# No standard cell has a met3 pin, and a 10% reserve takes a whole track from the ten that a GCell edge has on met3.
# The placer counts wires straight across the SRAMs, so the channel between latency RAMs 1 and 2 carries the detours
# of the collar, read data and candidate wires between its neighbours, and in run top-35 it was 330 GCells over with
# the reserve and none without it.
set_global_routing_layer_adjustment met3 0.0

# Global routing goes on where a few edges overflow, and detailed routing and sign-off judge what is left.
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -allow_congestion"

# The flow's own repair after global routing ends each round with an incremental route that may not leave overflow.
# With 331 edges over by one or two in the input band, that route was still running after 20 minutes in run top-8
# (46 s in run top-7, which had none). The repair and the antenna repair run in antennas.tcl instead, where the
# incremental routes allow the overflow that the first route allowed.
set ::env(SKIP_INCREMENTAL_REPAIR) 1
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""

# The router gives up the clock nets' double spacing one round of 30 iterations at a time while overflow is left, and
# in top-6 it was still in its fourth round after an hour. The clock nets route at normal spacing from the start.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

