source flow/common.tcl

# CLOCK SUBTREE ARRIVALS
# Mean register clock arrival at the fast corner of every subtree below the
# group roots and the ring root, on one of three parasitic sources: the
# placement estimate that the clock tree stage balances on, the global
# route of a database with saved guides, or a SPEF.
set source $::env(SUBTREE_SOURCE)
read_corner_libraries [list fast]
read_db $::env(SUBTREE_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
switch $source {
  placement {
    read_wire_rc
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
  }
  global_route {
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
    estimate_parasitics -global_routing
  }
  spef {
    read_spef $::env(SUBTREE_SPEF)
  }
  default {
    error "unknown parasitic source $source"
  }
}
read_mode func

source flow/clock_subtrees.tcl

# SUBTREES
clock_roots
sta::worst_slack_cmd max
set lines {}
set weighted 0.0
set count 0
foreach root [concat $core_roots [list $ring_root]] {
  set all {}
  dict for {top pins} [subtrees $root] {
    set arrivals [lmap pin $pins {fast_arrival $pin}]
    lappend lines [list $root $top [llength $pins] [mean_of $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    lappend all {*}$arrivals
  }
  if {$root ne $ring_root} {
    set weighted [expr {$weighted + [tcl::mathop::+ {*}$all]}]
    incr count [llength $all]
  }
  dict set root_means $root [mean_of $all]
}
set target [expr {$weighted / $count}]
set channel [open $::env(SUBTREE_REPORT) w]
puts $channel [format "# source %s, core register mean %.1f ps at the fast corner" $source $target]
puts $channel "# root top registers mean min max offset"
set outside 0
foreach line $lines {
  lassign $line root top registers mean low high
  set reference [expr {$root eq $ring_root ? [dict get $root_means $ring_root] : $target}]
  set offset [expr {$mean - $reference}]
  if {abs($offset) > $subtree_balance_tolerance} {
    incr outside
  }
  puts $channel [format "%s %s %d %.1f %.1f %.1f %+.2f" $root $top $registers $mean $low $high $offset]
}
close $channel
puts [format "subtrees: %d, more than %.1f ps from their root's target: %d" [llength $lines] $subtree_balance_tolerance $outside]
