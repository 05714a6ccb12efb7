# REGISTERS INTO THE BAND
# The blockages over the north strip and the channels are too thin for the
# global placer's bins, so it still leaves some lane registers and clock
# gates beside the north pins. Every register and clock gate outside the band
# and the west strip moves to the band's nearer edge before the chains are
# stitched, and legalization spreads them there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_bottom 1e9
set band_top -1e9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set band_bottom [expr {min($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {max($band_top, [$box yMin])}]
  }
}
set west_edge [expr {[[$block getCoreArea] xMin] + round($::env(TOP_WEST_STRIP) * $dbu)}]

# Each lane's cells, its logic too, also stay within 40 um of the span of
# its north pins, because the placer left whole lanes in the west strip,
# 150 um and more from their pins and from their column's clock tap.
proc lane_span {lane} {
  set block [ord::get_db_block]
  set low 1e12
  set high -1e12
  foreach bterm [$block getBTerms] {
    if {![regexp {^gain_(data|pid|valid|ready)\\?\[(\d+)\\?\]$} [$bterm getName] -> kind bit]} continue
    set width [dict get {data 32 pid 6 valid 1 ready 1} $kind]
    if {$bit / $width != $lane} continue
    set box [$bterm getBBox]
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  return [list $low $high]
}
set margin [expr {round(40 * $dbu)}]
set lane_spans {}
for {set lane 0} {$lane < 8} {incr lane} {
  lassign [lane_span $lane] low high
  dict set lane_spans $lane [list [expr {$low - $margin}] [expr {$high + $margin}]]
}

set moved 0
set lane_moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set lane_cell [regexp {lanes\\?\[(\d)\\?\]\.u_lane/} [$inst getName] -> lane]
  if {!$lane_cell && ![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$lane_cell} {
    lassign [dict get $lane_spans $lane] low high
    set clamped [expr {max($low, min($high - [$master getWidth], $x))}]
    if {$clamped != $x} {
      set x $clamped
      $inst setLocation $x $y
      incr lane_moved
    }
  }
  if {$x < $west_edge} continue
  if {$y < $band_bottom} {
    set y $band_bottom
  } elseif {$y + [$master getHeight] > $band_top} {
    set y [expr {$band_top - [$master getHeight]}]
  } else {
    continue
  }
  $inst setLocation $x $y
  incr moved
}

# The buffers between a lane's logic and its north pins follow the lane:
# they stand in the band's top row below their pin, so that the long wire
# over the north engines is driven by a port buffer.
set port_moved 0
foreach bterm [$block getBTerms] {
  if {![string match gain_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set x [[$bterm getBBox] xMin]
  set nets [list [$bterm getNet]]
  set walked {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [dict exists $walked [$inst getName]]} continue
      dict set walked [$inst getName] 1
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$band_top - 2 * [[$inst getMaster] getHeight]}]
      incr port_moved
      set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      lappend nets [[$inst findITerm $other] getNet]
    }
  }
}
puts "band registers: $lane_moved lane cells moved under their pins, $moved into the band, $port_moved port buffers below their pins"

source [file join $::env(PROJECT_ROOT) flow common scan_stitch.tcl]
