# Clock subtrees below the group and ring roots, and their register
# arrivals at the fast corner.
proc fast_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  foreach clock {core_clk ring_clk} {
    if {[dict exists $times $clock fast]} {
      return [expr {[dict get $times $clock fast] * 1e12}]
    }
  }
  error "no clock arrival at $pin at the fast corner"
}

# Register clock pins below a net, each with the instances on its way from
# the net, through buffers and clock gates. Macro feeds are left out.
proc register_paths {net path} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *clock_feed* $name]} {
      continue
    }
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found [list $name/CLK $path]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master] || ([regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[register_paths $output [concat $path [list $name]]]
      }
    }
  }
  return $found
}

# A subtree is the part below a root that one clock gate, or no gate at all,
# leads to. Its top is the highest instance on its way that leads to no other
# subtree.
proc subtrees {root} {
  set gate_output [[[[ord::get_db_block] findInst $root] findITerm GCLK] getNet]
  set paths [register_paths $gate_output {}]
  set kinds {}
  foreach item $paths {
    lassign $item pin path
    set kind -
    foreach name $path {
      if {[regexp {^ICG} [[[[ord::get_db_block] findInst $name] getMaster] getName]]} {
        set kind $name
        break
      }
    }
    lappend kinds $kind
    foreach name $path {
      dict set below $name $kind 1
    }
  }
  set found {}
  foreach item $paths kind $kinds {
    lassign $item pin path
    set top ""
    foreach name $path {
      if {[dict size [dict get $below $name]] == 1} {
        set top $name
        break
      }
    }
    if {$top ne ""} {
      dict lappend found $top $pin
    }
  }
  return $found
}

proc mean_of {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# ROOTS
proc clock_roots {} {
  global core_roots ring_root
  set core_roots {}
  foreach group {0 1 2 3} {
    lappend core_roots u_test_clock.u_group_gate_$group.u_cell
  }
  set ring_root u_test_clock.u_ring_gate.u_cell
}

# SUBTREE BALANCE
# Each subtree below a root moves to its root's target, a delay buffer at a
# time: taken out of its own chain when late, and put in front of it when
# early. The caller sets the roots, subtree_buffers and
# subtree_buffer_prefix. The first round sets core_target, the mean core
# register arrival at the fast corner, and ring_subtree_target, the ring
# register mean.
proc is_delay_buffer {inst} {
  regexp {^(delaybuf_|subtree_delay_)} [$inst getName]
}

# A macro feed on a delay buffer's output stays where it is, since moving it
# up the chain would put its long wire on the net above.
proc feeds_macro {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match *clock_feed* [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

# The next instance down a chain, or NULL where the chain branches.
proc chain_next {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && ![string match *clock_feed* [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
    return [[lindex $loads 0] getInst]
  }
  return NULL
}

# Takes a delay buffer out of the tree; its loads move to its input net.
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
}

# Puts a delay buffer in front of an input pin, on the instance's spot; the
# caller legalizes it.
proc insert_delay_buffer {iterm} {
  global block subtree_buffers subtree_buffer_prefix subtree_delay_buffer
  set inst [$iterm getInst]
  set name $subtree_buffer_prefix$subtree_buffers
  incr subtree_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $subtree_delay_buffer] $name]
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
}

# One round on the parasitics of the session. Returns the number of delay
# buffers taken out and put in, and the mean delay of one at the fast
# corner. A subtree moves only by whole buffers that bring it nearer its
# target.
proc balance_round {round} {
  global block core_roots ring_root core_target ring_subtree_target subtree_balance_tolerance
  sta::worst_slack_cmd max
  set removed 0
  set inserted 0
  set subtree_means {}
  set steps {}
  foreach root [concat $core_roots [list $ring_root]] {
    set all {}
    dict for {top pins} [subtrees $root] {
      set arrivals [lmap pin $pins {fast_arrival $pin}]
      dict set subtree_means $root $top [mean_of $arrivals]
      lappend all {*}$arrivals
      set inst [$block findInst $top]
      if {[is_delay_buffer $inst]} {
        lappend steps [expr {[fast_arrival $top/Y] - [fast_arrival $top/A]}]
      }
    }
    dict set root_means $root [mean_of $all]
    dict set counts $root [llength $all]
  }
  set weighted 0.0
  set count 0
  foreach root $core_roots {
    set weighted [expr {$weighted + [dict get $root_means $root] * [dict get $counts $root]}]
    incr count [dict get $counts $root]
  }
  if {$round == 0} {
    set core_target [expr {$weighted / $count}]
    set ring_subtree_target [dict get $root_means $ring_root]
  }
  set step [expr {[llength $steps] ? [mean_of $steps] : $subtree_balance_tolerance * 2}]
  foreach root [concat $core_roots [list $ring_root]] {
    set target [expr {$root eq $ring_root ? $ring_subtree_target : $core_target}]
    dict for {top mean} [dict get $subtree_means $root] {
      set error [expr {$mean - $target}]
      if {abs($error) <= $subtree_balance_tolerance} {
        continue
      }
      set moves [expr {int(round(abs($error) / $step))}]
      if {$moves == 0} {
        continue
      }
      set inst [$block findInst $top]
      if {$error > 0} {
        while {$moves > 0 && $inst ne "NULL" && [is_delay_buffer $inst]} {
          set next [chain_next $inst]
          if {![feeds_macro $inst]} {
            remove_delay_buffer $inst
            incr removed
            incr moves -1
          }
          set inst $next
        }
      } else {
        set pin [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        for {set index 0} {$index < $moves} {incr index} {
          insert_delay_buffer $pin
          incr inserted
        }
      }
    }
  }
  return [list $removed $inserted $step]
}

# A late subtree whose top is a clock gate or a tree buffer has no delay
# buffer to give up, so the rounds end with it still late. Returns the
# number of subtrees outside the tolerance.
proc report_subtree_offsets {} {
  global core_roots ring_root core_target ring_subtree_target subtree_balance_tolerance
  sta::worst_slack_cmd max
  set outside 0
  foreach root [concat $core_roots [list $ring_root]] {
    set target [expr {$root eq $ring_root ? $ring_subtree_target : $core_target}]
    dict for {top pins} [subtrees $root] {
      set arrivals {}
      foreach pin $pins {
        if {![catch {fast_arrival $pin} arrival]} {
          lappend arrivals $arrival
        }
      }
      if {![llength $arrivals]} {
        puts "subtree $top below $root: no register with a clock arrival at the fast corner"
        continue
      }
      set mean [mean_of $arrivals]
      if {abs($mean - $target) > $subtree_balance_tolerance} {
        incr outside
        puts [format "subtree %s below %s: %d registers at %.1f ps, %.1f ps from the target" $top $root [llength $pins] $mean [expr {$mean - $target}]]
      }
    }
  }
  return $outside
}

proc report_root_arrivals {} {
  global core_roots ring_root
  sta::worst_slack_cmd max
  foreach root [concat $core_roots [list $ring_root]] {
    set arrivals {}
    dict for {top pins} [subtrees $root] {
      lappend arrivals {*}[lmap pin $pins {fast_arrival $pin}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-36s %4d registers at the fast corner: mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" $root [llength $arrivals] \
      [mean_of $arrivals] $low $high [expr {$high - $low}]]
  }
}
