source flow/common.tcl
source flow/clock_plan_procs.tcl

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
# The clock plan stage's tracks are held while the other nets are planned.
# Before the reservation, the stage's plan was made first and the clock
# nets took the clock plan after it: their shortcuts then crossed g-cells
# that the plan had filled, and run 022's first route had 52 markers at the
# foot of the centre root channel against 2. The clock nets are routed here
# as well, on top of their reservation, so that the repairs below see every
# net; their demand is counted twice, on the safe side.
set clock_plan [expr {[info exists ::env(CLOCK_PLAN_RESERVE)] ? $::env(CLOCK_PLAN_RESERVE) : "build/flow/5_0_clock_plan.segs"}]
set reserve [reserve_clock_plan $clock_plan]
global_route -congestion_iterations $iterations -allow_congestion -verbose \
  -congestion_report_file $gr_reports/congestion_route.rpt
# The router keeps the reduced capacities for the incremental routes of the
# repairs below. The reserve's shapes go before the legalizer runs, whose
# check takes shapes of a special net over cell pins as blocked pins.
odb::dbNet_destroy $reserve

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

# The closing figures above are the stage's own plan, with the clock nets
# as this session routed them.
puts "stage plan: closing report above"

# The stage's plan and database. The clock plan session then routes the
# clock nets alone again on this database, whose repairs moved and resized
# some of their cells (a clock plan made before them left pin A of
# subtree_delay_33 uncovered in run 023), and the merge session gives the
# clock nets that plan.
write_global_route_segments [file rootname $gr_out].stage.segs
save_stage [file rootname $gr_out].stage.odb
