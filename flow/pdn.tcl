add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLOCK TRACKS
# The core clock trunk runs east and west on M6 in the south band, and its
# branches run north on M7 at the channel centres and at the gaps between
# port groups 0 and 1 and 2 and 3, all on an eighth of the core width. The
# M7 and M8 pitch is an eighth of that, so every branch track lies midway
# between two M7 pairs, and the M6 and M8 straps leave the trunk midway
# between two straps.
set core_width [expr {$core_ux - $core_lx}]
set trunk_y [expr {$core_ly + $south_band / 2.0}]
set branch_pitch [expr {$core_width / 8.0}]
set mesh_pitch [expr {0.002 * floor($branch_pitch / 8.0 / 0.002)}]
set m7_offset [expr {($mesh_pitch - 0.704) / 2.0}]
set m8_offset [expr {fmod($trunk_y - $core_ly - $mesh_pitch / 4.0, $mesh_pitch / 2.0)}]
set m9_offset [expr {fmod($core_width - 2.0, 6.0) / 2.0 + 1.0}]

# CORE GRID
# M6 lies under M8 at the same pitch, so each M7 pair crossing stacks its
# vias from M6 to M8. The default via arrays between M6 and M7 and between
# M8 and M9 break the deck's via spacing, so those connections take a wider
# cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing [expr {$mesh_pitch / 2.0 - 0.288}] \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $mesh_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing [expr {$mesh_pitch / 2.0 - 2.0}] \
  -pitch $mesh_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CHANNEL STRAPS
# Two more M7 pairs at each channel centre stand over the side macros' M5
# straps and leave 1.5 um free for the clock branch between them.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.156 -pitch [expr {2 * $branch_pitch}] \
  -offset [expr {$branch_pitch - 1.75}] -starts_with POWER
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.156 -pitch [expr {2 * $branch_pitch}] \
  -offset [expr {$branch_pitch + 1.05}] -starts_with POWER

# PAYLOAD MACROS
# M7 stands over every M5 strap, so each crossing with an M8 strap stacks
# vias from M4 to M8. The solver feeds a macro at the middle of each M4 rail,
# so a strap of each net lies 0.675 um either side of it.
set payload_width [expr {[[[ord::get_db] findMaster fakeram7_64x256] getWidth] / double($dbu)}]
set payload_offset [expr {fmod($payload_width / 2.0 - 0.675, 5.4)}]
define_pdn_grid -name payload -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid payload -layer M5 -width 0.312 -spacing 1.038 -pitch 5.4 -offset $payload_offset
add_pdn_stripe -grid payload -layer M7 -width 0.288 -spacing 1.062 -pitch 5.4 -offset $payload_offset
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid payload -layers {M7 M8}

# SIDE MACROS
# Eight M5 straps on 0.7 um, the middle two 0.35 um either side of the macro's
# centre line and the next four under the channel's M7 pairs. The M6 straps
# give each net two rows across the macro and are no denser, because signal
# wires take 40% of the M6 tracks over these macros.
set side_width [expr {[[[ord::get_db] findMaster fakeram7_64x21] getWidth] / double($dbu)}]
define_pdn_grid -name side -voltage_domains CORE -macro -cells fakeram7_64x21 \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid side -layer M5 -width 0.312 -spacing 0.388 -pitch 1.4 -offset [expr {$side_width / 2.0 - 2.45}]
add_pdn_stripe -grid side -layer M6 -width 0.288 -spacing 2.112 -pitch 4.8 -offset 1.0
add_pdn_connect -grid side -layers {M4 M5}
add_pdn_connect -grid side -layers {M5 M6}
add_pdn_connect -grid side -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
