add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set core [$block getCoreArea]

# M9 straps are placed so that the single-cut stacks of the rails and macros, VDD and VSS
# alike, come midway between two free M7 tracks and keep clear of the reserved ones: straps
# alternate every 51 tracks (3.264 um), a whole multiple of three. That
# step also puts a whole VDD and a whole VSS strap over every 8.36 um macro, and leaves the
# 1 um that 1.6 um straps need beside them over long runs.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_origin [lindex $tracks 0]
set track_step [expr {[lindex $tracks 1] - $track_origin}]
set track_pitch [ord::dbu_to_microns $track_step]
set strap_width 1.6
set strap_step [expr {51 * $track_pitch}]
set strap_spacing [expr {$strap_step - $strap_width}]
set strap_pitch [expr {2 * $strap_step}]
set first [expr {int(ceil(double([$core xMin] + [ord::microns_to_dbu 4.0] - $track_origin) / (3 * $track_step))) * 3}]
set strap_offset [expr {[ord::dbu_to_microns [expr {$track_origin + $first * $track_step - [$core xMin]}]] - $strap_width / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_rows 1 -max_columns 1

# The M8 mesh is a grid of its own, because the grid builder wants each rail layer joined
# to the next strap layer above it, and M2 and M8 run the same way. Its straps are narrow and
# lie on rails of their own net, so that the other net's rail stacks pass between them.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set power_rail NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set power_rail [[$inst findITerm VDD] getBBox]
    break
  }
}
set rail_y [expr {([$power_rail yMin] + [$power_rail yMax]) / 2 - [$core yMin]}]
set mesh_width 0.3
set mesh_pitch [expr {40 * $row_height}]
set mesh_spacing [expr {19 * $row_height - $mesh_width}]
set mesh_offset [expr {fmod([ord::dbu_to_microns $rail_y], 2 * $row_height) + 8 * $row_height}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# the narrow macros get M8 straps over their pin strips after the grid (narrow_macro_grid.tcl)
source $::env(FLOW_SCRIPTS)/pdn_procs.tcl
set narrow_masters [lsort -unique [lmap inst [narrow_macros] {[$inst getMaster] getName}]]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && [$master getName] ni [concat $macro_masters $narrow_masters]} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -macro -name macros -cells $macro_masters -voltage_domains CORE \
  -halo {0.4 0.54 0.4 0.54}
add_pdn_connect -grid macros -layers {M4 M9} -max_rows 1 -max_columns 1
