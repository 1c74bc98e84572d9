source flow/common.tcl

# The subtrees are balanced again on a global route, which predicts the
# routed tree far better than the placement estimate that the clock tree
# stage balances on. The fast corner is loaded alone, as in the hold stages.
read_corner_libraries [list fast]
set balance_in [expr {[info exists ::env(BALANCE_IN)] ? $::env(BALANCE_IN) : "build/flow/4_5_hold_capture_fast.odb"}]
set balance_out [expr {[info exists ::env(BALANCE_OUT)] ? $::env(BALANCE_OUT) : "build/flow/4_6_clock_balance.odb"}]
set balance_reports [expr {[info exists ::env(BALANCE_REPORTS)] ? $::env(BALANCE_REPORTS) : "build/flow/reports"}]
file mkdir $balance_reports
read_db $balance_in
read_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

# GLOBAL ROUTE
remove_clock_rules
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : $congestion_iterations}]
set_routing_adjustments
pin_access
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $balance_reports/congestion_balance.rpt
estimate_parasitics -global_routing

# HOLD BEFORE
# The hold stages ran on the placement estimate. Hold that the balance
# changes is repaired by the ECO sessions after the first route, so it is
# only reported here, in func at FF.
proc report_hold {when} {
  puts "hold in func at the fast corner on the global route, $when"
  report_worst_slack -min
  report_tns -min
  puts "hold violating endpoints $when: [sta::endpoint_violation_count min]"
}
report_hold "before the balance"

# BALANCE
# A subtree with a macro feed below its top stays where it is, since this
# session cannot tune the feed's lead at the slow corner again.
source flow/clock_subtrees.tcl
clock_roots
set hold_feed_subtrees 1
set subtree_buffer_prefix subtree_delay_route_
set subtree_buffers 0
foreach inst [$block getInsts] {
  if {[regexp "^${subtree_buffer_prefix}(\\d+)\$" [$inst getName]  -> suffix]} {
    set subtree_buffers [expr {max($subtree_buffers, $suffix + 1)}]
  }
}
report_root_arrivals
set settled 0
for {set round 0} {$round < $subtree_balance_rounds} {incr round} {
  global_route -start_incremental
  lassign [balance_round $round] removed inserted step held
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
  global_route -end_incremental -congestion_iterations $iterations -allow_congestion -verbose \
    -congestion_report_file $balance_reports/congestion_balance_$round.rpt
  estimate_parasitics -global_routing
  puts [format "global route subtree balance round %d: target %.1f ps at the fast corner, delay buffer %.1f ps, %d taken out, %d put in, %d held by a macro feed" \
    $round $core_target $step $removed $inserted [llength $held]]
  if {!$removed && !$inserted} {
    set settled 1
    break
  }
}
foreach top $held {
  puts "subtree $top held by macro feeds [lsort -unique [feeds_below [$block findInst $top]]]"
}
if {!$settled} {
  puts "subtree balance not settled after $subtree_balance_rounds rounds"
}

# RESULT
set outside [report_subtree_offsets 1]
puts "subtrees more than $subtree_balance_tolerance ps from their target on the global route: $outside"
report_root_arrivals
report_hold "after the balance"
report_clock_skew
report_design_area

save_stage $balance_out
