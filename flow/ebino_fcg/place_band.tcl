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

# The lane port buffers stay beside their north pins, where the placer put
# them. Global route gives the top no M7 over the engines, so the lane
# outputs leave the band through the channels, and that wire must be an
# internal net that repair can buffer. Placed in the band's top row, the
# port buffer drove it alone, 73 fF and 512 ps at SS after global route.
puts "band registers: $moved moved into the band"

source [file join $::env(PROJECT_ROOT) flow common scan_stitch.tcl]
