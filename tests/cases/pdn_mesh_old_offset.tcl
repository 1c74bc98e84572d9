# A mesh that scripts/check_pdn_mesh.tcl must reject: every M9 strap moved
# 0.8 um west, where the fixed offset of 9.54 um put it. Each VDD pad then
# covers one VDD strap, and the east column's VDD pads none.
set block [ord::get_db_block]
set shift [expr {round(0.8 * [$block getDefUnits])}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] - $shift}] [$box yMin] \
        [expr {[$box xMax] - $shift}] [$box yMax] [$box getWireShapeType]
      odb::dbSBox_destroy $box
    }
  }
}
