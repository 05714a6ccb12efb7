# ENGINE PLACEMENT
# Engine e sits in column e / 2, the even engines in the south row (R0) and
# the odd ones in the north row (MX), so that every engine's pin edge faces
# the band and lanes 2c and 2c + 1 find their engines (identity map) in
# column c under their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fcg_engine"} {
    lappend engines [$inst getName]
  }
}
set engines [lsort -dictionary $engines]
if {[llength $engines] != 8} {
  utl::error FLW 942 "top: [llength $engines] engines, expected 8"
}

set master [[ord::get_db] findMaster fcg_engine]
set engine_width [expr {double([$master getWidth]) / $dbu}]
set engine_height [expr {double([$master getHeight]) / $dbu}]
set band [expr {ceil($::env(TOP_BAND_HEIGHT) / 0.54) * 0.54}]
set channel $::env(TOP_CHANNEL_WIDTH)
set south_y [expr {$core_bottom + ($core_height - 2 * $engine_height - $band) / 2}]
set south_y [expr {floor($south_y / 0.54) * 0.54}]
set north_y [expr {$south_y + $engine_height + $band}]

set index 0
foreach name $engines {
  set column [expr {$index / 2}]
  set x [expr {$core_left + $::env(TOP_WEST_STRIP) + $column * ($engine_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation MX
  }
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

puts [format "top engines: rows at %.2f and %.2f um, band %.2f um, channels %.2f um" \
  $south_y $north_y $band $channel]

# NO PLACEMENT BLOCKAGES
# The north strip and the channels' ends are not blocked: the global placer
# counts every blockage's area into each lane region's fixed area and then
# reads a negative free area there (lane_regions.tcl). With the lanes in
# their regions the placer keeps the top's registers in the band and the
# west strip by itself; place_band.tcl moves any that it does not.
