# ENGINE PINS
# Every pin sits on the edge that faces the band, north for the R0 engine. The
# order follows the data flow: outputs above the frame group and its read mux
# in the west, control and clock in the middle, and the config bus above the
# table macro in the east.
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_order [concat \
  [bus scan_in 4] \
  out_valid [bus out_proc 3] [bus out_gain 32] out_ready \
  ctl_issue ctl_primed ctl_start ctl_run ctl_epoch [bus ctl_target 16] \
  core_clk rst_n scan_en scan_mode \
  cfg_req cfg_write [bus cfg_addr 10] [bus cfg_wdata 32] \
  cfg_ack cfg_error [bus cfg_rdata 32] \
  [bus scan_out 4]]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $pin_order [$bterm getName]] < 0} {
    utl::error FLW 901 "engine pin [$bterm getName] has no place in the pin order"
  }
}

# EVEN SPACING ALONG THE NORTH EDGE
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set end_space 4.0
set pitch [expr {($die_width - 2 * $end_space) / [llength $pin_order]}]

set index 0
foreach pin $pin_order {
  set x [expr {$die_left + $end_space + ($index + 0.5) * $pitch}]
  place_pin -pin_name $pin -layer M5 -location [list $x $die_top] -pin_size {0.024 0.384} -force_to_die_boundary
  incr index
}
