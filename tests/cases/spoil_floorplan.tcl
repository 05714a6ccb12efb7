# Writes a copy of a placed level with one macro rotated and one pin moved to
# the south edge, for the negative test of check_floorplan.
read_db $::env(SPOIL_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    puts "spoiled: [$inst getName] rotated to R90"
    break
  }
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
  }
  puts "spoiled: [$bterm getName] moved to the south edge"
  break
}

write_db $::env(SPOIL_TARGET)
