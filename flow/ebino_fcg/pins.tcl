# TOP PINS
# West edge: clocks and resets at band height, APB and sequencer around them.
# North edge: the lanes in order, lane L's 40 pins above column L / 2. South
# edge: scan, each engine's chain ports below its column and the top's own
# chains and controls in the west.
proc bus {name first count} {
  set bits {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads pins evenly from start to end along one edge. The edge argument
# is the die coordinate of that edge (y for north and south, x for west).
proc place_row {pins side edge start end} {
  set pitch [expr {($end - $start) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $pitch}]
    if {$side eq "west"} {
      place_pin -pin_name $pin -layer M4 -location [list $edge $along] -pin_size {0.384 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer M5 -location [list $along $edge] -pin_size {0.024 0.384} -force_to_die_boundary
    }
    incr index
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]

set engine [[ord::get_db] findMaster fcg_engine]
set engine_width [expr {double([$engine getWidth]) / $dbu}]
set column_pitch [expr {$engine_width + $::env(TOP_CHANNEL_WIDTH)}]
set columns_left [expr {$core_left + $::env(TOP_WEST_STRIP)}]
set band_middle [expr {($die_bottom + $die_top) / 2}]

# WEST EDGE
set apb_inputs [concat [bus pwdata 0 32] [bus paddr 0 16] [bus pstrb 0 4] [bus pprot 0 3] psel penable pwrite]
set west_pins [concat $apb_inputs presetn pclk core_clk core_rst_n seq_start seq_freeze seq_epoch \
  pready pslverr [bus prdata 0 32]]
set west_span [expr {0.6 * ($die_top - $die_bottom)}]
place_row $west_pins west $die_left [expr {$band_middle - $west_span / 2}] [expr {$band_middle + $west_span / 2}]

# NORTH EDGE
for {set lane 0} {$lane < 8} {incr lane} {
  set lane_pins [concat [bus gain_data [expr {32 * $lane}] 32] [bus gain_pid [expr {6 * $lane}] 6] \
    "gain_valid\[$lane\]" "gain_ready\[$lane\]"]
  set start [expr {$columns_left + ($lane / 2) * $column_pitch + ($lane % 2) * $engine_width / 2}]
  place_row $lane_pins north $die_top [expr {$start + 2.0}] [expr {$start + $engine_width / 2 - 2.0}]
}

# SOUTH EDGE
place_row [concat scan_en scan_mode [bus scan_in 32 3] [bus scan_out 32 3]] south $die_bottom \
  [expr {$core_left + 2.0}] [expr {$columns_left - 2.0}]
for {set engine_index 0} {$engine_index < 8} {incr engine_index} {
  set column [expr {$engine_index / 2}]
  set start [expr {$columns_left + $column * $column_pitch + ($engine_index % 2) * $engine_width / 2}]
  place_row [concat [bus scan_in [expr {4 * $engine_index}] 4] [bus scan_out [expr {4 * $engine_index}] 4]] \
    south $die_bottom [expr {$start + 2.0}] [expr {$start + $engine_width / 2 - 2.0}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    utl::error FLW 943 "top pin [$bterm getName] has no place"
  }
}
