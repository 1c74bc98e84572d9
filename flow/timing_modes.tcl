source flow/common.tcl

# One mode and one corner a session, as sign-off times them.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set database $::env(TIMING_DB)
set report build/flow/reports/timing_${mode}_$corner.rpt

read_corner_libraries [list $corner]
read_db $database
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
# The first read, with ideal clocks, only finds the clock-gate pins that the
# mode holds. The port budgets are set by the second, with the tree. In shift
# each budget takes some ten minutes with every clock gate held open, so the
# slow read is made once.
set ::clock_tree_built 0
read_mode $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {[info exists ::env(TIMING_SPEF)]} {
  read_spef $::env(TIMING_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "timing of $database, mode $mode, corner $corner"
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
