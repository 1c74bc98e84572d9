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
