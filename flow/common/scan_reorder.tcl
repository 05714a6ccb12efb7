# SCAN CHAINS BY LEAF
# The chains were stitched by location before the tree existed. A link has
# almost no logic between QN and SI, so any skew across it is a hold miss.
# Each clock's chains are rebuilt here so that the flops of one leaf net follow
# each other, and only the step from one leaf to the next sees skew. Chain
# lengths stay as they were stitched.
proc reorder_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc reorder_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net that holds the first SI of a chain, behind any port buffers.
proc reorder_head_net {block port} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[$iterm isInputSignal] && [reorder_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq ""} {
      utl::error FLW 931 "scan reorder: no chain behind $port"
    }
    set net $next
  }
}

# The port or buffer input that takes the last QN of a chain. The walk back
# from the port goes only through buffers whose output serves the port alone:
# repair can put a buffer between the last flop and both the port and logic,
# and moving that buffer's input would move the logic to the new last flop.
proc reorder_tail_load {block port} {
  set load [$block findBTerm $port]
  set net [$load getNet]
  while {1} {
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    incr sinks [llength [$net getBTerms]]
    if {$driver eq "" || ![reorder_is_buffer $driver] || $sinks > 1} {
      return $load
    }
    set load [$driver findITerm A]
    set net [$load getNet]
  }
}

proc reorder_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

proc reorder_serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc reorder_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {10.0 * $dbu}]

set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_of $clock [list $scan_in $scan_out]
}

dict for {clock ports} $chains_of {
  # LEAF GROUPS
  set groups {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] eq "NULL"} continue
    set leaf [reorder_leaf $inst]
    dict lappend groups [expr {$leaf eq "" ? "none" : [$leaf getName]}] $inst
  }

  # Leaves follow a serpentine through their centres, and inside a leaf each
  # flop is followed by the nearest one not yet taken.
  set centres {}
  dict for {leaf members} $groups {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    set size [llength $members]
    lappend centres [list [expr {$x / $size}] [expr {$y / $size}] $leaf]
  }
  set flops {}
  set previous ""
  foreach centre [reorder_serpentine $centres $band] {
    set left [dict get $groups [lindex $centre 2]]
    while {[llength $left]} {
      set best 0
      if {$previous ne ""} {
        set best_distance inf
        for {set index 0} {$index < [llength $left]} {incr index} {
          set distance [reorder_distance $previous [lindex $left $index]]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
      }
      set previous [lindex $left $best]
      lappend flops $previous
      set left [lreplace $left $best $best]
    }
  }

  # OLD LINKS
  set heads {}
  set tails {}
  foreach pair $ports {
    lassign $pair scan_in scan_out
    lappend heads [reorder_head_net $block $scan_in]
    lappend tails [reorder_tail_load $block $scan_out]
  }
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
  }

  # NEW CHAINS
  set count [llength $ports]
  set total [llength $flops]
  set links 0
  set crossings 0
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

    set out_box [[$block findBTerm $scan_out] getBBox]
    lassign [[lindex $members 0] getLocation] x0 y0
    lassign [[lindex $members end] getLocation] x1 y1
    if {abs($x0 - [$out_box xCenter]) + abs($y0 - [$out_box yCenter]) <
        abs($x1 - [$out_box xCenter]) + abs($y1 - [$out_box yCenter])} {
      set members [lreverse $members]
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *stage_first* [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    }

    set net [lindex $heads $chain]
    set leaf_before ""
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [reorder_output_net $block $inst]
      set leaf [reorder_leaf $inst]
      if {$leaf_before ne "" && $leaf ne $leaf_before} {
        incr crossings
      }
      set leaf_before $leaf
      incr links
    }

    set tail [lindex $tails $chain]
    if {[$tail getNet] ne $net} {
      $tail disconnect
      $tail connect $net
    }
  }

  # Scan nets that the old order created and the new one leaves without a load.
  set removed 0
  foreach net [$block getNets] {
    if {[string match *_scan_out [$net getName]] && [llength [$net getITerms]] == 1 &&
        [llength [$net getBTerms]] == 0} {
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan reorder: $clock, $links flops on [dict size $groups] leaves, $crossings links between leaves,\
    $removed unused nets removed"
}
