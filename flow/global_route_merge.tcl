source flow/common.tcl
source flow/clock_plan_procs.tcl

# CLOCK PLAN MERGE
# Reads the global route stage's database and the merged plan that it wrote
# (its own plan, with the clock plan stage's plan for the clock nets) into a
# fresh router, checks that every net took the plan that it should, times
# the merged plan and saves the stage's database.
read_corner_libraries [list slow]
set merge_in [expr {[info exists ::env(GR_OUT)] ? $::env(GR_OUT) : "build/flow/5_1_global_route.odb"}]
set merge_out [expr {[info exists ::env(MERGE_OUT)] ? $::env(MERGE_OUT) : $merge_in}]
set stage_db [file rootname $merge_in].stage.odb
set merged_plan [expr {[info exists ::env(MERGED_PLAN)] ? $::env(MERGED_PLAN) : "[file rootname $merge_in].merged.segs"}]
# The merged plan must hold the clock plan for every clock net that has one
# and the stage's plan for every other net.
set clock_plan [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "build/flow/5_0_clock_plan.segs"}]
set stage_plan [read_plan [file rootname $merge_in].stage.segs]
set clock_plan_nets [read_plan $clock_plan]
set merged [read_plan $merged_plan]
set wrong {}
dict for {name segments} $merged {
  if {[dict exists $clock_plan_nets $name]} {
    set expected [dict get $clock_plan_nets $name]
  } elseif {[dict exists $stage_plan $name]} {
    set expected [dict get $stage_plan $name]
  } else {
    set expected {}
  }
  if {[lsort $segments] ne [lsort $expected]} {
    lappend wrong $name
  }
}
if {[dict size $merged] != [dict size $stage_plan] || [llength $wrong]} {
  error "the merged plan holds [dict size $merged] nets against the stage's [dict size $stage_plan], and [llength $wrong] nets differ from their source plan, among them [lindex $wrong 0]"
}

read_db $stage_db
read_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_mode func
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
set signal_guides [guide_signature $block 0]
set clock_guides [guide_signature $block 1]
read_global_route_segments $merged_plan

# Every net must hold the merged plan's segments, and every other net's
# guides must be those that the stage saved.
write_global_route_segments $merged_plan.read
set read [read_plan $merged_plan.read]
set differ {}
dict for {name segments} $merged {
  if {![dict exists $read $name] || [lsort [dict get $read $name]] ne [lsort $segments]} {
    lappend differ $name
  }
}
if {[dict size $read] != [dict size $merged] || [llength $differ]} {
  error "the router holds [dict size $read] plans against [dict size $merged] merged, [llength $differ] differ, among them [lindex $differ 0]"
}
set changed {}
dict for {name boxes} [guide_signature $block 0] {
  if {![dict exists $signal_guides $name] || $boxes ne [dict get $signal_guides $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "the merge changed the guides of [llength $changed] other nets, among them [lindex $changed 0]"
}
# The clock nets' guides must change wherever their plan did.
set replanned 0
set unsaved {}
dict for {name boxes} [guide_signature $block 1] {
  if {![dict exists $merged $name]} {
    continue
  }
  if {[lsort [dict get $stage_plan $name]] eq [lsort [dict get $merged $name]]} {
    continue
  }
  incr replanned
  if {$boxes eq [dict get $clock_guides $name]} {
    lappend unsaved $name
  }
}
if {[llength $unsaved]} {
  error "[llength $unsaved] of $replanned replanned clock nets kept their guides, among them [lindex $unsaved 0]"
}
puts "clock plan merge: [dict size $merged] nets read, $replanned clock nets replanned, other nets' guides unchanged"
file delete $merged_plan.read

estimate_parasitics -global_routing
puts "merged plan:"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -format end -group_path_count 5

# The stage's own database and both plans stay beside it for the checks'
# failing cases.
save_stage $merge_out
