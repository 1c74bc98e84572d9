# A clock tree that scripts/check_scan_enable.tcl must reject on its minimum
# side: below every root and clock gate, the registers and macros are moved
# onto one buffer per 20 um tile, so the check takes the tree as built, and
# all of group 3's root net hangs below a chain of 48 buffers. Group 3's
# last shift edge of the frame then reaches its registers after the scan
# enable change has reached their SE pins.
set block [ord::get_db_block]
set db [ord::get_db]
set tile [expr {20 * [$block getDefUnits]}]
set tile_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set tile_sinks 16
set drive_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set chain_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set chain_length 48

proc place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set moved 0
foreach root {u_group_gate_0 u_group_gate_1 u_group_gate_2 u_group_gate_3 u_ring_gate} {
  set gate [$block findInst u_test_clock.$root.u_cell]
  set root_net [[$gate findITerm GCLK] getNet]

  # CHAIN
  if {$root eq "u_group_gate_3"} {
    lassign [$gate getLocation] gate_x gate_y
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    set feed $root_net
    for {set stage 0} {$stage < $chain_length} {incr stage} {
      set buffer [odb::dbInst_create $block $chain_buffer case_late_chain_$stage]
      place_at $buffer $gate_x $gate_y
      set net [odb::dbNet_create $block case_late_chain_net_$stage]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set feed $net
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    set root_net $feed
  }

  # TILES
  # Each gate is sized up and drives its tiles through one strong buffer.
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [odb::dbInst_create $block $drive_buffer case_drive_[$net getId]]
    lassign [[$net getFirstDriverInst] getLocation] x y
    place_at $driver $x $y
    set driven [odb::dbNet_create $block case_drive_[$net getId]_net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        $iterm disconnect
        $iterm connect $driven
      }
    }
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $driven
    set net $driven
    set tiles {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      if {[string match ICG* $master]} {
        $inst swapMaster $gate_master
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF|fakeram)} $master]} {
        lassign [$inst getLocation] x y
        dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
      }
    }
    dict for {key iterms} $tiles {
      lassign $key column row
      for {set first 0} {$first < [llength $iterms]} {incr first $tile_sinks} {
        set name case_tile_[$net getId]_${column}_${row}_$first
        set buffer [odb::dbInst_create $block $tile_buffer $name]
        place_at $buffer [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]
        set tile_net [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $tile_net
        foreach iterm [lrange $iterms $first [expr {$first + $tile_sinks - 1}]] {
          $iterm disconnect
          $iterm connect $tile_net
          incr moved
        }
      }
    }
  }
}
puts "scan enable case: $moved clock pins on tile buffers, group 3 behind $chain_length buffers"
