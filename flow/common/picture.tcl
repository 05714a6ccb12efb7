# LAYOUT DUMP FOR THE PICTURE
# Writes die, core, macros, cells by top-level unit (spare cells as a class of
# their own) and pins of PICTURE_DATABASE as plain rectangles, then draws them
# with picture.py.
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dump $::env(OBJECTS_DIR)/picture.txt
set out [open $dump w]

proc box_words {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts $out "dbu $dbu"
puts $out "die [box_words [$block getDieArea]]"
puts $out "core [box_words [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[$master isBlock]} {
    puts $out "macro [box_words [$inst getBBox]] [$master getName] [$inst getOrient]"
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} {
    set unit spares
  } elseif {[regexp {^(clkbuf|delaybuf|clk_)} $name]} {
    set unit clock_tree
  } elseif {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  } else {
    set unit top
  }
  puts $out "cell [box_words [$inst getBBox]] $unit"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "pin [box_words [$bterm getBBox]]"
}
close $out

exec $::env(PYTHON_EXE) [file join [file dirname [info script]] picture.py] $dump $::env(PICTURE_FILE) \
  $::env(DESIGN_NAME)
puts "picture: $::env(PICTURE_FILE)"
