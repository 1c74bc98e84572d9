source flow/common.tcl

# HOLD ON A GLOBAL ROUTE
# Hold at FF in one mode on the global route that a database keeps, for
# comparing flow trials before the detailed route.
set mode $::env(ROUTE_HOLD_MODE)
read_corner_libraries [list fast]
read_db $::env(ROUTE_HOLD_DB)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_mode $mode
estimate_parasitics -global_routing
puts "hold in $mode at the fast corner on the global route of $::env(ROUTE_HOLD_DB)"
report_worst_slack -min
report_tns -min
puts "hold violating endpoints: [sta::endpoint_violation_count min]"
