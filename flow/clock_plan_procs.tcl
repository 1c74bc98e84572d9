# Procedures of the clock plan, the global route stage and its merge session.
# A file of global route segments, as write_global_route_segments writes it,
# read into a dict of net name to segment lines. A line that is neither a
# net name, a bracket nor a segment fails.
proc read_plan {path} {
  set plan {}
  set channel [open $path]
  set name ""
  set segments {}
  while {[gets $channel line] >= 0} {
    if {$line eq "("} {
      set segments {}
    } elseif {$line eq ")"} {
      dict set plan $name $segments
    } elseif {[regexp {^-?\d+ -?\d+ \S+ -?\d+ -?\d+ \S+$} $line]} {
      lappend segments $line
    } elseif {[regexp {^\S+$} $line]} {
      set name $line
    } else {
      close $channel
      error "$path: unparsed line '$line'"
    }
  }
  close $channel
  return $plan
}

# The clock plan's wires, one track wide on the track nearest each segment,
# as shapes of a special net of their own, which the global router counts
# against its capacity as it counts the power grid. The other nets are then
# planned around the clock nets' tracks. Vias are left out.
proc reserve_clock_plan {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block clock_plan_reserve]
  $net setSpecial
  $net setSigType POWER
  set swire [odb::dbSWire_create $net ROUTED]
  set tracks {}
  set shapes 0
  set length 0
  dict for {name segments} [read_plan $path] {
    foreach segment $segments {
      lassign $segment x0 y0 l0 x1 y1 l1
      if {$l0 ne $l1} {
        continue
      }
      set layer [$tech findLayer $l0]
      if {![dict exists $tracks $l0]} {
        set grid [$block findTrackGrid $layer]
        set lines [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        dict set tracks $l0 [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
      }
      lassign [dict get $tracks $l0] origin pitch
      set half [expr {[$layer getWidth] / 2}]
      lassign [lsort -integer [list $x0 $x1]] x_low x_high
      lassign [lsort -integer [list $y0 $y1]] y_low y_high
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set y [expr {$origin + round(double($y_low - $origin) / $pitch) * $pitch}]
        set y_low [expr {$y - $half}]
        set y_high [expr {$y + $half}]
      } else {
        set x [expr {$origin + round(double($x_low - $origin) / $pitch) * $pitch}]
        set x_low [expr {$x - $half}]
        set x_high [expr {$x + $half}]
      }
      odb::dbSBox_create $swire $layer $x_low $y_low $x_high $y_high NONE
      incr shapes
      incr length [expr {$x_high - $x_low + $y_high - $y_low - 2 * $half}]
    }
  }
  puts "clock plan reserved: $shapes wires, [format %.0f [expr {double($length) / [$block getDefUnits]}]] um"
  return $net
}

# The g-cells and layers that a net's segments cover, as a sorted list of
# "layer x y" items, so that two plans that split the same route into
# different segments compare equal. The tile is the g-cell size.
proc plan_cells {segments tile} {
  set cells {}
  foreach segment $segments {
    lassign $segment x0 y0 l0 x1 y1 l1
    lassign [lsort -integer [list $x0 $x1]] x_low x_high
    lassign [lsort -integer [list $y0 $y1]] y_low y_high
    foreach layer [lsort -unique [list $l0 $l1]] {
      for {set x $x_low} {$x <= $x_high} {incr x $tile} {
        for {set y $y_low} {$y <= $y_high} {incr y $tile} {
          dict set cells "$layer $x $y" 1
        }
      }
    }
  }
  return [lsort [dict keys $cells]]
}

# CLOCK NETS ALONE
# The database's nets are handed over directly, since set_nets_to_route
# looks names up as patterns and misses those with escaped brackets. The
# router types as clock nets a few nets of the clock paths that the
# database does not (4 in run 023, among them the source of shift group 3),
# so a first route finds them and a second routes them too. The router
# keeps the nets that it was given and drops those destroyed since, so
# each call adds only the new ones. Returns the names handed over.
proc clock_net_names {block} {
  set names {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc route_clock_nets {block clock_nets iterations report} {
  foreach pass {1 2} {
    set added 0
    foreach name [clock_net_names $block] {
      if {$name ni $clock_nets} {
        lappend clock_nets $name
        grt::add_net_to_route [$block findNet $name]
        incr added
      }
    }
    puts "clock plan: route $pass, $added clock nets added, [llength $clock_nets] routed alone"
    global_route -congestion_iterations $iterations -allow_congestion -verbose \
      -congestion_report_file $report
  }
  return $clock_nets
}
