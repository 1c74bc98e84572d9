source flow/common.tcl

open_stage build/flow/2_2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
# The internal scan enable register drives QN, the inverse of the level. An
# inverter restores it, and an AND with test_mode holds the SE pins at 0 as
# soon as test_mode is low, as the RTL's scan_enable output does (review S8).
# Placement repair buffers the net.
set enable_register {}
foreach inst [$block getInsts] {
  if {[string match u_test_clock.scan_enable* [$inst getName]]} {
    lappend enable_register $inst
  }
}
if {[llength $enable_register] != 1} {
  error "expected one internal scan enable register, found [llength $enable_register]"
}
set test_mode_net [[$block findBTerm test_mode] getNet]
set enable_inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] u_test_clock.scan_enable_invert]
set enable_state [odb::dbNet_create $block u_test_clock.scan_enable_level]
set enable_driver [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] u_test_clock.scan_enable_driver]
set enable_net [odb::dbNet_create $block u_test_clock.scan_enable_tree]
[$enable_inverter findITerm A] connect [[$enable_register findITerm QN] getNet]
[$enable_inverter findITerm Y] connect $enable_state
[$enable_driver findITerm A] connect $enable_state
[$enable_driver findITerm B] connect $test_mode_net
[$enable_driver findITerm Y] connect $enable_net

# FLOP SWAP
# Every DFFHQN becomes the SDFH of the same drive and Vt. The test clock unit
# and the synchronizer stages keep their plain flops. Until the chains are
# stitched after global placement, each SI takes its own flop's QN, which
# keeps every SI pin timed and adds no long net.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[string match u_test_clock.* $name] || [regexp {\.u_stage_[12]$} $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block $name.scan_loop]
  }
  dict set nets SI [dict get $nets QN]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect

puts "scan flops: $swapped swapped, [llength $kept] plain flops kept"
foreach name $kept {
  puts "  kept $name"
}

save_stage build/flow/2_3_scan.odb
