# MACRO PLACEMENT
# The frame macros form a group of two rows against the south edge, away from
# the pins. Columns alternate MY and R0 so that a pair's pins face one shared
# channel, which holds the read mux, the write-data fanout and the hold
# buffers of its macros. A last MY column without a partner faces a channel of
# its own. The IFFT macros stand against the east edge with
# their pins facing west into the column logic. No macro is rotated, so the
# M5 straps cross their M4 supply rails.
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set frame_macros [macros_of fakeram_256x64]
set work_macros [macros_of fakeregfile_128x64]
set table_macros [macros_of fakeram7_128x64]
set processes [llength $frame_macros]
if {$processes < 6 || $processes > 8 || [llength $work_macros] != 2 || [llength $table_macros] != 1} {
  utl::error FLW 902 "engine macros: $processes frame, [llength $work_macros] work,\
    [llength $table_macros] table, expected 6 to 8, 2 and 1"
}

# FRAME GROUP
# Process p sits in column p / 2 and row p % 2. Even columns are MY and odd
# columns R0, so channel 0 serves processes 0 to 3 and channel 1 the rest.
lassign [master_size fakeram_256x64] frame_width frame_height
set channel $::env(FRAME_CHANNEL_WIDTH)
set columns [expr {($processes + 1) / 2}]
set column_x {}
set x $core_left
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x $x
  set x [expr {$x + $frame_width + ($column % 2 == 0 ? $channel : 0)}]
}

# The two rows stand apart by FRAME_ROW_GAP: an upper macro's lowest read pin
# lies 48 nm above its edge, which breaks M4 spacing to the obstruction of a
# macro that it abuts.
set row_pitch [expr {$frame_height + $::env(FRAME_ROW_GAP)}]

set process 0
foreach name $frame_macros {
  set column [expr {$process / 2}]
  set row [expr {$process % 2}]
  place_macro -macro_name $name \
    -location [list [lindex $column_x $column] [expr {$core_bottom + $row * $row_pitch}]] \
    -orientation [expr {$column % 2 ? "R0" : "MY"}]
  incr process
}
set group_right [expr {[lindex $column_x end] + $frame_width}]
set group_top [expr {$core_bottom + $row_pitch + $frame_height}]

# IFFT COLUMN
# Working store banks 0 and 1 from the south edge up, the spectral table on top.
set y $core_bottom
foreach name [concat $work_macros $table_macros] {
  lassign [master_size [[[$block findInst $name] getMaster] getName]] width height
  place_macro -macro_name $name -location [list [expr {$core_right - $width}] $y] -orientation R0
  set y [expr {$y + $height}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# CHANNEL DENSITY
# A partial blockage keeps the placer from filling the pin channels with
# unrelated logic, so the hold buffers that the fakeram pins need still fit.
set channel_density 50
for {set column 1} {$column < $columns} {incr column 2} {
  set left [expr {[lindex $column_x [expr {$column - 1}]] + $frame_width}]
  set right [lindex $column_x $column]
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($group_top * $dbu)}]]
  $blockage setMaxDensity $channel_density
}

puts [format "engine macros: frame group %.2f x %.2f um, channels %.2f um, IFFT column from x %.2f um" \
  [expr {$group_right - $core_left}] [expr {$group_top - $core_bottom}] $channel $group_right]
