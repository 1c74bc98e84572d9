# Times in ps, capacitance in fF. The mode file sets lpm_mode to func, shift
# or capture before it sources this file.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CORE AND RING CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]

# GROUP CLOCKS
# Each group root gates one pulse of core_clk in a 4 ns frame. Edges count
# core_clk edges from the frame start F (edge 1 rises at F). In shift, group g
# passes the pulse that starts 1 + g/2 ns after F, groups 1 and 3 from the
# inverted clock. In capture all groups pass the pulse at F + 1 ns. The ring
# root carries group 1's clock in both test modes.
set group_roots {}
foreach group {0 1 2 3} {
  lappend group_roots [get_pins u_test_clock.u_group_gate_$group.u_cell/GCLK]
}
set ring_root [get_pins u_test_clock.u_ring_gate.u_cell/GCLK]

if {$lpm_mode eq "shift"} {
  foreach group {0 1 2 3} {
    set first [expr {3 + $group}]
    set roots [lindex $group_roots $group]
    if {$group == 1} {
      lappend roots $ring_root
    }
    create_generated_clock -name shift_clk$group -source [get_ports core_clk] \
      -edges [list $first [expr {$first + 1}] [expr {$first + 8}]] $roots
  }
}
if {$lpm_mode eq "capture"} {
  create_generated_clock -name capture_clk -source [get_ports core_clk] \
    -edges {3 4 11} [concat $group_roots $ring_root]
}

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# test_mode is static, low in func and high in both scan modes.
set_case_analysis [expr {$lpm_mode eq "func" ? 0 : 1}] [get_ports test_mode]
# Each mode holds scan_en, so its change is never timed here.
set_case_analysis [expr {$lpm_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
# The internal scan enable register follows scan_en a frame later and is held
# with it, and at 0 while test_mode is low. It drives QN, so QN is 0 only in
# shift. Its network is measured against the closed frame instead.
set_case_analysis [expr {$lpm_mode eq "shift" ? 0 : 1}] [get_pins u_test_clock.scan_enable*/QN]
# The group mux select register follows the internal scan enable one frame
# later and is held with it, so QN is 0 only in shift: groups 1 and 3 take the
# inverted clock in shift and the upright one in capture and func. Left free,
# the timer would also bring core_clk through the register's clock-to-Q arc
# and the select into the group clocks' latency.
set_case_analysis [expr {$lpm_mode eq "shift" ? 0 : 1}] [get_pins u_test_clock.shift_select*/QN]

# In func the ring root selects ring_clk. OpenSTA's clock network ignores the
# select constant and would also bring core_clk to the ring registers through
# the mux's other input, so that arc is disabled.
if {$lpm_mode eq "func"} {
  set_disable_timing -from B1 -to Y [get_cells u_test_clock.u_ring_mux.u_cell]
}

# UNCERTAINTY
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set test_clocks [get_clocks -quiet {shift_clk* capture_clk}]
if {[llength $test_clocks]} {
  set_clock_uncertainty -setup 120 $test_clocks
}

# DRIVERS, LOADS AND DERATES
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set request_in [get_ports {req_valid req_key[*] req_tag[*]}]
set result_out [get_ports {req_ready res_*}]
set ring_in [get_ports {ring_in_*}]
set ring_out [get_ports {ring_out_*}]

# Functional ports against the clock of their registers: core_clk and
# ring_clk in func, capture_clk in capture. In shift the ring node runs on a
# group clock too, so all of them count from core_clk, and they are cut below.
set core_reference [dict get {func core_clk shift core_clk capture capture_clk} $lpm_mode]
set ring_reference [dict get {func ring_clk shift core_clk capture capture_clk} $lpm_mode]
# Every reference is measured before the first port delay is set: each
# measurement times the whole design, and a port delay set in between would
# make the next one start again from nothing.
set reference_clocks [list $core_reference $ring_reference core_clk]
if {$lpm_mode eq "shift"} {
  lappend reference_clocks shift_clk0 shift_clk1 shift_clk2 shift_clk3
}
set reference [dict create]
foreach clock $reference_clocks {
  if {![dict exists $reference $clock]} {
    dict set reference $clock [at_mean_arrival $clock]
  }
}
set core [dict get $reference $core_reference]
set ring [dict get $reference $ring_reference]
set_input_delay {*}$core -max 450 $request_in
set_input_delay {*}$core -min 0 $request_in
set_output_delay {*}$core -max 400 $result_out
set_output_delay {*}$core -min 0 $result_out
set_input_delay {*}$core -max 500 [get_ports bus_in*]
set_input_delay {*}$core -min 0 [get_ports bus_in*]
set_output_delay {*}$core -max 500 [get_ports bus_out*]
set_output_delay {*}$core -min 0 [get_ports bus_out*]
set_input_delay {*}$ring -max 3200 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 3200 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# The frame start is sampled by the test clock unit on core_clk in the test
# modes. In func that unit holds its frame registers, so the port is idle.
if {$lpm_mode eq "func"} {
  # test_frame is used in test mode only and is held low in func.
  set_case_analysis 0 [get_ports test_frame]
} else {
  set frame [dict get $reference core_clk]
  set_input_delay {*}$frame -max 450 [get_ports test_frame]
  set_input_delay {*}$frame -min 0 [get_ports test_frame]
}

# Chain 4g+c belongs to group g and is budgeted against that group's pulse.
# The scan ports are idle in func. scan_in reaches only SI pins, which the
# scan enable, held at 0 by test_mode, never selects, and the tester reads
# scan_out only in the scan modes. The specification gives them no budget
# in func, so they keep the shift budget and are cut below. Each stitched
# port counts there from the functional clock of the register at its end of
# the chain, core_clk or ring_clk, so that its cut stays inside that clock: a
# port counted from core_clk at a chain that ends on a ring register made a
# core_clk to ring_clk crossing without a bound. Before the flow stitches the
# chains, scan_in drives nothing and scan_out is tied low, so only stitched
# ports are cut, and the others count from core_clk.
set scan_port_clock [dict create]
if {$lpm_mode eq "func"} {
  set ring_registers [dict create]
  foreach cell [all_registers -clock [get_clocks ring_clk]] {
    dict set ring_registers [get_full_name $cell] 1
  }
  set core_registers [dict create]
  foreach cell [all_registers -clock [get_clocks core_clk]] {
    dict set core_registers [get_full_name $cell] 1
  }
  # The clock of the register that a chain end pin belongs to.
  proc scan_end_clock {port pins core_registers ring_registers} {
    set clocks {}
    foreach pin $pins {
      set cell [get_full_name [get_cells -of_objects $pin]]
      set core [dict exists $core_registers $cell]
      set ring [dict exists $ring_registers $cell]
      if {$core == $ring} {
        error "[get_full_name $port]: chain end $cell is clocked by [expr {$core ? {both core_clk and ring_clk} : {neither core_clk nor ring_clk}}] in func"
      }
      lappend clocks [expr {$core ? "core_clk" : "ring_clk"}]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] > 1} {
      error "[get_full_name $port]: chain ends on registers of both core_clk and ring_clk"
    }
    return $clocks
  }
  foreach port [get_ports scan_in*] {
    set pins [get_fanout -from $port -endpoints_only -flat]
    if {[llength $pins]} {
      dict set scan_port_clock [get_full_name $port] \
        [scan_end_clock $port $pins $core_registers $ring_registers]
    }
  }
  foreach port [get_ports scan_out*] {
    set pins [lsearch -all -inline -glob \
      [lmap pin [get_fanin -to $port -startpoints_only -flat] {get_full_name $pin}] */CLK]
    if {[llength $pins]} {
      dict set scan_port_clock [get_full_name $port] \
        [scan_end_clock $port [get_pins $pins] $core_registers $ring_registers]
    }
  }
}
for {set group 0} {$group < 4} {incr group} {
  for {set chain [expr {4 * $group}]} {$chain < 4 * $group + 4} {incr chain} {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      if {$lpm_mode eq "func"} {
        set clock core_clk
        if {[dict exists $scan_port_clock $port]} {
          set clock [dict get $scan_port_clock $port]
        }
        set scan [dict get $reference $clock]
      } else {
        set scan [dict get $reference [expr {$lpm_mode eq "shift" ? "shift_clk$group" : "capture_clk"}]]
      }
      if {[string match scan_in* $port]} {
        set_input_delay {*}$scan -max 2000 [get_ports $port]
        set_input_delay {*}$scan -min 0 [get_ports $port]
      } else {
        set_output_delay {*}$scan -max 2000 [get_ports $port]
        set_output_delay {*}$scan -min 0 [get_ports $port]
      }
    }
  }
}
if {$lpm_mode eq "func"} {
  set stitched_in [get_ports -quiet [lsearch -all -inline -glob [dict keys $scan_port_clock] scan_in*]]
  set stitched_out [get_ports -quiet [lsearch -all -inline -glob [dict keys $scan_port_clock] scan_out*]]
  if {[llength $stitched_in]} {
    set_false_path -from $stitched_in
  }
  if {[llength $stitched_out]} {
    set_false_path -to $stitched_out
  }
}

# CROSSINGS AND ASYNCHRONOUS INPUTS
# Ring and core exchange held data and level toggles through two-flop
# synchronizers. Each path is bounded to one core_clk period, so the data is
# settled before the toggle has passed the synchronizer, and hold is not
# checked because the clocks have no phase relation.
set core_side [get_clocks -quiet {core_clk shift_clk* capture_clk}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_side
set_max_delay 1000 -ignore_clock_latency -from $core_side -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to $core_side
set_false_path -hold -from $core_side -to [get_clocks ring_clk]

# A reset pin asserts its synchronizer at once and gates the handshake
# outputs without a clock. The bound is one period of the clock it serves.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# scan_en is asynchronous too, but every mode holds it by case analysis, so
# a bound here would match no path. Its bound is in scan_en.sdc, which only
# the scan enable check reads.

# MODE EXCEPTIONS
# In shift the internal scan enable is held at 1, so every scan flop loads SI
# and not D, every functional clock gate is held open by SE, and every macro
# has ce low, and the tester ignores the functional outputs. OpenSTA times the
# D input of a scan flop whatever SE holds, so those checks are cut here.
# Exceptions from the scan clocks to thousands of pins made every timing tag
# carry the pin list, and a shift session took over an hour to time, so most
# scan flops' and every functional clock gate's checks are disabled instead,
# and the rest are cut by false paths with short pin lists.
if {$lpm_mode eq "shift"} {
  set functional_in [concat $request_in [get_ports bus_in*] $ring_in]
  set scan_clocks [get_clocks {core_clk shift_clk*}]
  # Registers whose D the functional inputs reach keep their D check, so
  # that the inputs' paths are cut by a false path of their own. The plain
  # registers on the group clocks (synchronizer stages in the ring node) load
  # D in shift too.
  # Each port's net bears its name. The search runs forward through the
  # logic and stops at registers, clock gates and macros.
  set input_cells [dict create]
  set seen [dict create]
  set nets {}
  foreach port $functional_in {
    lappend nets [get_nets [get_full_name $port]]
  }
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set ref [get_property $cell ref_name]
      if {[regexp {^(SDF|DFF|ICG|fakeram)} $ref]} {
        if {[get_property $pin lib_pin_name] eq "D"} {
          dict set input_cells $name 1
        }
        continue
      }
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $output]
        if {[llength $net]} {
          lappend next $net
        }
      }
    }
    set nets $next
  }
  set disabled_cells {}
  set cut_data {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks shift_clk*]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "D"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match SDFH* [get_property $cell ref_name]] && ![dict exists $input_cells [get_full_name $cell]]} {
      lappend disabled_cells $cell
    } else {
      lappend cut_data $pin
    }
  }
  set gate_cells {}
  foreach cell [get_cells -filter "ref_name =~ ICG*"] {
    if {![string match u_test_clock.* [get_full_name $cell]]} {
      lappend gate_cells $cell
    }
  }
  set macro_inputs {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend macro_inputs $pin
    }
  }
  # The D check of every other scan flop; its SI check stays.
  set_disable_timing -from CLK -to D $disabled_cells
  # The enable check of every functional clock gate, which SE holds open.
  set_disable_timing -from CLK -to ENA $gate_cells
  # D of the registers that the functional inputs reach, and of the plain
  # registers, from the inputs and the scan clocks. Paths from ring_clk keep
  # their crossing bound.
  set_false_path -from [concat $functional_in $scan_clocks] -to $cut_data
  # Macro inputs, which ce low ignores, and the functional outputs.
  set_false_path -to $macro_inputs
  set_false_path -to [concat $result_out [get_ports bus_out*] $ring_out]
}
