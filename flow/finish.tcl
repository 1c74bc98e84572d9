source flow/common.tcl

read_db $::env(FINISH_IN)

# FILL
# Plain fillers only. Decaps placed after routing can break spacing to the
# M1 wires.
filler_placement $filler_cells
check_placement -verbose

# SUPPLIES
# Fillers, and any buffer that repair added, join the rails.
global_connect

# DATABASE, DEF AND NETLIST
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
save_stage build/flow/final.odb
write_def build/flow/final.def
write_verilog -remove_cells $physical_only build/flow/final.v
report_design_area
