# A scan_en input that scripts/check_scan_enable.tcl must reject against its
# bound: 64 buffers are put between the input buffer and the first stage of
# the synchronizer.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set stage [$block findInst u_test_clock.u_scan_en_sync.u_stage_1]
set pin [$stage findITerm D]
set feed [$pin getNet]
lassign [$stage getLocation] x y
for {set index 0} {$index < 64} {incr index} {
  set buffer [odb::dbInst_create $block $master case_scan_en_delay_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block case_scan_en_delay_net_$index]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  set feed $net
}
$pin disconnect
$pin connect $feed
puts "scan enable case: scan_en behind 64 buffers"
