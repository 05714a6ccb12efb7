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

# Each lane's registers also stay within 40 um of the span of its north
# pins, because the placer left whole lanes in the west strip, 150 um and
# more from their pins and from their column's clock tap.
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

set ::band_held {}
set moved 0
set lane_moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
  lappend ::band_held $inst
  lassign [$inst getLocation] x y
  if {[regexp {lanes\\?\[(\d)\\?\]\.u_lane/} [$inst getName] -> lane]} {
    lassign [dict get $lane_spans $lane] low high
    set clamped [expr {max($low, min($high - [$master getWidth], $x))}]
    if {$clamped != $x} {
      # Spread over the span rather than stacked at its edge.
      set span [expr {$high - $low - [$master getWidth]}]
      set x [expr {$low + ($lane_moved * 2351) % $span}]
      $inst setLocation $x $y
      incr lane_moved
    }
  }
  if {$x < $west_edge} continue
  # Moved cells spread over the 16 rows nearest the edge they come from, so
  # that the held cells hardly overlap before placement runs again.
  set row [$master getHeight]
  set spread [expr {($moved % 16) * $row}]
  if {$y < $band_bottom} {
    set y [expr {$band_bottom + $spread}]
  } elseif {$y + $row > $band_top} {
    set y [expr {$band_top - $row - $spread}]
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
      lappend ::band_held $inst
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$band_top - 2 * [[$inst getMaster] getHeight]}]
      incr port_moved
      set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      lappend nets [[$inst findITerm $other] getNet]
    }
  }
}
puts "band registers: $lane_moved lane registers moved under their pins, $moved into the band, $port_moved port buffers below their pins"

# The logic follows: each other cell moves to the mean centre of its nets,
# three times over, with the held cells fixed. Global placement run again
# from these places diverged (overflow 0.35 rising to 0.8), and its
# incremental mode places only unplaced cells. Cells that land over an
# engine or in the north strip go to the band's nearer edge.
set held {}
foreach inst $::band_held {
  dict set held [$inst getName] 1
}
set movable {}
foreach inst [$block getInsts] {
  if {[dict exists $held [$inst getName]] || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} continue
  lappend movable $inst
}
proc net_centre {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    incr count
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
    incr count
  }
  return [list $x $y $count]
}
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engine_boxes [$inst getBBox]
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set nets 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      lassign [net_centre $net] x y count
      if {$count < 2 || $count > 64} continue
      set sum_x [expr {$sum_x + $x / $count}]
      set sum_y [expr {$sum_y + $y / $count}]
      incr nets
    }
    if {!$nets} continue
    set x [expr {round($sum_x / $nets)}]
    set y [expr {round($sum_y / $nets)}]
    if {$x >= $west_edge && ($y < $band_bottom || $y > $band_top - [[$inst getMaster] getHeight])} {
      set y [expr {$y < $band_bottom ? $band_bottom : $band_top - [[$inst getMaster] getHeight]}]
    }
    $inst setLocation $x $y
  }
}
puts "band registers: [llength $movable] other cells moved to the centres of their nets"

source [file join $::env(PROJECT_ROOT) flow common scan_stitch.tcl]
