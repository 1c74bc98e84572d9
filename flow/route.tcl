source flow/common.tcl

read_db build/flow/5_1_global_route.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
set drc_report build/flow/reports/route_drc.rpt
# The router stops after its pass with index 5, the sixth. In run 005 the
# markers left after that sat at the pins of root tables /32 and /40, and
# later passes took up to 20 minutes each on that spot while clearing a few
# dozen. What is left goes to the ECO stage and sign-off.
detailed_route -output_drc $drc_report -drc_report_iter_step 1 -droute_end_iter 5 -verbose 1

# The router leaves its remaining markers in the report. They are counted
# here, and the stage is saved either way so that sign-off can show them.
set markers 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
}
puts "router markers: $markers"
report_design_area

save_stage build/flow/5_2_route.odb
