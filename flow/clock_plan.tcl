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
# With CLOCK_PLAN_DB, the session also saves its database, where the router
# has written the clock nets' guides and every other net keeps its own.
set plan_db [expr {[info exists ::env(CLOCK_PLAN_DB)] ? $::env(CLOCK_PLAN_DB) : ""}]
set plan_reports [expr {[info exists ::env(CLOCK_PLAN_REPORTS)] ? $::env(CLOCK_PLAN_REPORTS) : "build/flow/reports"}]
file mkdir $plan_reports
read_db $plan_in
read_wire_rc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
# The clocks, so that the router finds the clock nets, routes them on the
# clock layers and types them as the global route stage's router does.
read_mode func
remove_clock_rules
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : $congestion_iterations}]
set_routing_adjustments
pin_access

set block [ord::get_db_block]
proc guide_signature {block clock} {
  set signature {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || ([$net getSigType] eq "CLOCK") != $clock} {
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
if {$plan_db ne ""} {
  set signal_guides [guide_signature $block 0]
  set clock_guides [guide_signature $block 1]
}
set clock_nets [route_clock_nets $block {} $iterations $plan_reports/congestion_clock.rpt]
if {$plan_db ne ""} {
  set after [guide_signature $block 0]
  set clock_after [guide_signature $block 1]
}
set typed [clock_net_names $block]
if {[llength $typed] != [llength $clock_nets]} {
  error "the router typed [llength $typed] clock nets after the second route, against [llength $clock_nets] routed"
}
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
if {$plan_db ne ""} {
  # The clock routes must not have touched any other net's guides.
  set changed 0
  dict for {name boxes} $signal_guides {
    if {![dict exists $after $name] || $boxes ne [dict get $after $name]} {
      incr changed
    }
  }
  if {$changed || [dict size $after] != [dict size $signal_guides]} {
    error "the clock routes changed the guides of $changed other nets"
  }
  # Every clock net whose plan covers other g-cells or layers than the
  # stage's must have new guides: the router writes guides only for the
  # nets that it routed.
  set stage_plan [read_plan $::env(CLOCK_PLAN_STAGE_SEGS)]
  set plan [read_plan $plan_out]
  # The g-cell size: the shortest wire segment of the plan.
  set tile 0
  dict for {name segments} $plan {
    foreach segment $segments {
      lassign $segment x0 y0 l0 x1 y1 l1
      set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$length > 0 && ($tile == 0 || $length < $tile)} {
        set tile $length
      }
    }
  }
  if {$tile == 0} {
    error "the clock plan has no wire segment"
  }
  set replanned 0
  set unsaved {}
  dict for {name segments} $plan {
    if {[dict exists $stage_plan $name]
        && [plan_cells [dict get $stage_plan $name] $tile] eq [plan_cells $segments $tile]} {
      continue
    }
    incr replanned
    if {![dict exists $clock_guides $name] || [dict get $clock_after $name] eq [dict get $clock_guides $name]} {
      lappend unsaved $name
    }
  }
  if {[llength $unsaved]} {
    error "[llength $unsaved] of $replanned replanned clock nets kept their guides, among them [lindex $unsaved 0]"
  }
  puts "clock plan: $replanned clock nets replanned with new guides, other nets' guides unchanged, database saved"
  save_stage $plan_db
}
