#!/bin/sh
# Runs under OpenROAD, with the database as the only argument. \
exec env CHECK_DATABASE="$1" openroad -threads 1 -no_splash -no_init -exit "$0"

source [file join [file dirname [info script]] checks_common.tcl]
source [file join $project_root flow settings.tcl]

run_check check_pdn_mesh {
  set block [open_database]
  set dbu [expr {double([$block getDefUnits])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / $dbu}}]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set half [expr {$bump_pad / 2.0}]

  # M9 STRAPS
  # Segments of one strap are gathered by their centre line.
  set straps {VDD {} VSS {}}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      fail_check "no $net_name net"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        if {[$box getDX] >= [$box getDY]} {
          fail_check "M9 shape of $net_name at ([$box xMin], [$box yMin]) is not a vertical strap"
        }
        set centre [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
        dict update straps $net_name net_straps {
          dict lappend net_straps $centre [list [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
      }
    }
    if {![dict size [dict get $straps $net_name]]} {
      fail_check "no M9 strap on $net_name"
    }
    figure [string tolower $net_name]_m9_straps [dict size [dict get $straps $net_name]]
  }
  set pitch {}
  foreach net_name {VDD VSS} {
    set centres [lsort -real [dict keys [dict get $straps $net_name]]]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
      lappend pitch [expr {$right - $left}]
    }
  }
  if {![llength $pitch]} {
    fail_check "fewer than two M9 straps of each net, no pitch"
  }
  set pitch [tcl::mathfunc::min {*}$pitch]
  figure m9_pitch_um [format %.3f $pitch]

  # Length of the union of intervals inside low to high.
  proc covered {intervals low high} {
    set length 0.0
    set reach $low
    foreach interval [lsort -real -index 0 $intervals] {
      lassign $interval start end
      set start [expr {max($start, $reach)}]
      set end [expr {min($end, $high)}]
      if {$end > $start} {
        set length [expr {$length + $end - $start}]
        set reach $end
      }
    }
    return $length
  }

  # BUMP SITES
  # The array as the IR feed points take it: VDD where i + j is even. A
  # strap counts when its centre line lies under the pad over the pad's
  # whole height. The design puts two straps of the site's net under every
  # pad. Where the core's edge cuts a pad, the part over the core holds
  # fewer: one where it is narrower than the pitch of one net's straps.
  set width [expr {[$die xMax] / $dbu}]
  set height [expr {[$die yMax] / $dbu}]
  set sites 0
  set short {}
  set least {VDD 99 VSS 99}
  set reduced 0
  puts [format "%-16s %-4s %-7s %-8s %s" site net straps required "centre lines"]
  for {set i 0} {$bump_offset + $i * $bump_pitch < $width} {incr i} {
    for {set j 0} {$bump_offset + $j * $bump_pitch < $height} {incr j} {
      set x [expr {$bump_offset + $i * $bump_pitch}]
      set y [expr {$bump_offset + $j * $bump_pitch}]
      set net_name [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
      set required 2
      if {$x - $half < $core_x0 || $x + $half > $core_x1} {
        set part [expr {min($x + $half, $core_x1) - max($x - $half, $core_x0)}]
        set required [expr {$part > 0 ? min(2, int(floor($part / $pitch)) + 1) : 0}]
        incr reduced
      }
      set under {}
      dict for {centre segments} [dict get $straps $net_name] {
        if {abs($centre - $x) <= $half + 1e-6
            && [covered $segments [expr {$y - $half}] [expr {$y + $half}]] >= $bump_pad - 1e-3} {
          lappend under $centre
        }
      }
      incr sites
      set count [llength $under]
      dict set least $net_name [expr {min([dict get $least $net_name], $count)}]
      if {$count < $required} {
        lappend short [format "%s (%g, %g) %d of %d" $net_name $x $y $count $required]
      }
      puts [format "%-16s %-4s %-7d %-8d %s%s" "([format %g $x], [format %g $y])" $net_name $count \
        $required [lsort -real $under] [expr {$count < $required ? "  SHORT" : ""}]]
    }
  }
  if {!$sites} {
    fail_check "no bump site on the die"
  }
  figure bump_sites $sites
  figure sites_cut_by_core_edge $reduced
  figure vdd_least_straps_at_a_site [dict get $least VDD]
  figure vss_least_straps_at_a_site [dict get $least VSS]
  figure sites_short [llength $short]
  target bump_straps [expr {![llength $short]}] [expr {[llength $short]
    ? "[llength $short] of $sites sites lack straps of their net: [join [lrange $short 0 5] {, }]"
    : "every one of $sites sites has its straps, $reduced cut by the core edge"}]
}
