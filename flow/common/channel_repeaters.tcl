# CHANNEL REPEATERS (sourced by eco.tcl)
# A net between the band and an edge strip, or between the band and a
# channel, passes a row of engines, and the router takes it along a channel
# beside them (the global router takes no track over an engine). Repair
# buffers such a net where the straight line between its pins runs, and
# legalization puts the buffer back at the band's edge or bunches it in the
# channel:
# - on the eighth pass's first round, gain_data[100] came out of three
#   rounds with three BUFx16f within 26 um of each other in the band and
#   34.5 fF of wire behind the last (424 ps of slew at its port buffer, which
#   the ECO had timed from a straight 155 um);
# - on the eighth pass's last round (eco_rt4), gain_ready[5] went down the
#   channel between engines 5 and 7 through three BUFx16f within 31 um of
#   each other, and the last drove 142 um down the channel and along the band
#   to two loads (28.8 fF, 217.6 ps of slew at a NAND2 that then took
#   123 ps; the placement estimate read 170.9 ps): lane 5 missed setup by
#   8.4 ps there.
# A net gets a repeater at the mouth of a channel, at the edge of the engine
# row, when a load sees more than the threshold's slew and
# - the driver and the load lie on opposite sides of an engine row and both
#   L shapes between them cross an engine (the net must take a channel), or
# - one of them lies beside the row (in a channel or an edge strip) and the
#   other outside it.
# The repeater stands at the mouth on the load's side (across a row) or at
# the mouth of the channel that holds the driver or the load, and it takes
# every load on the far side of the mouth from the driver. It goes in only
# where the wires on both of its sides run at least 50 um. Both of the nets
# then run where their placement estimates run: along the band or strip and
# up the channel.

proc eco_engine_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# The engine that a horizontal (y fixed) or vertical (x fixed) run crosses,
# or an empty list.
proc eco_run_crosses {boxes fixed from to horizontal} {
  set low [expr {min($from, $to)}]
  set high [expr {max($from, $to)}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$horizontal && $fixed > $y0 && $fixed < $y1 && $low < $x1 && $high > $x0} {
      return $box
    }
    if {!$horizontal && $fixed > $x0 && $fixed < $x1 && $low < $y1 && $high > $y0} {
      return $box
    }
  }
  return {}
}

# The gaps between the engines of the row that spans y0 to y1, the edge
# strips included, each as {x_low x_high}.
proc eco_row_gaps {boxes y0 y1} {
  set die [[ord::get_db_block] getDieArea]
  set spans {}
  foreach box $boxes {
    if {[lindex $box 1] == $y0 && [lindex $box 3] == $y1} {
      lappend spans [list [lindex $box 0] [lindex $box 2]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set gaps [list [list [$die xMin] [lindex $spans 0 0]]]
  for {set i 0} {$i < [llength $spans] - 1} {incr i} {
    lappend gaps [list [lindex $spans $i 1] [lindex $spans [expr {$i + 1}] 0]]
  }
  lappend gaps [list [lindex $spans end 1] [$die xMax]]
  return $gaps
}

# The x of a repeater in a gap: next to the engines in an edge strip, in the
# middle of a channel.
proc eco_gap_x {gap} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $gap g0 g1
  if {$g0 == [$die xMin]} {
    return [expr {$g1 - 5 * $dbu}]
  }
  if {$g1 == [$die xMax]} {
    return [expr {$g0 + 5 * $dbu}]
  }
  return [expr {($g0 + $g1) / 2}]
}

# Where a repeater goes on a net from (dx, dy) to (lx, ly), as {x y}, or an
# empty list where no engine row lies between them.
proc eco_channel_mouth {boxes dx dy lx ly} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  foreach box $boxes {
    lappend rows [list [lindex $box 1] [lindex $box 3]]
  }
  foreach row [lsort -unique $rows] {
    lassign $row y0 y1
    set driver_beside [expr {$dy > $y0 && $dy < $y1}]
    set load_beside [expr {$ly > $y0 && $ly < $y1}]
    set gaps [eco_row_gaps $boxes $y0 $y1]
    if {!$driver_beside && !$load_beside} {
      if {!(($dy < $y0 && $ly > $y1) || ($dy > $y1 && $ly < $y0))} continue
      # Across the row: both L shapes must cross an engine.
      if {![llength [eco_run_crosses $boxes $lx $dy $ly 0]] || ![llength [eco_run_crosses $boxes $dx $dy $ly 0]]} {
        return {}
      }
      set best {}
      foreach gap $gaps {
        set cx [eco_gap_x $gap]
        set cost [expr {abs($dx - $cx) + abs($cx - $lx)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $cx]
        }
      }
      set cy [expr {$ly > $y1 ? $y1 + 2 * $dbu : $y0 - 2 * $dbu}]
      return [list [lindex $best 1] $cy]
    }
    if {$driver_beside && $load_beside} {
      return {}
    }
    # One end beside the row, in a channel or strip: the mouth of its gap on
    # the other end's side.
    if {$driver_beside} {
      set inside_x $dx
      set outside_y $ly
    } else {
      set inside_x $lx
      set outside_y $dy
    }
    foreach gap $gaps {
      lassign $gap g0 g1
      if {$inside_x >= $g0 && $inside_x <= $g1} {
        set cy [expr {$outside_y > $y1 ? $y1 + 2 * $dbu : $y0 - 2 * $dbu}]
        return [list [eco_gap_x $gap] $cy]
      }
    }
    return {}
  }
  return {}
}

# Inserts a BUFx12f for each plan {net loads x y driver_x driver_y load_x
# load_y slew load_count} (database units), named PREFIX_N, and reports it;
# with dry set, only reports. Returns the count.
proc eco_insert_repeaters {plans prefix load_label dry} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
  set added 0
  foreach plan $plans {
    lassign $plan net moved cx cy dx dy lx ly slew count
    set name ${prefix}_[incr added]
    if {!$dry} {
      insert_buffer -buffer_cell $cell -load_pins $moved -buffer_name $name \
        -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
    }
    puts [format "eco: %s on %s at (%.1f, %.1f): driver (%.1f, %.1f), %s (%.1f, %.1f), slew %.1f ps, %d of %d loads" \
      $name [$net getName] [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
      [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}] $load_label [expr {double($lx) / $dbu}] \
      [expr {double($ly) / $dbu}] $slew [llength $moved] $count]
  }
  return $added
}

# Inserts the repeaters (with dry set, only reports them) and returns their
# count.
proc eco_channel_repeaters {threshold {dry 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [eco_engine_boxes]
  # A repeater pays its own delay (about 20 ps) back only where it splits a
  # long wire: each of its two wires must run at least 50 um (the eighth
  # pass's lane outputs, from the band to their channel buffers, run about
  # 45 um on each side of the mouth and meet their budgets).
  set min_distance [expr {50 * $dbu}]
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set loads {}
    set worst {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      lappend loads [list $pin $inst]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $threshold && (![llength $worst] || $slew > [lindex $worst 0])} {
        set worst [list $slew $inst]
      }
    }
    if {![llength $worst]} continue
    lassign [[$driver getInst] getLocation] dx dy
    lassign [[lindex $worst 1] getLocation] lx ly
    set mouth [eco_channel_mouth $boxes $dx $dy $lx $ly]
    if {![llength $mouth]} continue
    lassign $mouth cx cy
    if {abs($dx - $cx) + abs($dy - $cy) < $min_distance || abs($lx - $cx) + abs($ly - $cy) < $min_distance} continue
    # The loads on the far side of the mouth from the driver.
    set moved {}
    foreach load $loads {
      lassign [[lindex $load 1] getLocation] x y
      if {($y - $cy) * ($dy - $cy) < 0} {
        lappend moved [lindex $load 0]
      }
    }
    if {![llength $moved]} continue
    lappend plans [list $net $moved $cx $cy $dx $dy $lx $ly [lindex $worst 0] [llength $loads]]
  }
  return [eco_insert_repeaters $plans eco_channel "worst load" $dry]
}

# LONG NETS
# The slew repair re-estimates each net that it looks at from placement, so
# a net whose routing runs longer or on thinner metal than the straight
# lines between its pins passes there and fails at sign-off. On the ninth
# pass's first round (eco_rt5), the core reset's distribution along the
# band (one BUFx16f at x = 198.7 um, loads at 200.4, 273.8 and 346.0 um,
# 41.0 fF extracted against 27.5 fF estimated) reached its last load with
# 371.5 ps at SS, over the 320 ps limit, after two rounds of slew repair
# that had read 160 ps there. A net whose load sees more than the
# threshold's slew in the extraction gets a repeater at the midpoint between
# its driver and its farthest load, which takes every load beyond that
# midpoint. An engine's input pin counts as a load: on the ninth pass's last
# round (eco_rt6), cfg_wdata[15] reached engine 7's pin from a BUFx3 in the
# band over 47.5 fF with 361.0 ps of slew, which the top's timing reads
# through the engine's Liberty view and passes, and flat timing, through the
# engine's input buffer, missed by 0.1 ps. A midpoint inside an engine moves
# to the nearest point 2 um outside it. A net that the channel step takes
# (its farthest load a cell across or beside an engine row) is left to it.
# Returns the count (with dry set, only reports them).
proc eco_outside_engines {boxes x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set gap [expr {2 * $dbu}]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set best {}
      foreach point [list [list [expr {$x0 - $gap}] $y] [list [expr {$x1 + $gap}] $y] \
                       [list $x [expr {$y0 - $gap}]] [list $x [expr {$y1 + $gap}]]] {
        set cost [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $point]
        }
      }
      return [lindex $best 1]
    }
  }
  return [list $x $y]
}

proc eco_long_net_repeaters {threshold {dry 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [eco_engine_boxes]
  set plans {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    set worst_slew 0
    set far {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver || [$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL"} continue
      set on_block [[$inst getMaster] isBlock]
      if {$on_block} {
        # An engine's pin stands on its edge, far from the engine's origin.
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        lassign [$inst getLocation] x y
      }
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $pin $x $y $distance $on_block]
      set slew [get_property $pin slew_max]
      if {[string is double -strict $slew] && $slew > $worst_slew} {
        set worst_slew $slew
      }
      if {![llength $far] || $distance > [lindex $far 3]} {
        set far [list $pin $x $y $distance $on_block]
      }
    }
    if {$worst_slew <= $threshold} continue
    lassign $far far_pin fx fy half far_on_block
    if {!$far_on_block && [llength [eco_channel_mouth $boxes $dx $dy $fx $fy]]} continue
    set half [expr {$half / 2}]
    set moved {}
    foreach load $loads {
      if {[lindex $load 3] > $half} {
        lappend moved [lindex $load 0]
      }
    }
    lassign [eco_outside_engines $boxes [expr {($dx + $fx) / 2}] [expr {($dy + $fy) / 2}]] cx cy
    lappend plans [list $net $moved $cx $cy $dx $dy $fx $fy $worst_slew [llength $loads]]
  }
  return [eco_insert_repeaters $plans eco_long "farthest load" $dry]
}
