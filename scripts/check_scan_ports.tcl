#!/bin/sh
# Runs under OpenROAD, with the database as the only argument. \
exec env CHECK_DATABASE="$1" openroad -threads 4 -no_splash -no_init -exit "$0"

# SCAN PORT REFERENCES IN FUNC
# The func constraints cut the stitched scan ports, which are idle in that
# mode, and count each from the functional clock of the register at its end
# of the chain, so that the cut stays inside one clock (specification,
# Timing exceptions in shift). This check takes the chain ends from the
# netlist and the clocks of their registers from the timer, and the clocks
# that each port's delays count from from the constraints as the timer
# writes them out, and the two must agree. A stitched port that the func
# constraints time, or whose delays or register clock cannot be read, fails.
# SCAN_PORTS_CASE names a case file that is read after the constraints.

source [file join [file dirname [info script]] checks_common.tcl]
source [file join $project_root flow/common.tcl]

run_check check_scan_ports {
  read_corner_libraries [list slow]
  set block [open_database]
  read_sdc $project_root/constraints/func.sdc
  if {[info exists ::env(SCAN_PORTS_CASE)] && $::env(SCAN_PORTS_CASE) ne ""} {
    puts "case $::env(SCAN_PORTS_CASE)"
    source $::env(SCAN_PORTS_CASE)
  }

  # CHAIN ENDS
  # A stitched scan_in drives the SI pin of its chain's first register; a
  # stitched scan_out is driven from its last register's clock pin. Ports of
  # chains not yet stitched are left out.
  set ends [dict create]
  foreach port [get_ports scan_in*] {
    set pins [get_fanout -from $port -endpoints_only -flat]
    if {[llength $pins]} {
      dict set ends [get_full_name $port] \
        [lmap pin $pins {get_pins [get_full_name [get_cells -of_objects $pin]]/CLK}]
    }
  }
  foreach port [get_ports scan_out*] {
    set starts [lmap pin [get_fanin -to $port -startpoints_only -flat] {get_full_name $pin}]
    set clock_pins [lsearch -all -inline -glob $starts */CLK]
    if {[llength $clock_pins]} {
      dict set ends [get_full_name $port] [lmap pin $clock_pins {get_pins $pin}]
    }
  }
  if {![dict size $ends]} {
    fail_check "no stitched scan port in $database"
  }
  figure stitched_ports [dict size $ends]

  # Each stitched port must be cut in func: no path from or to it is timed.
  set uncut {}
  dict for {name clock_pins} $ends {
    set port [get_ports $name]
    set paths [expr {[string match scan_in* $name] ? [find_timing_paths -from $port -path_delay max]
                                                   : [find_timing_paths -to $port -path_delay max]}]
    if {[llength $paths]} {
      lappend uncut $name
    }
  }
  target ports_cut [expr {![llength $uncut]}] \
    "[llength $uncut] stitched scan ports are timed in func[expr {[llength $uncut] ? ": $uncut" : ""}]"

  # PORT DELAYS
  # The clocks of every set_input_delay and set_output_delay on a scan port,
  # as the timer holds them.
  file mkdir $check_output
  set written $check_output/check_scan_ports_func.sdc
  write_sdc -no_timestamp $written
  set channel [open $written]
  set port_clocks [dict create]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(input|output)_delay\s} $line]} {
      if {![regexp {\[get_ports \{(scan_(?:in|out)\[\d+\])\}\]$} $line -> name]} {
        continue
      }
      if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
        close $channel
        error "unparsed delay line in the written constraints: $line"
      }
      dict lappend port_clocks $name $clock
    }
  }
  close $channel

  # Each port's delays must count from the one clock of its chain end.
  set mismatched {}
  set unread {}
  set counts [dict create core_clk 0 ring_clk 0]
  dict for {name clock_pins} $ends {
    set register_clocks {}
    foreach pin $clock_pins {
      foreach clock [get_property $pin clocks] {
        lappend register_clocks [get_name $clock]
      }
    }
    set register_clocks [lsort -unique $register_clocks]
    set delay_clocks [expr {[dict exists $port_clocks $name] ? [lsort -unique [dict get $port_clocks $name]] : {}}]
    set end [join [lmap pin $clock_pins {get_full_name $pin}]]
    puts [format "%-13s delays %-9s chain end %-9s %s" $name [join $delay_clocks ,] [join $register_clocks ,] $end]
    if {[llength $register_clocks] != 1 || ![llength $delay_clocks]} {
      lappend unread $name
      continue
    }
    if {[dict exists $counts $register_clocks]} {
      dict incr counts $register_clocks
    }
    if {$delay_clocks ne $register_clocks} {
      lappend mismatched "$name ([join $delay_clocks ,] against $register_clocks at $end)"
    }
  }
  figure chain_ends_core_clk [dict get $counts core_clk]
  figure chain_ends_ring_clk [dict get $counts ring_clk]
  target ports_read [expr {![llength $unread]}] \
    "[llength $unread] stitched scan ports without port delays or one clock at their chain end[expr {[llength $unread] ? ": $unread" : ""}]"
  target port_clock [expr {![llength $mismatched]}] \
    "[llength $mismatched] stitched scan ports count from another clock than the register at their chain end[expr {[llength $mismatched] ? ": $mismatched" : ""}]"
}
