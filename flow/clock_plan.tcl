source flow/common.tcl
source flow/clock_plan_procs.tcl

# CLOCK PLAN
# A global route of the clock nets alone, on an empty grid, as the clock
# tree stage's placement estimate assumes. In a route of every net the
# overflow iterations sent a few dozen clock nets two to six times their
# span around the spine centre and skewed the groups by up to 124 ps at FF
# (runs 018 to 021); routed alone, the clock nets gave subtree offsets that
# match the clock tree stage's estimate (run 016, correlation 0.97). The
# global route stage reserves these tracks before it plans the other nets
# and then gives the clock nets this plan.
read_corner_libraries [list slow]
set plan_in [expr {[info exists ::env(CLOCK_PLAN_IN)] ? $::env(CLOCK_PLAN_IN) : "build/flow/4_5_hold_capture_fast.odb"}]
set plan_out [expr {[info exists ::env(CLOCK_PLAN_OUT)] ? $::env(CLOCK_PLAN_OUT) : "build/flow/5_0_clock_plan.segs"}]
set plan_reports [expr {[info exists ::env(CLOCK_PLAN_REPORTS)] ? $::env(CLOCK_PLAN_REPORTS) : "build/flow/reports"}]
file mkdir $plan_reports
read_db $plan_in
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
remove_clock_rules
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : $congestion_iterations}]
set_routing_adjustments
pin_access

# The database's nets are handed over directly, since set_nets_to_route
# looks names up as patterns and misses those with escaped brackets.
set block [ord::get_db_block]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    grt::add_net_to_route $net
  }
}
puts "clock plan: [llength $clock_nets] clock nets routed alone"
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $plan_reports/congestion_clock.rpt
write_global_route_segments $plan_out.tmp

# Every clock net with two or more pins must have a plan.
set plan [read_plan $plan_out.tmp]
set missing {}
foreach name $clock_nets {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && ![dict exists $plan $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "the clock route left [llength $missing] clock nets without a plan, among them [lindex $missing 0]"
}
foreach name [dict keys $plan] {
  if {$name ni $clock_nets} {
    error "the clock route planned $name, which is not a clock net"
  }
}
puts "clock plan: [dict size $plan] clock nets planned"
file rename -force $plan_out.tmp $plan_out
