# ENGINE CLOCK TRUNK
# The engines' clock pins face the band in four columns, a north and a south
# pin in each. A buffered binary tree runs from the west clock pin along the
# band's centre line: repeaters at most 100 um apart, a node at the centre of
# each half, and one tap buffer per column that drives its two pins. The
# branches of each level have equal length, so the pins arrive together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set clock_net [[$block findBTerm core_clk] getNet]
set ::trunk_count 0

proc trunk_buffer {master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clk_trunk_[incr ::trunk_count]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Repeaters from x_from to x_to on the centre line, then a node buffer at x_to.
proc trunk_run {x_from x_to y net} {
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / 100.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set net [trunk_buffer $::trunk_master $x $y $net]
  }
  return $net
}

proc trunk_branch {columns x y net} {
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] column_x iterms
    set net [trunk_run $x $column_x $y $net]
    foreach iterm $iterms {
      $iterm connect $net
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set centre [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2.0}]
    trunk_branch $part $centre $y [trunk_run $x $centre $y $net]
  }
}

# COLUMNS
set columns {}
set y_sum 0.0
foreach entry $::engine_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {round([$box xCenter] / double($dbu))}]
  set y_sum [expr {$y_sum + [$box yCenter] / double($dbu)}]
  dict lappend columns $x $iterm
}
set band_y [expr {$y_sum / [llength $::engine_clock_pins]}]
set column_list {}
foreach x [lsort -integer [dict keys $columns]] {
  lappend column_list [list [expr {double($x)}] [dict get $columns $x]]
}
if {[llength $column_list] != 4} {
  utl::error FLW 971 "engine trunk: [llength $column_list] columns of engine clock pins, 4 expected"
}

# TRUNK
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set root_net [trunk_buffer $::trunk_master $root_x $band_y $clock_net]
set root [[$root_net getFirstOutput] getInst]
set centre [expr {([lindex $column_list 0 0] + [lindex $column_list end 0]) / 2.0}]
trunk_branch $column_list $centre $band_y [trunk_run $root_x $centre $band_y $root_net]
puts "engine trunk: $::trunk_count buffers from x = [format %.1f $root_x] um along y = [format %.1f $band_y] um"

# INSERTION DELAY MATCH
# The engine's own insertion delay is the mean of its views' shortest and
# longest clock tree paths. The top's registers must see the clock when the
# engines' registers do, so the branch that comes early at the slow corner
# gets buffers at its root until the two agree within half a buffer.
proc trunk_engine_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> value($kind)]} {
      utl::error FLW 972 "engine trunk: no ${kind}_clock_tree_path in $lib_file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

proc trunk_offset {corner} {
  # Arrivals are read from the timing graph, which a slack query brings up to date.
  sta::worst_slack_cmd max
  set engine 0.0
  foreach entry $::engine_clock_pins {
    set pin [sta::find_pin [join $entry /]]
    set engine [expr {$engine + [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk $corner]}]
  }
  set engine [expr {$engine / [llength $::engine_clock_pins] * 1e12 + $::engine_insertion($corner)}]
  set registers 0.0
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  dict for {pin times} $latencies {
    set registers [expr {$registers + [dict get $times $corner]}]
  }
  set registers [expr {$registers / [dict size $latencies] * 1e12}]
  return [expr {$engine - $registers}]
}

set ::engine_insertion(slow) [trunk_engine_insertion $::env(SLOW_BLOCK_LIBS)]
set ::engine_insertion(fast) [trunk_engine_insertion $::env(FAST_BLOCK_LIBS)]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set step 15.0
for {set round 0} {$round < 40} {incr round} {
  set offset [trunk_offset slow]
  puts [format "engine trunk: engines' registers %+.1f ps from the top's at slow, %+.1f ps at fast" \
    $offset [trunk_offset fast]]
  if {abs($offset) <= $step / 2.0} break
  if {$offset > 0} {
    # Engines late: delay the top's tree.
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm getInst] eq $root ? [continue] : $iterm}}]
    set delayed [trunk_buffer $delay_master [expr {$root_x + 1.0}] [expr {$band_y + 2.0}] $clock_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $delayed
    }
  } else {
    # Top late: delay the engines' trunk.
    set root_input [$root findITerm A]
    set delayed [trunk_buffer $delay_master [expr {$root_x + 1.0}] [expr {$band_y - 2.0}] [$root_input getNet]]
    $root_input disconnect
    $root_input connect $delayed
  }
  estimate_parasitics -placement
  set step [expr {max(5.0, abs($offset - [trunk_offset slow]))}]
}
if {abs([trunk_offset slow]) > $step} {
  utl::error FLW 973 "engine trunk: insertion delays not matched after $round rounds"
}
