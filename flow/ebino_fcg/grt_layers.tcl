# LONG WIRES ON THE UPPER LAYERS
# The global router takes no track over an engine, M7 included, so the lane
# outputs run from the band up the channels beside the north engines and
# along the north strip to their pins. Left to itself the router puts these
# 150 to 250 um wires on M3 and M2, the layers of highest resistance (36 and
# 46 ohm/um against 19 to 20 on M4 and M5): on the fifth pass one such net
# (net14111, lane 5) ran 91 um on M3 and 56 um on M2 and came out of
# detailed route with 555 ps of slew at its port buffer. A fifth of M2 and M3
# left in the channels still carried them (global route of the fifth pass
# with that setting: more M3 on the lane outputs than without). Here the
# channels beside the engines have no M3 and the edge strips keep a tenth of
# M2, so that the router lifts the long wires there to M5 and M4. The band,
# where the lanes' own short wires run, keeps its layers as the platform
# sets them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines [$inst getBBox]
  }
}
if {[llength $engines] != 8} {
  utl::error FLW 962 "long wires: [llength $engines] engines, 8 expected"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rows of engines by their bottom edge, columns by their left edge.
set rows {}
set columns {}
foreach box $engines {
  dict set rows [$box yMin] [$box yMax]
  dict set columns [$box xMin] [$box xMax]
}
set column_left [lsort -integer [dict keys $columns]]
set row_bottom [lsort -integer [dict keys $rows]]
set south_top [dict get $rows [lindex $row_bottom 0]]
set north_bottom [lindex $row_bottom end]
set north_top [dict get $rows $north_bottom]

# The north and south strips across the die: M2 keeps a tenth of its tracks,
# for the port buffers' own pins.
set strips {}
lappend strips [list [um [$die xMin]] [um $north_top] [um [$die xMax]] [um [$die yMax]]]
lappend strips [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [lindex $row_bottom 0]]]
# Beside each row of engines, the channels between the columns, the east
# strip, and the 10 um of the west strip next to the first column (the rest
# of the west strip holds the APB logic): no M3, so that the runs along them
# take M5 or M7.
set channels {}
set edges [list [expr {[lindex $column_left 0] - round(10.0 * $dbu)}]]
foreach left $column_left {
  lappend edges $left [dict get $columns $left]
}
lappend edges [$die xMax]
foreach bottom $row_bottom {
  foreach {x0 x1} $edges {
    lappend channels [list [um $x0] [um $bottom] [um $x1] [um [dict get $rows $bottom]]]
  }
}

foreach region $strips {
  set_global_routing_region_adjustment $region -layer M2 -adjustment 0.9
  puts [format "long wires: M2 at 10%% in (%.1f %.1f) to (%.1f %.1f)" {*}$region]
}
foreach region $channels {
  set_global_routing_region_adjustment $region -layer M3 -adjustment 1.0
  puts [format "long wires: no M3 in (%.1f %.1f) to (%.1f %.1f)" {*}$region]
}
