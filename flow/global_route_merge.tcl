source flow/common.tcl
source flow/clock_plan_procs.tcl

# CLOCK PLAN MERGE
# Reads the database of the clock plan session on the stage's database,
# where the clock nets have their new guides and every other net the
# stage's, and the merged plan (the stage's plan, with the clock plan for
# the clock nets) into a fresh router for the estimate, checks that every
# net has the plan and the guides that it should, times the merged plan and
# saves the stage's database.
read_corner_libraries [list slow]
set merge_in [expr {[info exists ::env(GR_OUT)] ? $::env(GR_OUT) : "build/flow/5_1_global_route.odb"}]
set merge_out [expr {[info exists ::env(MERGE_OUT)] ? $::env(MERGE_OUT) : $merge_in}]
set stage_db [file rootname $merge_in].clock.odb
set merged_plan [expr {[info exists ::env(MERGED_PLAN)] ? $::env(MERGED_PLAN) : "[file rootname $merge_in].merged.segs"}]
# The merged plan: the stage's plan, with the clock plan of the stage's
# database for every clock net. A merged plan given in MERGED_PLAN is read
# instead, for the check's failing cases.
set clock_plan [expr {[info exists ::env(CLOCK_PLAN)] ? $::env(CLOCK_PLAN) : "[file rootname $merge_in].clock.segs"}]
set stage_plan [read_plan [file rootname $merge_in].stage.segs]
set clock_plan_nets [read_plan $clock_plan]
if {![info exists ::env(MERGED_PLAN)]} {
  foreach name [dict keys $clock_plan_nets] {
    if {![dict exists $stage_plan $name]} {
      error "clock plan net $name is not in the stage's plan"
    }
  }
  set channel [open $merged_plan w]
  dict for {name segments} [dict merge $stage_plan $clock_plan_nets] {
    puts $channel "$name\n(\n[join $segments \n]\n)"
  }
  close $channel
  puts "clock plan: [dict size $clock_plan_nets] clock nets replaced in a plan of [dict size $stage_plan] nets"
}

# The merged plan must hold the clock plan for every clock net that has one
# and the stage's plan for every other net.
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
set guides [dict merge [guide_signature $block 0] [guide_signature $block 1]]
read_global_route_segments $merged_plan

# The router must hold exactly the merged plan, and the database's guides,
# which the clock plan session checked, must stay as they are.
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
dict for {name boxes} [dict merge [guide_signature $block 0] [guide_signature $block 1]] {
  if {![dict exists $guides $name] || $boxes ne [dict get $guides $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  error "reading the merged plan changed the guides of [llength $changed] nets, among them [lindex $changed 0]"
}
puts "clock plan merge: [dict size $merged] nets read, every net's guides unchanged"
file delete $merged_plan.read

estimate_parasitics -global_routing
puts "merged plan:"
report_worst_slack -max
report_tns -max
report_checks -path_delay max -format end -group_path_count 5

# The stage's own database and both plans stay beside it for the checks'
# failing cases.
save_stage $merge_out
