# Boxes of the outline, macros, blockages, cells and pins for
# flow/layout_image.py, from LAYOUT_DB into LAYOUT_BOXES.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set file [open $::env(LAYOUT_BOXES) w]

proc put_box {file kind box} {
  global dbu
  puts $file [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

put_box $file die [$block getDieArea]
put_box $file core [$block getCoreArea]
foreach blockage [$block getBlockages] {
  put_box $file blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    set kind flop
  } else {
    set kind cell
  }
  put_box $file $kind [$inst getBBox]
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    put_box $file pin [$pin getBBox]
  }
}
# Overflowing cells of a global route, from its congestion report.
if {[info exists ::env(LAYOUT_CONGESTION)]} {
  set report [open $::env(LAYOUT_CONGESTION)]
  foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
      puts $file "congestion $x0 $y0 $x1 $y1"
    }
  }
  close $report
}
close $file
exit
