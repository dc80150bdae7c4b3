source flow/settings/common.tcl
source flow/settings/pdn.tcl

load_stage $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
# The M7 straps sit on the signal track grid, with their edges on the edges of a track's wire,
# so the tracks beside and between them stay usable. The offset is to the first strap's centre.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset 4.0
# The mesh starts with VSS, so the last VDD strap can fall up to a pitch short of the east edge,
# west of the output FIFO column. One more M9 pair is centred on the column to feed it directly.
set fifo_box [[find_macro *u_out_fifo_w0*] getBBox]
set fifo_centre [expr {([microns [$fifo_box xMin]] + [microns [$fifo_box xMax]]) / 2}]
set core_west [microns [[[ord::get_db_block] getCoreArea] xMin]]
set fifo_mesh_offset [expr {$fifo_centre - $core_west - ($mesh_width + $mesh_spacing) / 2}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $fifo_mesh_offset -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# macro grids
set macro_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $macro_cells} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo_pdn $macro_halo_pdn $macro_halo_pdn $macro_halo_pdn]
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -spacing $macro_strap_spacing \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

check_supplies
save_stage 3_pdn
