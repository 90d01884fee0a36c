# Detailed routing

source [file join [file dirname [info script]] settings.tcl]
set ::clock_tree_built 1
load_corners
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_trunk_layers

# Route only a layout that is close to timing. A first pass may route with misses by naming the floor.
estimate_parasitics -global_routing
set worst [worst_slack max]
puts [format "Route: worst setup slack %.3f ns before detailed routing" $worst]
set floor [expr {[info exists ::env(ROUTE_SLACK_FLOOR)] ? $::env(ROUTE_SLACK_FLOOR) : $route_slack_floor}]
if {$worst < $floor} {
    error [format "worst setup slack %.3f ns is below %.3f ns, so the layout is not routed" $worst $floor]
}

detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

write_db $::env(DB_OUT)
