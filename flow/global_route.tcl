source flow/common.tcl

# The slow corner alone, as sign-off times it. With both corners loaded the
# stage reported -148.3 ps at SS in run 007 on paths that a session of the
# slow corner alone timed at +93.6 ps, and repaired for it. Hold is left to
# the hold stages, one corner a session.
read_corner_libraries [list slow]
set gr_in [expr {[info exists ::env(GR_IN)] ? $::env(GR_IN) : "build/flow/4_5_hold_capture_fast.odb"}]
set gr_out [expr {[info exists ::env(GR_OUT)] ? $::env(GR_OUT) : "build/flow/5_1_global_route.odb"}]
set gr_reports [expr {[info exists ::env(GR_REPORTS)] ? $::env(GR_REPORTS) : "build/flow/reports"}]
file mkdir $gr_reports
read_db $gr_in
read_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_mode func

# GLOBAL ROUTE
# The route is kept even with overflow, so that a first pass can go on to
# the detailed router and sign-off. The make rule fails on any overflow
# unless that pass is asked for.
remove_clock_rules

set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : $congestion_iterations}]
set_routing_adjustments
pin_access
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $gr_reports/congestion_route.rpt

# REPAIR
# Repair runs on the global route's parasitics and keeps the route: the
# resizer routes the nets that it changes within the existing plan, and the
# nets that the legalizer moves are routed again between -start_incremental
# and -end_incremental. A second global route of every net after the repair
# planned the spine's crossing nets anew and undid it: run 014 went from
# +1.2 ps after repair to -158.8 ps, and run 015's first build, with two
# rounds of repair and three global routes, from +36 ps to -239.6 ps and
# then from +43.5 ps to -276.6 ps (TNS -5.0 ns). Setup keeps the ECO
# stages' margin: run 013's first detailed route timed 41.8 ps worse at SS
# on its extraction than the global route's estimate, run 009's 60.9 ps.
proc legalize_and_route {report} {
  global max_displacement iterations
  global_route -start_incremental
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
  global_route -end_incremental -congestion_iterations $iterations -allow_congestion -verbose \
    -congestion_report_file $report
}
estimate_parasitics -global_routing
repair_design
legalize_and_route $gr_reports/congestion_route_design.rpt
foreach round {1 2} {
  estimate_parasitics -global_routing
  puts "setup repair round $round"
  report_worst_slack -max
  report_tns -max
  repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100 -verbose
  legalize_and_route $gr_reports/[expr {$round == 2 ? "congestion_route_repair.rpt" : "congestion_route_repair_1.rpt"}]
}

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns -max

# CLOCK PLAN
# The overflow iterations send a few dozen clock nets two to six times
# their span around the spine centre, which skewed the groups by up to
# 124 ps at FF (runs 018 to 021). The clock nets take the plan of a route
# of the clock nets alone, as the clock tree stage expects, and every other
# net keeps the plan above. The clock route writes guides only for its own
# nets, which is checked net by net.
set block [ord::get_db_block]
proc guide_signature {block} {
  set signature {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set boxes {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    dict set signature [$net getName] [lsort $boxes]
  }
  return $signature
}
set signal_guides [guide_signature $block]
set plan_file [file rootname $gr_out]
write_global_route_segments $plan_file.segs
# The database's nets are handed over directly, since set_nets_to_route
# looks names up as patterns and misses those with escaped brackets.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
    grt::add_net_to_route $net
  }
}
puts "clock plan: [llength $clock_nets] clock nets routed alone"
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $gr_reports/congestion_clock.rpt
write_global_route_segments $plan_file.clock.segs
set changed 0
dict for {name boxes} [guide_signature $block] {
  if {$boxes ne [dict get $signal_guides $name]} {
    incr changed
  }
}
if {$changed} {
  error "the clock route changed the guides of $changed other nets"
}

# Both plans are merged for the stage's last estimate.
proc read_plan {path} {
  set plan {}
  set channel [open $path]
  set name ""
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      set segments {}
    } elseif {$line eq ")"} {
      dict set plan $name $segments
    } elseif {[regexp {^-?\d+ -?\d+ \S+ -?\d+ -?\d+ \S+$} $line]} {
      lappend segments $line
    } else {
      set name $line
    }
  }
  close $channel
  return $plan
}
set plan [read_plan $plan_file.segs]
set clock_plan [read_plan $plan_file.clock.segs]
set missing {}
foreach name $clock_nets {
  if {[dict exists $plan $name] && ![dict exists $clock_plan $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "the clock route left [llength $missing] clock nets unrouted, among them [lindex $missing 0]"
}
set channel [open $plan_file.merged.segs w]
dict for {name segments} [dict merge $plan $clock_plan] {
  puts $channel "$name\n(\n[join $segments \n]\n)"
}
close $channel
puts "clock plan: [dict size $clock_plan] clock nets replaced in a plan of [dict size $plan] nets"
read_global_route_segments $plan_file.merged.segs
file delete $plan_file.segs $plan_file.clock.segs $plan_file.merged.segs

estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_checks -path_delay max -format end -group_path_count 5

save_stage $gr_out
