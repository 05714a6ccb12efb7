# TOP OUTLINE
# Engines in two rows of four around the band, the west strip for the APB
# slave, the crossings and the timebase, and a thin strip at the north and
# south edges for the port buffers. The width follows from the engine's
# size, the height is half of it, and whatever height the rows leave goes to
# the edge strips. ORFS reads DIE_AREA and CORE_AREA after this hook.
set engine [[ord::get_db] findMaster fcg_engine]
if {$engine eq "NULL"} {
  utl::error FLW 941 "top floorplan: no fcg_engine view"
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set engine_height [expr {double([$engine getHeight]) / $dbu}]

set west $::env(TOP_WEST_STRIP)
set band $::env(TOP_BAND_HEIGHT)
set channel $::env(TOP_CHANNEL_WIDTH)
set edge_strip $::env(TOP_EDGE_STRIP)
set margin $::env(TOP_CORE_MARGIN)

set core_width [expr {$west + 4 * $engine_width + 3 * $channel + $edge_strip}]
set core_height [expr {2 * $engine_height + $band + 2 * $edge_strip}]
if {2 * $core_height > $core_width} {
  set core_width [expr {2 * $core_height}]
} else {
  set core_height [expr {$core_width / 2}]
}

# Snap to whole row pairs and sites so that both rows of engines land on rows.
set core_width [expr {ceil($core_width / 0.216) * 0.216}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "top: engine %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um" \
  $engine_width $engine_height $core_width $core_height $die_width $die_height]
