# rails and straps in um; pitches are multiples of the row pair (0.54) or of the layer's track
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
# The M2-M5 via stack leaves an M3 pad 0.09 um wide under each strap. Centred on an M3 track, the
# pad keeps exactly the 0.018 um spacing to the tracks beside it; at 0.3 and 0.072 it stood 0.015
# um from the next track east, where the router left its M3 spacing violations of r29 and r44.
set m5_offset 0.297
set m5_spacing 0.096
set m5_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
# an M7 strap covers exactly nine signal tracks (0.064 um pitch), and a pair repeats every 170
set m7_width 0.544
set m7_spacing 0.224
set m7_pitch 10.88
set m7_offset 0.032
set mesh_width 1.6
set mesh_spacing 0.8
set mesh_pitch 21.6
# M8 at half the mesh pitch taps each M7 strap every 10.8 um, which the output FIFO column needs
set m8_pitch 10.8

# macro grids: M5 straps across the macros' M4 supply rails
set macro_strap_width 0.12
set macro_strap_spacing 0.072
set macro_strap_pitch 2.7
set macro_halo_pdn 2.0

# cut pitches above M6, where pdngen's default via arrays break the cut spacing rules
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114
