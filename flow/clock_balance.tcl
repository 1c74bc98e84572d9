source flow/common.tcl
source flow/clock_plan_procs.tcl
source flow/clock_subtrees.tcl

# The fast corner alone, where the group skew limit applies.
read_corner_libraries [list fast]
set balance_in [expr {[info exists ::env(CLOCK_BALANCE_IN)] ? $::env(CLOCK_BALANCE_IN) : "build/flow/4_5_hold_capture_fast.odb"}]
set balance_out [expr {[info exists ::env(CLOCK_BALANCE_OUT)] ? $::env(CLOCK_BALANCE_OUT) : "build/flow/4_6_clock_balance.odb"}]
set balance_reports [expr {[info exists ::env(CLOCK_BALANCE_REPORTS)] ? $::env(CLOCK_BALANCE_REPORTS) : "build/flow/reports"}]
file mkdir $balance_reports
read_db $balance_in
read_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set ::clock_tree_built 1
read_mode func
remove_clock_rules
set iterations [expr {[info exists ::env(CONGESTION_ITERATIONS)] ? $::env(CONGESTION_ITERATIONS) : $congestion_iterations}]
set_routing_adjustments
pin_access

# SUBTREE BALANCE ON THE CLOCK PLAN
# The clock tree stage balances the subtrees on the placement estimate,
# which differs from the routed tree by 6.6 ps a subtree and up to 28 ps
# (run 024). Here the clock nets are routed alone as the clock plan stage
# routes them, and the subtrees are balanced again on that route.
set block [ord::get_db_block]
set subtree_buffers 0
set subtree_buffer_prefix subtree_delay_plan_
clock_roots

proc measure_subtrees {} {
  global core_roots ring_root
  sta::worst_slack_cmd max
  set state {}
  foreach root [concat $core_roots [list $ring_root]] {
    set all {}
    dict for {top pins} [subtrees $root] {
      set arrivals [lmap pin $pins {fast_arrival $pin}]
      dict set state means $root $top [mean_of $arrivals]
      lappend all {*}$arrivals
    }
    dict set state arrivals $root $all
  }
  return $state
}

proc removable_buffers {inst} {
  set count 0
  while {$inst ne "NULL" && [is_delay_buffer $inst]} {
    if {![feeds_macro $inst]} {
      incr count
    }
    set inst [chain_next $inst]
  }
  return $count
}

# Offsets from the root's target and the register skew of every root.
proc round_summary {state} {
  global core_roots ring_root core_target ring_subtree_target
  set offsets {}
  set skews {}
  foreach root [concat $core_roots [list $ring_root]] {
    set target [expr {$root eq $ring_root ? $ring_subtree_target : $core_target}]
    dict for {top mean} [dict get $state means $root] {
      lappend offsets [expr {$mean - $target}]
    }
    set arrivals [dict get $state arrivals $root]
    lappend skews [format %.1f [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  }
  format "offsets %+.1f to %+.1f ps, group skew %s ring %s ps" [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] [join [lrange $skews 0 3] " "] [lindex $skews 4]
}

# A late subtree with no delay buffer to take out cannot come back to the
# core target, so the target rises to it instead, less the tolerance, and
# the other subtrees are delayed to it. The rise is bounded because every
# core register then takes its clock later against the macro feeds, the
# ring and the ports.
set target_rise_limit 20.0   ;# ps
set clock_route_nets {}
set taken_out 0
set put_in 0
for {set round 0} {$round <= $subtree_balance_rounds} {incr round} {
  set clock_route_nets [route_clock_nets $block $clock_route_nets $iterations $balance_reports/congestion_clock_balance.rpt]
  estimate_parasitics -global_routing
  set state [measure_subtrees]
  if {$round == 0} {
    set core_arrivals {}
    foreach root $core_roots {
      lappend core_arrivals {*}[dict get $state arrivals $root]
    }
    set base_target [mean_of $core_arrivals]
    set core_target $base_target
    set ring_subtree_target [mean_of [dict get $state arrivals $ring_root]]
  }
  puts [format "clock balance round %d: core target %.1f ps, %s" $round $core_target [round_summary $state]]
  if {$round == $subtree_balance_rounds} {
    break
  }

  set rise 0.0
  set raised_by ""
  foreach root $core_roots {
    dict for {top mean} [dict get $state means $root] {
      set above [expr {$mean - $subtree_balance_tolerance - $base_target}]
      if {$above > $rise && [removable_buffers [$block findInst $top]] == 0} {
        set rise $above
        set raised_by $top
      }
    }
  }
  if {$rise > $target_rise_limit} {
    puts [format "clock balance round %d: %s asks the core target %.1f ps up, held at %.1f ps" $round $raised_by $rise $target_rise_limit]
    set rise $target_rise_limit
  }
  set core_target [expr {$base_target + $rise}]
  if {$raised_by ne ""} {
    puts [format "clock balance round %d: core target %.1f ps, %.1f ps above the register mean, for %s" $round $core_target $rise $raised_by]
  }

  # The target stays as set above: balance_round sets it only in round 0.
  lassign [balance_round [expr {$round + 1}]] removed inserted step
  incr taken_out $removed
  incr put_in $inserted
  puts [format "clock balance round %d: delay buffer %.1f ps, %d taken out, %d put in" $round $step $removed $inserted]
  if {!$removed && !$inserted} {
    break
  }
  detailed_placement -max_displacement $max_displacement
  check_placement -verbose
}

report_subtree_offsets
report_root_arrivals
set plan_buffers 0
foreach inst [$block getInsts] {
  if {[string match $subtree_buffer_prefix* [$inst getName]]} {
    incr plan_buffers
  }
}
puts "clock balance: $put_in delay buffers put in, $taken_out taken out, $plan_buffers of this stage in the tree"
save_stage $balance_out
