# LANE REGIONS
# Each lane's cells are placed by the global placer inside an exclusive
# region of the band under the lane's north pins: lane 2c in the west half of
# column c, lane 2c + 1 in the east half and the channel after it. The
# regions take the upper half of the band, 2.16 um off the span's ends and
# 3.24 um below the band's top, where the lane port buffers go after global
# placement (place_band.tcl). Without them the placer left lanes 0, 1 and
# half of lane 3 in the west strip, 150 um from their pins, and moving them
# afterwards either lost their order or congested the band (run record "Top,
# fourth pass").
#
# The placer counts the area of every placement blockage into each region's
# fixed area, so the top has no blockages (macros.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [$block getBlockages]]} {
  utl::error FLW 951 "lane regions: [llength [$block getBlockages]] placement blockages would be counted into every region"
}

# BAND EDGES
# Kept for place_band.tcl, which runs in the same session.
set ::band_bottom 1e12
set ::band_top -1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set ::band_bottom [expr {min($::band_bottom, [$box yMax])}]
  } else {
    set ::band_top [expr {max($::band_top, [$box yMin])}]
  }
}
set band_bottom $::band_bottom
set band_top $::band_top

# REGIONS
set engine_width [[[ord::get_db] findMaster fcg_engine] getWidth]
set pitch [expr {$engine_width + round($::env(TOP_CHANNEL_WIDTH) * $dbu)}]
set core [$block getCoreArea]
set columns_left [expr {[$core xMin] + round($::env(TOP_WEST_STRIP) * $dbu)}]
set end_gap [expr {round(2.16 * $dbu)}]
set top_gap [expr {round(3.24 * $dbu)}]
set bottom [expr {($band_bottom + $band_top) / 2}]

set members {}
foreach inst [$block getInsts] {
  if {[regexp {lanes\\?\[(\d)\\?\]\.u_lane/} [$inst getName] -> lane]} {
    dict lappend members $lane $inst
  }
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $members $lane]} {
    utl::error FLW 952 "lane regions: lane $lane has no cells"
  }
  set left [expr {$columns_left + ($lane / 2) * $pitch + ($lane % 2) * $engine_width / 2}]
  if {$lane % 2} {
    set right [expr {min($columns_left + ($lane / 2) * $pitch + $pitch, [$core xMax])}]
  } else {
    set right [expr {$left + $engine_width / 2}]
  }
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {$left + $end_gap}] $bottom [expr {$right - $end_gap}] [expr {$band_top - $top_gap}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $members $lane] {
    $group addInst $inst
  }
  puts [format "lane regions: lane %d, %d cells, x %.2f to %.2f um, y %.2f to %.2f um" $lane \
    [llength [dict get $members $lane]] [expr {($left + $end_gap) / double($dbu)}] \
    [expr {($right - $end_gap) / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {($band_top - $top_gap) / double($dbu)}]]
}
