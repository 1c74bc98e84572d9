source flow/common.tcl

open_stage build/flow/2_1_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails, M5 to M7 straps for the via stacks, and an M8 and M9 mesh
# under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 1.0

# MESH
# The M8 and M9 pairs straddle the bump rows and columns, VSS 2.5 um south or
# west of a bump's centre line and VDD 2.5 um north or east of it. The bump
# pitch is a whole number of mesh pitches, so every 16 um pad covers two
# straps of its own net on M9, VSS at -2.5 and +7.5 um and VDD at -7.5 and
# +2.5 um from its centre line. pdngen counts the offset from the core origin
# to the centre of a pair's first strap, which is VSS, and the first pair is
# kept wholly inside the core. The core ends 1.65 um short of the east bump
# column's centre line, so the pads there cover one strap of each net (VDD at
# x = 317.5 um and VSS at 322.5 um).
set mesh_width 1.6
set mesh_spacing 3.4
set mesh_pitch 10.0
if {abs($bump_pitch / $mesh_pitch - round($bump_pitch / $mesh_pitch)) > 1e-6} {
  error "bump pitch $bump_pitch is not a whole number of mesh pitches ($mesh_pitch)"
}
proc mesh_offset {core_origin} {
  global bump_offset mesh_width mesh_spacing mesh_pitch
  set first [expr {$bump_offset - ($mesh_width + $mesh_spacing) / 2.0 - $core_origin}]
  set offset [expr {$first - floor($first / $mesh_pitch) * $mesh_pitch}]
  if {$offset < $mesh_width / 2.0} {
    set offset [expr {$offset + $mesh_pitch}]
  }
  return [format %.3f $offset]
}
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDefUnits]
set mesh_offset_x [mesh_offset [expr {[$core xMin] / double($dbu)}]]
set mesh_offset_y [mesh_offset [expr {[$core yMin] / double($dbu)}]]
puts "mesh offsets from the core origin: M9 $mesh_offset_x um, M8 $mesh_offset_y um"
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_y
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 rails across each macro. M5 straps over the
# macro join them to the core grid. The core grid stops at the macro grid's
# halo. At the placement halo of 2 um the core straps ended 0.05 um short of
# the top rail of the last row under the root macros, which then had no via
# and drew its VSS along M1 and M2 (run 005: 4.9% VSS drop at y = 201.4 um).
# A grid halo of 1 um takes the straps past that rail.
set grid_halo 1.0
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $srams \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage build/flow/2_2_pdn.odb
