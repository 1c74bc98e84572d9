source flow/common.tcl

open_stage build/flow/3_detail_place.odb

# CONGESTION
# A global route of the placed cells with the adjustments of the global
# route stage, for the overflow and the congestion at the channel mouths.
foreach {layer adjustment} [list M2 $routing_adjustment M3 0.20 M4 0.10 M5 0.10 M6 0.10 M7 0.10] {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 5 -verbose -congestion_report_file build/flow/reports/congestion_place.rpt
