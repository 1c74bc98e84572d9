source flow/common.tcl

# CLOCK NET DETOURS
# Each clock net's pin spread (half perimeter of its instances' origins)
# against the length of its global route guides on M4 and above, from a
# database that keeps its guides. The guide length counts each guide box
# by its long side, so it runs somewhat above the route's wire length.
read_lefs
read_db $::env(DETOUR_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set channel [open $::env(DETOUR_REPORT) w]
puts $channel "# net pin_spread_um guide_length_um pins"
set nets 0
set detoured 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 2} {
    continue
  }
  set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set guides [$net getGuides]
  if {![llength $guides]} {
    error "clock net [$net getName] has no global route guides"
  }
  set length 0.0
  foreach guide $guides {
    if {[[$guide getLayer] getRoutingLevel] < 4} {
      continue
    }
    set box [$guide getBox]
    set length [expr {$length + max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $dbu}]
  }
  puts $channel [format "%s %.1f %.1f %d" [$net getName] $spread $length [llength $xs]]
  if {$spread > 20.0} {
    incr nets
    if {$length > 2.0 * $spread} {
      incr detoured
    }
  }
}
close $channel
puts "clock nets spread over more than 20 um: $nets, with guides over twice their spread: $detoured"
