# AFTER GLOBAL PLACEMENT: REGIONS OFF, REGISTERS INTO THE BAND
# The lane regions (lane_regions.tcl) have done their work once the global
# placer has put each lane under its pins. They go now, so that repair, the
# clock tree and legalization treat the lanes' cells like the rest: those
# steps only move cells locally, and a new buffer on a lane net would
# otherwise be kept out of the lane's region.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions 0
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr regions
}
puts "band registers: $regions lane regions removed"

# Every register and clock gate outside the band and the west strip (over an
# engine, in the north or south strip or at a channel's end) moves to the
# band's nearer edge before the chains are stitched, and legalization
# spreads them there.
if {![info exists ::band_top]} {
  utl::error FLW 953 "band registers: no band edges, lane_regions.tcl has not run"
}
set band_bottom $::band_bottom
set band_top $::band_top
set west_edge [expr {[[$block getCoreArea] xMin] + round($::env(TOP_WEST_STRIP) * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]} continue
  lassign [$inst getLocation] x y
  if {$x < $west_edge} continue
  # Moved cells spread over the 16 rows nearest the edge they come from.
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
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$band_top - 2 * [[$inst getMaster] getHeight]}]
      incr port_moved
      set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
      lappend nets [[$inst findITerm $other] getNet]
    }
  }
}
puts "band registers: $moved moved into the band, $port_moved port buffers below their pins"

source [file join $::env(PROJECT_ROOT) flow common scan_stitch.tcl]
