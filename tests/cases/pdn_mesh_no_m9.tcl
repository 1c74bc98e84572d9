# A grid that scripts/check_pdn_mesh.tcl cannot read: VDD has no M9 strap.
set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      odb::dbSBox_destroy $box
    }
  }
}
