# WIDE LEAVES
# The tree builder ends a net's H-tree once a sub-region holds few enough
# sinks for one buffer, however wide the region is (CTS-0032). On the top's
# fifth pass 41 registers behind one clock gate lay along 225 um of the band;
# their leaves came out with 161 um of average sink wire, and 30 register
# clock pins saw 190.9 ps of slew at TT against the 60 ps limit.
#
# After the builder, every clock net whose loads lie farther than
# CLOCK_LEAF_REACH (um, Manhattan) from its driver is split: its loads,
# ordered by x, go into groups at most CLOCK_LEAF_SPAN wide, and each group
# that is not beside the driver gets a buffer (CLOCK_LEAF_CELL) at its
# centre. Only nets that clock a register or a clock gate directly are split;
# the nets of block clock pins are left alone.
set ::clock_leaf_sinks {DFF* SDF* ICG* DHL* DLL*}

proc leaf_loads {net driver} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_wide_leaves {reach_um span_um master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set span [expr {round($span_um * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "leaf split: no cell $master_name"
  }
  set wide {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    lassign [iterm_xy $driver] dx dy
    set far 0
    set block_load 0
    set register_load 0
    foreach iterm [leaf_loads $net $driver] {
      set load_master [[$iterm getInst] getMaster]
      if {[$load_master isBlock]} {
        set block_load 1
      }
      foreach pattern $::clock_leaf_sinks {
        if {[string match $pattern [$load_master getName]]} {
          set register_load 1
        }
      }
      lassign [iterm_xy $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {!$block_load && $register_load && $far > $reach} {
      lappend wide [list $net $driver $far]
    }
  }
  set added 0
  foreach entry $wide {
    lassign $entry net driver far
    lassign [iterm_xy $driver] dx dy
    set loads {}
    foreach iterm [leaf_loads $net $driver] {
      lappend loads [list {*}[iterm_xy $iterm] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] > 0 && [lindex $load 0] - [lindex $group 0 0] > $span} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group
    set made 0
    foreach group $groups {
      set sx 0
      set sy 0
      set gfar 0
      foreach load $group {
        lassign $load x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        set gfar [expr {max($gfar, abs($x - $dx) + abs($y - $dy))}]
      }
      if {$gfar <= $reach} {
        continue
      }
      set cx [expr {$sx / [llength $group]}]
      set cy [expr {$sy / [llength $group]}]
      set base [string map {/ _ \\ {} [ _ ] _} [$net getName]]
      set buffer [odb::dbInst_create $block $master "clkleaf_${added}_$base"]
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "clkleaf_${added}_$base"]
      $leaf setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      incr added
      incr made
    }
    puts [format "leaf split: %s, farthest load %.1f um, %d loads, %d leaf buffers" \
      [$net getName] [expr {$far / double($dbu)}] [llength $loads] $made]
  }
  puts "leaf split: [llength $wide] nets over [format %.0f $reach_um] um, $added leaf buffers"
  return $added
}
