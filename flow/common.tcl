source [file join [file dirname [info script]] settings.tcl]

set srams {fakeram7_64x256 fakeram7_256x32 fakeram7_2048x39}

# Views of the slow corner, which the flow times at.
proc read_libraries {} {
  global platform_dir vt_flavors srams
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
  foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
  }
}

# Slow and fast views with corners defined, for the stages after placement.
# The macros have a typical view only, read at both corners.
proc read_corner_libraries {{corners {slow fast}}} {
  global platform_dir vt_flavors srams
  set lib_dir $platform_dir/lib/NLDM
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt $vt_flavors {
      foreach {family release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} {
        read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_${process}_nldm_${release}.lib*]
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $lib_dir/$sram.lib
    }
  }
}

proc read_lefs {} {
  global platform_dir vt_flavors srams
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach sram $srams {
    read_lef $platform_dir/lef/$sram.lef
  }
}

# The platform's layer and wire parasitics, with the signal wire's R and C
# scaled to what extraction gave on a routed database.
proc read_wire_rc {} {
  global platform_dir signal_rc_scale
  source $platform_dir/setRC.tcl
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> resistance capacitance]} {
    error "no signal wire RC in $platform_dir/setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$resistance * $signal_rc_scale}] \
    -capacitance [expr {$capacitance * $signal_rc_scale}]
}

# Extraction of a routed database into a SPEF. The technology LEF has no
# cut resistance, so the platform's values go onto the cut layers first.
proc extract_to_spef {spef} {
  global platform_dir
  set channel [open $platform_dir/setRC.tcl]
  set text [read $channel]
  close $channel
  set tech [ord::get_db_tech]
  set cuts 0
  foreach {- layer kohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $text] {
    [$tech findLayer $layer] setResistance [expr {$kohms * 1000.0}]
    incr cuts
  }
  if {!$cuts} {
    error "no cut resistance in $platform_dir/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# The horizontal layers overflow in the centre, where the root rows, their
# read-back chain, the leaf addresses and the bus cross, while M5 and M7 stay
# nearly empty. M4 to M7 keep a tenth of their tracks back for the detailed
# router, M3 a fifth and M2, the pin layer, a quarter.
proc set_routing_adjustments {} {
  global routing_adjustment strap_column_window strap_column_adjustment
  foreach {layer adjustment} [list M2 $routing_adjustment M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10] {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # VIA STACK COLUMNS
  # Every M5 strap lands on each M1 and M2 rail through a V2 to V4 stack. The
  # M3 pads of a VDD and VSS pair block about 8 of the 16 M3 tracks of its
  # g-cell column, and the router's model keeps all 16. In run 007, 147 of
  # the 229 detailed-route markers lay within 1 um of the pair at x = 175.2
  # um, where the global route had put 15.1 of 16 M3 tracks a g-cell.
  # The window must stay clear of the macros: the router's capacity is
  # unsigned, and an adjustment on a blocked g-cell wraps it to 65,535.
  if {![llength $strap_column_adjustment]} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  lassign $strap_column_window x_low y_low x_high y_high
  set strap_edges {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire xMin] < $x_low * $dbu || [$wire xMax] > $x_high * $dbu
            || [$wire yMax] < $y_low * $dbu || [$wire yMin] > $y_high * $dbu} {
          continue
        }
        lappend strap_edges [list [$wire xMin] [$wire xMax]]
      }
    }
  }
  # One region a VDD and VSS pair, so that no g-cell is reduced twice.
  set columns {}
  foreach edge [lsort -unique -integer -index 0 $strap_edges] {
    lassign $edge left right
    if {[llength $columns] && $left - [lindex $columns end 1] < $dbu / 2} {
      lset columns end 1 [expr {max($right, [lindex $columns end 1])}]
    } else {
      lappend columns [list $left $right]
    }
  }
  foreach column $columns {
    lassign $column left right
    foreach {layer adjustment} $strap_column_adjustment {
      set_global_routing_region_adjustment [list [expr {double($left) / $dbu}] $y_low \
        [expr {double($right) / $dbu}] $y_high] -layer $layer -adjustment $adjustment
    }
  }
  puts "strap columns adjusted: [llength $columns]"
}

# The tree builder gives its root nets double spacing. Where a net crosses
# a congested spot the router drops that rule and starts its overflow
# iterations again, once a net, so the rules are taken off before a route.
proc remove_clock_rules {} {
  set ruled 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "non-default rules removed from $ruled clock nets"
}

proc open_stage {odb} {
  global platform_dir dont_use_cells min_routing_layer max_routing_layer
  read_libraries
  read_db $odb
  read_wire_rc
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# The committed SDC of a mode, as sign-off reads it. OpenSTA passes no rising
# edge through an ICG whose ENA or SE is held at 1, which would leave every
# register behind the group roots untimed. Such a pin is taken as toggling
# here, so the flow times those registers as sign-off does. Once the tree is
# built the SDC is read a second time, because its port budgets count from
# the mean arrival at the registers that the clock reaches.
proc read_mode {mode} {
  global toggled_pins
  set toggled_pins {}
  read_sdc constraints/$mode.sdc
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set name [get_full_name $cell]
    set pins [get_pins [list $name/ENA $name/SE]]
    if {"1" in [lmap pin $pins {sta::pin_sim_logic_value $pin}]} {
      set_case_analysis rising $pins
      lappend toggled_pins {*}[lmap pin $pins {get_full_name $pin}]
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $toggled_pins]} {
    read_sdc constraints/$mode.sdc
  }
}

proc save_stage {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
}
