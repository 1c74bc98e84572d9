# A scan enable network that scripts/check_scan_enable.tcl must reject for a
# missing endpoint kind: the test enable of every functional clock gate is
# taken off the internal scan enable and tied to the test_mode input.
set block [ord::get_db_block]
set net [[$block findBTerm test_mode] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match u_test_clock.* [$inst getName]]} {
    set pin [$inst findITerm SE]
    $pin disconnect
    $pin connect $net
    incr moved
  }
}
puts "scan enable case: $moved clock gate SE pins on [$net getName]"
