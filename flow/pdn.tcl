# Power grid of mcs_top

source $::env(FLOW_DIR)/load.tcl
load_stage $::env(PREVIOUS_DB)

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the bumps
# Bumps stand at the bump pitch in a checkerboard of VDD and VSS, centred on the outline, with every 16 um pad inside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD_SIZE)
set columns [expr {int(floor(($die_width - $pad) / $pitch)) + 1}]
set rows [expr {int(floor(($die_height - $pad) / $pitch)) + 1}]
set bump_file [open $::env(STAGE_DIR)/bumps.csv w]
puts $bump_file "net,x_um,y_um,size_um"
set column_x {}
set row_y {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {$die_width / 2.0 + ($column - ($columns - 1) / 2.0) * $pitch}]
}
for {set row 0} {$row < $rows} {incr row} {
  lappend row_y [expr {$die_height / 2.0 + ($row - ($rows - 1) / 2.0) * $pitch}]
}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    puts $bump_file [format "%s,%.3f,%.3f,%.1f" $net [lindex $column_x $column] [lindex $row_y $row] $pad]
  }
}
close $bump_file
puts "Bumps: $columns columns by $rows rows at $pitch um"

# Lay out the core grid
# Rails on M1 and M2 follow the rows. M5 to M7 are kept sparse, since signals share them. M8 and M9 carry power
# only and are dense over the whole outline: each M9 pair of VSS and VDD is registered to the bump columns, so that
# every pad covers straps of its own rail, and one M8 pair is centred on the lower bump row.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset [expr {$::env(PDN_M5_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -pitch $::env(PDN_M6_PITCH) \
  -offset [expr {$::env(PDN_M6_PITCH) / 4.0}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $::env(PDN_M7_PITCH) \
  -offset [expr {$::env(PDN_M7_PITCH) / 4.0}]

# Register the top straps to the bumps
# A pair repeats at its pitch; its VSS strap is centred a quarter pitch before the bump line and its VDD strap a
# quarter pitch after it. Offsets count from the core's corner to a strap's centre.
proc registered_offset {line origin pitch} {
  set first [expr {$line - $pitch / 4.0 - $origin}]
  return [expr {$first - floor($first / $pitch) * $pitch}]
}
set m9_offset [registered_offset [lindex $column_x 0] $core_llx $::env(PDN_M9_PITCH)]
set m8_offset [registered_offset [lindex $row_y 0] $core_lly $::env(PDN_M8_PITCH)]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $::env(PDN_M8_PITCH) \
  -spacing [expr {$::env(PDN_M8_PITCH) / 2.0 - $::env(PDN_M8_WIDTH)}] -offset $m8_offset -starts_with GROUND \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $::env(PDN_M9_PITCH) \
  -spacing [expr {$::env(PDN_M9_PITCH) / 2.0 - $::env(PDN_M9_WIDTH)}] -offset $m9_offset -starts_with GROUND \
  -extend_to_boundary

# Join the layers
# Vias from M6 up are spaced out by cut pitch, because the default arrays break the kit's cut spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cross the macros' M4 supply pins with M5 straps
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
define_pdn_grid -name macros -macro -cells {fakeram7_64x256 fakeram_256x64} -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid macros -layer M5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_MACRO_M5_PITCH) \
  -offset [expr {$::env(PDN_MACRO_M5_PITCH) / 4.0}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $::env(STAGE_DIR)/failed_vias.rpt

# Check that both nets are whole
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(STAGE_DIR)/grid_$net.rpt
}

save_stage pdn
