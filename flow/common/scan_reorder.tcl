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

# Buffers that repair put on a scan port's net follow the stitched route to
# the old chain end. Folded chains end elsewhere, so every buffer but the one
# at the port is taken out, and the tree stage's repair buffers the new route.
proc reorder_drop_buffers {buffers} {
  foreach inst $buffers {
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [list [$inst findITerm A] [$inst findITerm Y]] {
      $iterm disconnect
    }
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
      odb::dbNet_destroy $output_net
    }
  }
  return [llength $buffers]
}

# The port buffer's output net, with the buffers behind it taken out.
proc reorder_short_head {block port} {
  set net [[$block findBTerm $port] getNet]
  set buffers {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next ""
        break
      }
      if {[$iterm isInputSignal] && [reorder_is_buffer [$iterm getInst]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        lappend buffers [$iterm getInst]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  if {![llength $buffers]} {
    return [list [[$block findBTerm $port] getNet] 0]
  }
  set head [[[lindex $buffers 0] findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
  return [list $head [reorder_drop_buffers [lrange $buffers 1 end]]]
}

# The port buffer's input, with the buffers between it and the chain's last
# flop taken out. The walk stops at a buffer that serves logic too.
proc reorder_short_tail {block port} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set buffers {}
  while {1} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    if {$driver eq "" || ![reorder_is_buffer $driver] || $sinks > 1} break
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $buffers]} {
    return [list $bterm 0]
  }
  set input [[lindex $buffers 0] findITerm A]
  $input disconnect
  return [list $input [reorder_drop_buffers [lrange $buffers 1 end]]]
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

proc reorder_serpentine {items band {first_row 0}} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {($row - $first_row) % 2 ? -$x : $x}] $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc reorder_chain_flops {block ports} {
  set found {}
  foreach pair $ports {
    set net [[$block findBTerm [lindex $pair 0]] getNet]
    while {$net ne "NULL" && [llength $found] < [llength [$block getInsts]]} {
      set next "NULL"
      set nets [list $net]
      while {[llength $nets] && $next eq "NULL"} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
            set next [[$inst findITerm QN] getNet]
            break
          } elseif {[reorder_is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
      set net $next
    }
  }
  return $found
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
  # The flops are those that the stitched chains of this clock pass through,
  # walked from their scan inputs, so that no flop of a chain is missed where
  # the timer does not reach its clock.
  set groups {}
  foreach inst [reorder_chain_flops $block $ports] {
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
  # Folded chains start and end on the first row, which runs from the west,
  # where the scan pins are.
  set fold [expr {[info exists ::env(SCAN_FOLD)] && $::env(SCAN_FOLD)}]
  set first_row 0
  if {$fold} {
    set first_row [tcl::mathfunc::min {*}[lmap centre $centres {expr {int([lindex $centre 1] / $band)}}]]
  }
  set flops {}
  set previous ""
  foreach centre [reorder_serpentine $centres $band $first_row] {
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
  set dropped 0
  foreach pair $ports {
    lassign $pair scan_in scan_out
    if {$fold} {
      lassign [reorder_short_head $block $scan_in] head count
      lappend heads $head
      incr dropped $count
      lassign [reorder_short_tail $block $scan_out] tail count
      lappend tails $tail
      incr dropped $count
    } else {
      lappend heads [reorder_head_net $block $scan_in]
      lappend tails [reorder_tail_load $block $scan_out]
    }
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
  set chain_members {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chain_members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
  }
  if {$fold} {
    # Folded chains: each runs out along every other flop of its strand of
    # the leaf order and comes back along the rest, so that both of its ends
    # stay near the first leaves, next to the scan pins. Where the strands
    # give a chain one flop more than it was stitched with, the flop at the
    # turn moves to a chain that is one short, so the lengths stay.
    set strands [expr {2 * $count}]
    set folded {}
    for {set chain 0} {$chain < $count} {incr chain} {
      set outward {}
      set inward {}
      for {set index [expr {2 * $chain}]} {$index < $total} {incr index $strands} {
        lappend outward $index
        if {$index + 1 < $total} {
          lappend inward [expr {$index + 1}]
        }
      }
      lappend folded [list $outward $inward]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $folded $chain] outward inward
      set excess [expr {[llength $outward] + [llength $inward] - [llength [lindex $chain_members $chain]]}]
      for {set other 0} {$other < $count && $excess > 0} {incr other} {
        lassign [lindex $folded $other] other_out other_in
        set short [expr {[llength [lindex $chain_members $other]] - [llength $other_out] - [llength $other_in]}]
        while {$short > 0 && $excess > 0} {
          if {[llength $inward] && [lindex $inward end] > [lindex $outward end]} {
            set turn [lindex $inward end]
            set inward [lrange $inward 0 end-1]
          } else {
            set turn [lindex $outward end]
            set outward [lrange $outward 0 end-1]
          }
          lappend other_out $turn
          incr short -1
          incr excess -1
        }
        lset folded $other [list $other_out $other_in]
      }
      lset folded $chain [list $outward $inward]
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      lassign [lindex $folded $chain] outward inward
      set members [lmap index [concat $outward [lreverse $inward]] {lindex $flops $index}]
      if {[llength $members] != [llength [lindex $chain_members $chain]]} {
        utl::error FLW 934 "scan reorder: folded chain on [lindex $ports $chain 0] has [llength $members] flops, [llength [lindex $chain_members $chain]] stitched"
      }
      lset chain_members $chain $members
    }
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set members [lindex $chain_members $chain]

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
    $removed unused nets removed, $dropped port route buffers removed"
}
