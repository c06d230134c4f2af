add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CLOCK TRACKS
# The core clock trunk runs east and west on M6 in the south band, and its
# branches run north on M7 at the channel centres and at the gaps between
# port groups 0 and 1 and 2 and 3, all on an eighth of the core width. The
# straps below are offset to stay clear of them.
set core_width [expr {$core_ux - $core_lx}]
set trunk_y [expr {$core_ly + $south_band / 2.0}]
set m6_pitch 5.4
set m6_pair [expr {2 * 0.288 + 0.096}]
set m6_offset [expr {fmod($trunk_y - $core_ly + $m6_pitch / 2.0 - $m6_pair / 2.0, $m6_pitch)}]
set m7_pitch [expr {$core_width / 16.0}]
set m7_offset [expr {$core_width / 32.0}]

# CORE GRID
# The default via arrays between M6 and M7 and between M8 and M9 break the
# deck's via spacing, so those connections take a wider cut pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The macros draw most of the power, so over them the M5 straps that join
# their M4 rails and the M8 straps stand at twice the core density.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeram7_64x21} \
  -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid macros -layer M8 -width 1.6 -spacing 0.4 -pitch 5.4 -offset 2.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid macros -layers {M7 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen
