source flow/common.tcl

# One corner and one mode a session. With two corners loaded, a timing
# model takes the slow clock-to-output at the fast corner too.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views build/flow/views
file mkdir $views

read_corner_libraries [list $corner]
read_db build/flow/final.odb
source $platform_dir/setRC.tcl
# The first read, with ideal clocks, only finds the clock-gate pins that the
# mode holds. The port budgets are set by the second, with the tree. In shift
# each budget takes some ten minutes with every clock gate held open, so the
# slow read is made once.
set ::clock_tree_built 0
read_mode $mode
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same
# parasitics. The func session of a corner extracts them, the others read
# its file.
set spef $views/lpm_engine_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# The held clock-gate pins that read_mode marks as toggling serve the flow's
# timer only, and stay out of the hand-off SDC.
if {[llength $toggled_pins]} {
  unset_case_analysis [get_pins $toggled_pins]
}
write_sdc -no_timestamp $views/lpm_engine_$mode.sdc
if {[llength $toggled_pins] && $mode eq "func"} {
  set_case_analysis rising [get_pins $toggled_pins]
}

if {$mode eq "func"} {
  # TIMING MODEL
  # The model would count the ports' driving cell into every arc, which the
  # integrating level then adds again, so the drive is taken off here.
  set_drive 0 [all_inputs]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name lpm_engine_$corner $views/lpm_engine_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lpm_engine.lef
  set physical_only {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/lpm_engine.v
}
