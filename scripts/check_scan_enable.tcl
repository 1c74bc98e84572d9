source flow/common.tcl

# One corner a session, slow or fast, named in SCAN_ENABLE_CORNER.
if {![info exists ::env(SCAN_ENABLE_CORNER)] || $::env(SCAN_ENABLE_CORNER) ni {slow fast}} {
  error "SCAN_ENABLE_CORNER must be slow or fast"
}
set corner $::env(SCAN_ENABLE_CORNER)
set input_db [expr {[info exists ::env(SCAN_ENABLE_DB)] ? $::env(SCAN_ENABLE_DB) : "build/flow/3_detail_place.odb"}]
read_corner_libraries [list $corner]
read_db $input_db
read_wire_rc
set block [ord::get_db_block]

# The failing cases edit the database before it is timed.
if {[info exists ::env(SCAN_ENABLE_CASE)]} {
  source $::env(SCAN_ENABLE_CASE)
}

if {[info exists ::env(SCAN_ENABLE_SPEF)]} {
  read_spef $::env(SCAN_ENABLE_SPEF)
  set parasitics "SPEF $::env(SCAN_ENABLE_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# CLOCKS
# Times count from the frame start F, the core_clk edge at which the frame
# counter clears. The counter reads 2 after edge F + 2 ns, so the internal
# scan enable register loads the synchronized scan_en at edge F + 3 ns and
# holds at every other edge. It is clocked here by a 4 ns clock of core_clk
# edges 7, 8 and 15, edge F being 1. In shift group g's enable rises at a
# core_clk edge and its gate passes the next rising edge of its own clock,
# the inverted one for groups 1 and 3: F + 1 ns, F + 1.5 ns, F + 2 ns and
# F + 2.5 ns. The group clocks are those of the shift constraints, with the
# muxes held on the inverted clock and the ring root on group 1. A capture
# frame pulses every group at F + 1 ns, earlier than these, so the shift
# edges bound a change in either direction.
set frame_ps 4000.0
set core_ps 1000.0
set launch_ps 3000.0
create_clock -name core_clk -period $core_ps [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins u_test_clock.shift_select*/QN]
foreach group {0 1 2 3} {
  set first [expr {3 + $group}]
  set roots [get_pins u_test_clock.u_group_gate_$group.u_cell/GCLK]
  if {$group == 1} {
    lappend roots [get_pins u_test_clock.u_ring_gate.u_cell/GCLK]
  }
  create_generated_clock -name shift_clk$group -source [get_ports core_clk] \
    -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $roots
}
set registers [get_cells -filter "ref_name =~ DFF*" u_test_clock.scan_enable*]
if {[llength $registers] != 1} {
  error "expected one internal scan enable register, found [llength $registers]"
}
set register_name [get_full_name $registers]
create_generated_clock -name scan_enable_clk -source [get_ports core_clk] -edges {7 8 15} \
  [get_pins $register_name/CLK]

set hold_uncertainty 10.0
set core_uncertainty 30.0
set frame_uncertainty 120.0
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_clock_uncertainty -setup $core_uncertainty [get_clocks {core_clk scan_enable_clk}]
set_clock_uncertainty -setup $frame_uncertainty [get_clocks shift_clk*]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The tree counts as built once no register or macro hangs on a root itself.
set tree_built 1
foreach root {u_group_gate_0 u_group_gate_1 u_group_gate_2 u_group_gate_3 u_ring_gate} {
  set root_net [[[$block findInst u_test_clock.$root.u_cell] findITerm GCLK] getNet]
  foreach iterm [$root_net getITerms] {
    if {[regexp {^(SDF|DFF|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN_EN BOUND
# The modes hold scan_en by case analysis, so its bound into the
# synchronizer has a file of its own, read here.
set channel [open constraints/scan_en.sdc]
set bound_lines [lsearch -all -inline -glob [split [read $channel] \n] set_max_delay*]
close $channel
if {[llength $bound_lines] != 1
    || ![regexp {^set_max_delay (\S+) .*-from \[get_ports scan_en\] -to \[get_pins (\S+)\]$} [lindex $bound_lines 0] -> bound_ps bound_pin]} {
  error "no single set_max_delay from scan_en to a pin in constraints/scan_en.sdc"
}
read_sdc constraints/scan_en.sdc

# PATHS
# A relation is a capture edge less the launch at F + 3 ns. The timer must
# check each path at the edge derived here, and the margin moves its slack
# to the check's own limit.
# Min: the change must reach a pin after its own group's last shift edge of
# the frame, F + 1 + g/2 ns, which is the timer's hold check. The test clock
# unit's registers take the change at the launch edge itself.
# Max: the frame after a change is closed, so the next pulse of any group
# comes at least 4 ns after the launch. The timer's setup check is against
# the group's next edge, F + 5 + g/2 ns, and the limit is F + 7 ns. The test
# clock unit's registers see every core_clk edge and have one core cycle.
proc group_of {path} {
  if {[regexp {^shift_clk(\d)$} [get_name [$path target_clk]] -> group]} {
    return $group
  }
  return unit
}

# Timer's relation and the limit, for a path.
proc relations {path side} {
  global launch_ps frame_ps core_ps
  set group [group_of $path]
  if {$group eq "unit"} {
    if {$side eq "min"} {
      return {0 0}
    }
    set own [expr {[get_name [$path target_clk]] eq "scan_enable_clk"}]
    return [list [expr {$own ? $frame_ps : $core_ps}] $core_ps]
  }
  set edge [expr {1000 + 500 * $group - $launch_ps}]
  if {$side eq "min"} {
    return [list $edge $edge]
  }
  return [list [expr {$edge + $frame_ps}] $frame_ps]
}

# The capture edge that the timer used, from its required time.
proc timed_relation {path side} {
  global launch_ps hold_uncertainty core_uncertainty frame_uncertainty
  set required [expr {[$path data_required_time] * 1e12}]
  set latency [expr {[$path target_clk_delay] * 1e12}]
  set library [expr {[$path margin] * 1e12}]
  if {$side eq "min"} {
    set edge [expr {$required - $latency - $hold_uncertainty - $library}]
  } else {
    set uncertainty [expr {[group_of $path] eq "unit" ? $core_uncertainty : $frame_uncertainty}]
    set edge [expr {$required - $latency + $uncertainty + $library}]
  }
  return [expr {round(($edge - $launch_ps) / 500.0) * 500}]
}

proc kind_of {path} {
  set cell [get_cells -of_objects [$path pin]]
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set port [get_property [$path pin] lib_pin_name]
  if {[string match SDF* $master] && $port eq "SE"} {
    return scan_se
  } elseif {[string match ICG* $master] && $port eq "SE" && ![string match u_test_clock.* $name]} {
    return gate_se
  } elseif {[string match fakeram* $master] && $port eq "ce_in"} {
    return macro_ce
  } elseif {[string match u_test_clock.* $name] || [string match u_*_sync.u_stage_* $name]} {
    return unit_other
  }
  return frame_other
}

set expected [dict create scan_se 0 gate_se 0 macro_ce 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict incr expected scan_se
  } elseif {[string match ICG* $master] && ![string match u_test_clock.* [$inst getName]]} {
    dict incr expected gate_se
  } elseif {[string match fakeram* $master]} {
    dict incr expected macro_ce
  }
}

# Per side and group: endpoints, worst margin, its pin, relation misses.
# Per side and kind: endpoints.
set rows {0 1 2 3 unit}
foreach side {min max} {
  foreach group $rows {
    dict set found $side $group [list 0 Inf "" 0]
  }
  foreach kind {scan_se gate_se macro_ce frame_other unit_other} {
    dict set kinds $side $kind 0
  }
  set paths [find_timing_paths -from [get_pins $register_name/CLK] -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set group [group_of $path]
    set kind [kind_of $path]
    lassign [relations $path $side] timer_relation limit
    set margin [expr {[$path slack] * 1e12 + $limit - $timer_relation}]
    set timed [timed_relation $path $side]
    lassign [dict get $found $side $group] count worst worst_pin wrong
    incr count
    if {$timed != $timer_relation} {
      incr wrong
    }
    if {$margin < $worst} {
      set worst $margin
      set worst_pin [get_full_name [$path pin]]
    }
    dict set found $side $group [list $count $worst $worst_pin $wrong]
    dict set kinds $side $kind [expr {[dict get $kinds $side $kind] + 1}]
  }
}

# REPORT
set misses 0
set process [dict get {slow SS fast FF} $corner]
puts "scan enable network of $input_db at $process, parasitics $parasitics, clocks [expr {$tree_built ? "propagated" : "ideal"}]"
puts "from $register_name, which changes at F + 3 ns"
puts "min: after the group's last shift edge of the frame; max: within the closed 4 ns frame"
puts [format "%-22s %9s %9s %9s  %s" endpoints min max expected ""]
foreach {kind label} {scan_se "scan flop SE" gate_se "clock gate SE" macro_ce "macro ce_in" \
    frame_other "other, in a group" unit_other "test clock unit"} {
  set status ""
  set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : ""}]
  foreach side {min max} {
    if {$want ne "" && ([dict get $kinds $side $kind] != $want || $want == 0)} {
      set status "MISS count"
    }
  }
  if {$status ne ""} {
    incr misses
  }
  puts [format "%-22s %9d %9d %9s  %s" $label [dict get $kinds min $kind] [dict get $kinds max $kind] $want $status]
}
puts [format "%-16s %11s %10s %10s  %s" group "last edge" endpoints "margin ps" "worst pin"]
foreach side {min max} {
  foreach group $rows {
    lassign [dict get $found $side $group] count worst worst_pin wrong
    if {$group eq "unit"} {
      set label "$side test clock unit"
      set edge [expr {$side eq "min" ? "F + 3.0" : "F + 4.0"}]
    } else {
      set label "$side group $group"
      set edge [format "F + %.1f" [expr {$side eq "min" ? 1.0 + 0.5 * $group : 7.0}]]
    }
    set status ""
    if {$wrong} {
      set status "MISS relation at $wrong endpoints"
      incr misses
    } elseif {$count == 0 && $group ne "unit"} {
      set status "MISS no endpoint"
      incr misses
    } elseif {$count && $worst < 0} {
      set status "MISS margin"
      incr misses
    }
    if {$count} {
      puts [format "%-16s %11s %10d %10.1f  %s %s" $label $edge $count $worst $worst_pin $status]
    } else {
      puts [format "%-16s %11s %10d %10s  %s" $label $edge $count - $status]
    }
  }
}

# The bound of scan_en into its synchronizer.
set bound_paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100 -endpoint_path_count 1]
set bound_status ""
if {[llength $bound_paths] != 1 || ![[lindex $bound_paths 0] is_path_delay]
    || [get_full_name [[lindex $bound_paths 0] pin]] ne $bound_pin} {
  set bound_status "MISS path"
  incr misses
  puts "scan_en to $bound_pin: [llength $bound_paths] paths, not one bounded path to that pin $bound_status"
} else {
  set bound_path [lindex $bound_paths 0]
  set bound_margin [expr {[$bound_path slack] * 1e12}]
  if {$bound_margin < 0} {
    set bound_status "MISS margin"
    incr misses
  }
  puts [format "scan_en to %s: arrival %.1f ps, bound %.0f ps, margin %.1f ps %s" $bound_pin \
    [expr {[$bound_path data_arrival_time] * 1e12}] $bound_ps $bound_margin $bound_status]
}

puts "$misses misses"
if {$misses} {
  puts "SCAN ENABLE CHECK FAIL at $process"
  exit 1
}
puts "SCAN ENABLE CHECK PASS at $process"
