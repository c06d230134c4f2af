set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set quarter [expr {($core_ux - $core_lx) / 4.0}]

# MACROS BY PORT AND BANK
# Each staging bank holds one payload and one side macro. The port index is
# the first index in the instance path, and the bank index follows "bank".
set payload_macros {}
set side_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[([0-9]+)} $name -> port] || ![regexp {bank\W*([01])} $name -> bank]} {
    error "macro $name has no port and bank in its path"
  }
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { set kind payload_macros }
    fakeram7_64x21  { set kind side_macros }
  }
  if {[dict exists [set $kind] "$port $bank"]} {
    error "macro $name shares port $port and bank $bank with another"
  }
  dict set $kind "$port $bank" $inst
}
if {[dict size $payload_macros] != 8 || [dict size $side_macros] != 8} {
  error "expected one payload and one side macro for each of 4 ports and 2 banks"
}

# MACRO ROW
# Per port group, bank 0's payload macro is mirrored so that its pins face
# the channel, bank 1's stands in R0 with its pins on the channel side, and
# the two side macros are stacked in the channel, each facing its own bank.
set south_band 12.0
set channel 20.0
set macro_gap 1.0
set row_y [expr {$core_ly + $south_band}]
set payload_width 33.25
set payload_height 46.8
set side_width 5.51
set side_height 11.2
set group_width [expr {2 * $payload_width + $channel}]
if {$quarter - $group_width < 8.0} {
  error "core too narrow for 8 um between port groups"
}

foreach port {0 1 2 3} {
  set group_x [expr {$core_lx + $quarter * ($port + 0.5) - $group_width / 2.0}]
  set channel_center [expr {$group_x + $payload_width + $channel / 2.0}]
  set side_x [expr {$channel_center - $side_width / 2.0}]
  set side_y [expr {$row_y + $payload_height / 2.0 - $side_height - $macro_gap / 2.0}]

  place_macro -macro_name [[dict get $payload_macros "$port 0"] getName] \
    -location [list $group_x $row_y] -orientation MY
  place_macro -macro_name [[dict get $payload_macros "$port 1"] getName] \
    -location [list [expr {$group_x + $payload_width + $channel}] $row_y] -orientation R0
  place_macro -macro_name [[dict get $side_macros "$port 0"] getName] \
    -location [list $side_x [expr {$side_y + $side_height + $macro_gap}]] -orientation R0
  place_macro -macro_name [[dict get $side_macros "$port 1"] getName] \
    -location [list $side_x $side_y] -orientation MY
}

# KEEP-OUTS
# The channel lanes carry the macros' buses, so placement keeps logic out of
# them. The blockages are soft to leave room for later repair buffers.
set halo 1.08
foreach inst [concat [dict values $payload_macros] [dict values $side_macros]] {
  set halo_dbu [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach port {0 1 2 3} {
  set group_x [expr {$core_lx + $quarter * ($port + 0.5) - $group_width / 2.0}]
  create_blockage -soft -region [list [expr {$group_x + $payload_width}] $row_y \
    [expr {$group_x + $payload_width + $channel}] [expr {$row_y + $payload_height}]]
}
