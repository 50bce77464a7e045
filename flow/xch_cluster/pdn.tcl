source flow/xch_cluster/setup.tcl
open_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# monitor bump
# the monitor's VDD bump feeds the monitor alone, so no M8 or M9 of the
# cluster lies under its 16 um pad; the site is the centre of the keep-out
set bump_pitch 50.0
set pad_size 16.0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M1"} {
    set keepout [$obstruction getBBox]
  }
}
set monitor_x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
set monitor_y [expr {([$keepout yMin] + [$keepout yMax]) / 2.0 / $dbu}]
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($monitor_x - $pad_size / 2) * $dbu)}] [expr {round(($monitor_y - $pad_size / 2) * $dbu)}] \
    [expr {round(($monitor_x + $pad_size / 2) * $dbu)}] [expr {round(($monitor_y + $pad_size / 2) * $dbu)}]
}

set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_south [expr {double([$core yMin]) / $dbu}]

# spine grid
# rails and M5 and M6 straps as in the tiles, and M7 straps down to the tile
# and spine grids, a VDD and a VSS strap every 5.4 um. That leaves about
# three quarters of M7 to the spine's signals, which use little of it, and
# halves the drop in the spine's own grid against straps every 10.8 um.
define_pdn_grid -name cluster
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.7 -extend_to_boundary

# M7 beside the monitor
# a second pair of M7 straps between the regular ones, over 30 um either
# side of the monitor's site, carries the current that its missing bump
# would have fed down to the spine and the tiles beside it; the spine rows
# and their M5 straps stop at the keep-out, so the rows beside it hang on
# the straps above them
set dense_reach 30.0
set dense_first [expr {4.05 + 5.4 * floor(($monitor_x - $dense_reach - $core_west) / 5.4)}]
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset $dense_first \
  -number_of_straps [expr {round(2 * $dense_reach / 5.4) + 1}] -extend_to_boundary

# bump mesh
# a VDD and a VSS strap under every bump row (M8) and column (M9), VDD 4 um
# below or west of the bump centre and VSS 4 um above or east of it, so every
# pad covers a strap of its own net, and three more pairs between bump rows
# and columns, every 12.5 um. M8 and M9 carry nothing else and take no strap
# wider than 2 um, and in sign-off they are as thin as M7 (0.4 ohm a
# square): with pairs every 25 um and second VDD straps beside the monitor,
# the peak-exchange workload left 2.42% of VDD drop at the spine's west end,
# half of it along the mesh. Offsets count from the core's corner.
set mesh_width 2.0
set mesh_spacing [expr {8.0 - $mesh_width}]
set mesh_pitch [expr {$bump_pitch / 2}]
foreach start {21.0 33.5} {
  add_pdn_stripe -grid cluster -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$start - $core_south}] -starts_with POWER -extend_to_boundary
  add_pdn_stripe -grid cluster -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$start - $core_west}] -starts_with POWER -extend_to_boundary
}

add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# tiles
# the M7 straps land on the tiles' M6 supply pins
define_pdn_grid -name tiles -macro -cells xch_tile -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
