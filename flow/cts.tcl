source flow/common.tcl

read_corner_libraries
read_db build/flow/3_detail_place.odb
read_wire_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The platform's clock wire is 51 ohm/um, which the tree never sees once it
# is routed on M4 and above.
set_wire_rc -clock -layer $clock_wire_layer
read_mode func

set block [ord::get_db_block]

# MACRO CLOCKS
# The tree builder would put the macros on a tree of their own, clocked well
# apart from their registers. Their clock pins are taken off here and hung on
# their group's register tree once it is built.
set macro_roots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock [$inst findITerm clk]
    dict set macro_roots [$inst getName] [[$clock getNet] getName]
    $clock disconnect
  }
}

# GROUP GATES
# The RTL instantiates the smallest ICG for the test clock unit's gates,
# which then drives each group's trunk alone and comes out 100 ps slower
# in group 0 than in group 1. They take the strongest gate of the same
# function.
set gate_master [[ord::get_db] findMaster $group_gate_cell]
foreach inst [$block getInsts] {
  if {[string match u_test_clock.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# UNIT GATES
# The other clock gates of the RTL are ICGx1 too. In run 009's global route
# the gate of key stage 0 drove 24.9 fF to its subtree's first buffer with a
# 396 ps slew at SS, and sign-off of run 006 found clock pin slew up to
# 131.5 ps at TT behind such gates. They take a three-fold drive of the same
# function and threshold; the detailed placement after repair legalizes the
# wider cells.
set unit_master [[ord::get_db] findMaster $unit_gate_cell]
set unit_gates 0
foreach inst [$block getInsts] {
  if {![string match u_test_clock.* [$inst getName]] && [[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $unit_master
    incr unit_gates
  }
}
puts "unit clock gates resized to $unit_gate_cell: $unit_gates"

# TREE
# The tree builder clones a clock gate whose sinks lie far apart and feeds
# the clone from the gate's clock source, which for groups 1 and 3 would
# skip the inverting mux. The test clock unit's gates are held in place,
# which keeps them whole.
set held_gates {}
foreach inst [$block getInsts] {
  if {[string match u_test_clock.* [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend held_gates $inst
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -balance_levels -repair_clock_nets
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}

# GROUP MUX INVERTERS
# The inverter ahead of the B input of group muxes 1 and 3 is a sink of the
# tree builder's core_clk register tree, eight buffers down behind its delay
# buffers, while each A input sits higher up the core_clk tree. In shift
# groups 1 and 3 then took their pulse 140 ps late at SS (run 006), and the
# offset from group 1 to group 2 shrank to 251 ps. Each inverter is moved to
# the net of its mux's A input.
foreach group {1 3} {
  set mux [$block findInst u_test_clock.u_group_mux_$group.u_cell]
  set inverter [$block findInst u_test_clock.u_group_mux_$group.g_invert.u_clock_invert]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    error "group mux $group or its inverter not found"
  }
  set source [[$mux findITerm A1] getNet]
  set input [$inverter findITerm A]
  set old_net [$input getNet]
  $input disconnect
  $input connect $source
  puts "group mux $group inverter moved from [$old_net getName] to [$source getName]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Nets of a tree below one net, through buffers and inverters but not
# through clock gates.
proc tree_nets {net} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc rise_arrival {pin} {
  return [get_property [sta::find_pin $pin] arrival_max_rise]
}

# Mean late arrival over the clock pins of the core registers, at the slow
# corner.
proc register_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![string match u_ring.* [$inst getName]]} {
      set sum [expr {$sum + [rise_arrival [$inst getName]/CLK]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc macro_arrival {macro} {
  return [rise_arrival $macro/clk]
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_point {net} {
  set driver [$net getFirstOutput]
  center [[$driver getInst] getBBox]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  rise_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# MACRO TAPS
# A macro's clock pin can lie 150 um from the nearest branch of its group's
# tree, so each macro gets a short chain of buffers from its pin towards that
# branch. Its input then moves along the tree until its lead over the mean
# register arrival at the slow corner comes near the target. The mean is the
# one that the constraints' port budgets use.
set dbu [expr {double([$block getDefUnits])}]
set ::clock_tree_built 1
read_mode func
proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} {
    error "no core_clk arrival at $pin at the $corner corner"
  }
  expr {[dict get $times core_clk $corner] * 1e12}
}

proc measure_means {} {
  global means
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival core_clk $corner]
  }
}

proc feed_lead {feed} {
  global means
  set least Inf
  foreach corner [lindex $feed 4] {
    set sum 0.0
    set pins [lindex $feed 2]
    foreach pin $pins {
      set sum [expr {$sum + [corner_arrival $pin $corner]}]
    }
    set least [expr {min($least, [dict get $means $corner] - $sum / [llength $pins])}]
  }
  return $least
}

# Nets of a group's tree that a macro feed may hang on. A subtree delay
# buffer is a BUFx2 beside the clock gate or tree buffer that it delays, and
# too weak for a feed's wire: in run 009 a feed moved
# onto one (root /32's, on subtree_delay_23_net) and loaded it with 54 fF at
# global route, which put key stage 0's clock 316 ps later at SS than the
# placement estimate and setup at -267 ps. Those nets are left out.
proc branch_nets {root} {
  set found {}
  foreach net [tree_nets $root] {
    if {$net eq $root || [regexp {clock_feed} [$net getName]]} {
      continue
    }
    if {[regexp {^subtree_delay_} [[[$net getFirstOutput] getInst] getName]]} {
      continue
    }
    lappend found $net
  }
  return $found
}

set feeds {}
foreach macro [lsort [dict keys $macro_roots]] {
  set clock [[$block findInst $macro] findITerm clk]
  set pin [center [$clock getBBox]]
  set nets [branch_nets [$block findNet [dict get $macro_roots $macro]]]
  set nearest [lindex $nets 0]
  foreach net $nets {
    if {[distance [driver_point $net] $pin] < [distance [driver_point $nearest] $pin]} {
      set nearest $net
    }
  }
  set feed [driver_point $nearest]
  set length [expr {[distance $feed $pin] / $dbu}]
  set count [expr {max(1, int(ceil($length / $macro_feed_spacing)))}]
  set master [[ord::get_db] findMaster $macro_feed_buffer]
  set load $clock
  set stem [lindex [split $macro .] 0]
  for {set index 0} {$index < $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {round([lindex $pin 0] + $fraction * ([lindex $feed 0] - [lindex $pin 0]))}]
    set y [expr {round([lindex $pin 1] + $fraction * ([lindex $feed 1] - [lindex $pin 1]))}]
    set name ${stem}_clock_feed_$index
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $load connect $net
    set load [$buffer findITerm A]
  }
  $load connect $nearest
  dict set feeds $macro [list $load [dict get $macro_roots $macro] [list $macro/clk] $macro_lead slow]
}
estimate_parasitics -placement
measure_means

# Each round moves a feed's input to the tree net whose arrival is off by
# the lead's error, among the nets near the feed's input. The radius grows
# every other round for the banks that lie far from their group's trunk.
proc tune_feeds {} {
  global block feeds dbu macro_tap_rounds macro_tap_radius macro_lead_tolerance
  for {set round 0} {$round < $macro_tap_rounds} {incr round} {
    set radius [expr {$macro_tap_radius * (1 + $round / 2)}]
    set moved 0
    dict for {name feed} $feeds {
      lassign $feed iterm root pins lead corners
      set error [expr {[feed_lead $feed] - $lead}]
      if {abs($error) <= $macro_lead_tolerance} {
        continue
      }
      set current [$iterm getNet]
      set want [expr {[tap_arrival $current] + $error}]
      set end [center [[$iterm getInst] getBBox]]
      set best $current
      foreach net [branch_nets [$block findNet $root]] {
        if {[distance [driver_point $net] $end] / $dbu > $radius} {
          continue
        }
        if {abs([tap_arrival $net] - $want) < abs([tap_arrival $best] - $want)} {
          set best $net
        }
      }
      if {$best ne $current} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
    estimate_parasitics -placement
    measure_means
    if {!$moved} {
      break
    }
  }
}
tune_feeds

# SUBTREE BALANCE AT THE FAST CORNER
# The tree builder pads each subtree of a group with delay buffers from its
# own delay estimate, which left the ungated registers of every group 15 to
# 30 ps after the gated ones at both corners. It leaves the ring node's
# subtrees unpadded, since core_clk reaches no ring register in func, and the
# ring's ungated registers came 60 ps before its gated ones. The macro taps
# then load some branches too. Each subtree below a root is therefore moved
# to the mean register arrival at the fast corner here, a delay buffer at a
# time: taken out of its own chain when late, and put in front of it when
# early. The core groups share one target, so that the groups pulse together
# in capture. The ring has its own clock in func, and the ring root step
# below aligns it with the core registers in the test modes.
source flow/clock_subtrees.tcl

set subtree_buffers 0
set subtree_buffer_prefix subtree_delay_
clock_roots
for {set round 0} {$round < $subtree_balance_rounds} {incr round} {
  lassign [balance_round $round] removed inserted step
  estimate_parasitics -placement
  puts [format "subtree balance round %d: target %.1f ps at the fast corner, delay buffer %.1f ps, %d taken out, %d put in" \
    $round $core_target $step $removed $inserted]
  if {!$removed && !$inserted} {
    break
  }
}
report_subtree_offsets
report_root_arrivals
measure_means
tune_feeds

# Feeds that no tap brought inside the window are left to the hold stages
# and named here.
set feeds_outside 0
dict for {name feed} $feeds {
  set lead [feed_lead $feed]
  set outside [expr {abs($lead - [lindex $feed 3]) > $macro_lead_tolerance}]
  incr feeds_outside $outside
  puts [format "%-28s feed from %-44s lead %6.1f ps%s" $name [[[lindex $feed 0] getNet] getName] $lead \
    [expr {$outside ? "  outside the window" : ""}]]
}
puts "macro feeds outside [expr {$macro_lead - $macro_lead_tolerance}] to [expr {$macro_lead + $macro_lead_tolerance}] ps: $feeds_outside of [dict size $feeds]"
report_clock_skew

# RESET SYNCHRONIZERS
# The reset synchronizers sit on the ungated core_clk ahead of the group
# gates, some 400 ps before the registers whose synchronous reset they
# drive, which would take a hold buffer at every register. Their clock pins
# are moved to a chain of buffers that brings them to the registers' mean.
set sync_pins {}
foreach pattern $delayed_clock_registers {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend sync_pins [$inst findITerm CLK]
    }
  }
}
set register_mean [register_mean_arrival]
proc sync_arrival {} {
  global sync_pins
  set sum 0.0
  foreach iterm $sync_pins {
    set sum [expr {$sum + [rise_arrival [[$iterm getInst] getName]/CLK]}]
  }
  expr {$sum / [llength $sync_pins]}
}
set master [[ord::get_db] findMaster $sync_delay_buffer]
set source [[lindex $sync_pins 0] getNet]
set start [center [[[lindex $sync_pins 0] getInst] getBBox]]
set stages 0
set chain_end $source
set before [sync_arrival]
while {[sync_arrival] < $register_mean - $sync_delay_step && $stages < $sync_delay_limit} {
  set buffer [odb::dbInst_create $block $master sync_clock_delay_$stages]
  $buffer setLocation [lindex $start 0] [lindex $start 1]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sync_clock_delay_${stages}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $chain_end
  [$buffer findITerm Y] connect $net
  foreach iterm $sync_pins {
    $iterm disconnect
    $iterm connect $net
  }
  set chain_end $net
  incr stages
  estimate_parasitics -placement
}
puts [format "reset synchronizer clock: %d delay buffers, mean arrival %.1f ps from %.1f ps" $stages [sync_arrival] $before]

# RING ROOT IN THE TEST MODES
# The tree builder follows core_clk through the ring mux's B1 input into the
# ring tree and balances that tree as a child of group 1's, with a chain of
# delay buffers ahead of B1 (36 buffers, about 600 ps, in run 005). In func
# B1 is cut, but in shift and capture the ring registers then took their
# pulse that much after the other registers. The chain is shortened from the
# mux end until the ring registers' test-mode arrival, estimated as B1's
# arrival plus the ring tree's own delay from A1 in func, comes nearest the
# mean arrival of the other registers.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$inst getName]/CLK
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[registers_below [$output getNet]]
        }
      }
    }
  }
  return $found
}
set ring_mux u_test_clock.u_ring_mux.u_cell
set ring_pins [registers_below [[[$block findInst $ring_mux] findITerm Y] getNet]]
proc ring_test_arrival {} {
  global ring_mux ring_pins
  set sum 0.0
  foreach pin $ring_pins {
    set sum [expr {$sum + [rise_arrival $pin]}]
  }
  expr {[rise_arrival $ring_mux/B1] + $sum / [llength $ring_pins] - [rise_arrival $ring_mux/A1]}
}
set ring_target [register_mean_arrival]
set ring_before [ring_test_arrival]

# The loads of a net, without the tree builder's dummy loads.
proc real_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match clkload* [[$iterm getInst] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Delay buffers between B1 and the first branching upstream, nearest first.
proc ring_delay_buffers {} {
  global block ring_mux
  set found {}
  set net [[[$block findInst $ring_mux] findITerm B1] getNet]
  for {set step 0} {$step < 200} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    if {[llength [real_loads $net]] != 1} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      lappend found $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Each buffer's delay is read before any is taken out, so the design is
# timed once.
set ring_steps {}
foreach buffer [ring_delay_buffers] {
  set name [$buffer getName]
  lappend ring_steps [list $name [expr {[rise_arrival $name/Y] - [rise_arrival $name/A]}]]
}
set ring_excess [expr {$ring_before - $ring_target}]
set ring_removed 0
foreach item $ring_steps {
  lassign $item name step
  if {$ring_excess < $step / 2} {
    break
  }
  set buffer [$block findInst $name]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[[$iterm getInst] getName] ne $name} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  foreach iterm $loads {
    $iterm connect $input
  }
  set ring_excess [expr {$ring_excess - $step}]
  incr ring_removed
}
estimate_parasitics -placement
puts [format "ring root: %d delay buffers removed ahead of B1, test-mode arrival %.1f ps from %.1f ps, register mean %.1f ps (%d ring registers)" \
  $ring_removed [ring_test_arrival] $ring_before $ring_target [llength $ring_pins]]

# SETUP REPAIR
# Port budgets count from the clock arrivals once the tree is built, so the
# constraints are read again before repair. Hold follows in a session for
# each corner.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -verbose
detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns -max
report_tns -min
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5
}

save_stage build/flow/4_cts.odb
