# WIDE LEAVES
# The tree builder ends a net's H-tree once a sub-region holds few enough
# sinks for one buffer, however wide the region is (CTS-0032). On the top's
# fifth pass 41 registers behind one clock gate lay along 225 um of the band;
# their leaves came out with 161 um of average sink wire, and 30 register
# clock pins saw 190.9 ps of slew at TT against the 60 ps limit.
#
# After the builder, every clock net whose loads lie farther than
# CLOCK_LEAF_REACH (um, Manhattan) from its driver is split: its loads,
# ordered by x, go into groups at most CLOCK_LEAF_SPAN wide and of at most
# CLOCK_LEAF_LOADS loads, each behind a leaf buffer (CLOCK_LEAF_CELL) at its
# centre, and the leaf buffers hang on a binary tree over the groups, a
# buffer (CLOCK_NODE_CELL) for each half (see leaf_position), so that
# every group sees about the same depth and no wire runs much longer than
# half the net. A first version put every leaf buffer on the driver's net:
# the wire to the far groups stayed 150 um long, and at global route the far
# registers saw the clock 370 ps late. A spine from the driver outward, tried
# next, spread one gate's registers over 236 ps. Only nets that clock
# registers directly are split: splitting the nets that feed clock gates
# upset the gates' balance behind the branch chains (20 early and 16 late in
# the first round, 18 feeds). The builder's own long-wire buffers (wire*) on
# such nets are taken out first, so that the tree sees all of a net's
# registers, and a clock gate whose registers lie beyond the reach loses the
# builder's tree below it. The nets of block clock pins are left alone.
set ::clock_leaf_sinks {DFF* SDF* DHL* DLL*}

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

proc leaf_wide {net reach} {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  lassign [iterm_xy $driver] dx dy
  set far 0
  set register_load 0
  foreach iterm [leaf_loads $net $driver] {
    set load_master [[$iterm getInst] getMaster]
    if {[$load_master isBlock]} {
      return 0
    }
    foreach pattern $::clock_leaf_sinks {
      if {[string match $pattern [$load_master getName]]} {
        set register_load 1
      }
    }
    lassign [iterm_xy $iterm] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  return [expr {$register_load && $far > $reach ? $far : 0}]
}

# Sinks below a net through the builder's buffers (clkbuf*, wire*), the
# buffers themselves, and the builder's dummy loads (clkload*).
proc clock_subtree {net} {
  set sinks {}
  set buffers {}
  set dummies {}
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[string match clkload* $name]} {
      lappend dummies $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]] && ([string match clkbuf* $name] || [string match wire* $name])} {
      lappend buffers $inst
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lassign [clock_subtree $out] below_sinks below_buffers below_dummies
        lappend sinks {*}$below_sinks
        lappend buffers {*}$below_buffers
        lappend dummies {*}$below_dummies
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers $dummies]
}

# Centre of a list of groups, weighted by their loads.
proc leaf_centre {groups} {
  set sx 0
  set sy 0
  set count 0
  foreach group $groups {
    foreach load $group {
      set sx [expr {$sx + [lindex $load 0]}]
      set sy [expr {$sy + [lindex $load 1]}]
      incr count
    }
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A buffer at (x, y) fed from the given net; returns its output net.
proc leaf_buffer {block master in_net x y base} {
  set name "clkleaf_[incr ::clock_leaf_count]_$base"
  set inst [odb::dbInst_create $block $master $name]
  # The net takes another name than its driver: a Verilog netlist can't hold
  # a wire and a cell of one name.
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x) - $width / 2}] [expr {round($y) - $height / 2}]
  $inst setPlacementStatus PLACED
  set out [odb::dbNet_create $block "clkleafnet_[string range $name 8 end]"]
  $out setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out
  return $out
}

# Where a subtree's buffer stands: a group's leaf buffer at the centre of its
# loads, a node at the midpoint of its two halves' buffers. A node at the
# centre of all its loads, as first written, drew paths east and back west:
# on r4 a root at x = 245 um fed a node at 313, then 213 and 188, up to 193 um
# of wire to a leaf 58 um from the root.
proc leaf_position {groups} {
  if {[llength $groups] == 1} {
    return [leaf_centre $groups]
  }
  set middle [expr {[llength $groups] / 2}]
  lassign [leaf_position [lrange $groups 0 [expr {$middle - 1}]]] x1 y1
  lassign [leaf_position [lrange $groups $middle end]] x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# A binary tree over the groups, ordered by x: each half gets a buffer (see
# leaf_position), down to one leaf buffer for each group. Returns the buffers
# made.
proc leaf_tree {block master in_net groups base} {
  if {[llength $groups] == 1} {
    set group [lindex $groups 0]
    set leaf [leaf_buffer $block $master $in_net {*}[leaf_centre $groups] $base]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    return 1
  }
  set middle [expr {[llength $groups] / 2}]
  set made 0
  foreach half [list [lrange $groups 0 [expr {$middle - 1}]] [lrange $groups $middle end]] {
    if {[llength $half] == 1} {
      incr made [leaf_tree $block $master $in_net $half $base]
    } else {
      set node [leaf_buffer $block $::clock_node_master $in_net {*}[leaf_position $half] $base]
      assign_ndr -ndr clock_split -net [$node getName]
      incr made [expr {1 + [leaf_tree $block $master $node $half $base]}]
    }
  }
  return $made
}

proc split_wide_leaves {reach_um span_um master_name node_name loads} {
  set ::clock_leaf_count 0
  set ::clock_leaf_loads $loads
  set ::clock_node_master [[ord::get_db] findMaster $node_name]
  if {$::clock_node_master eq "NULL"} {
    utl::error FLW 963 "leaf split: no cell $node_name"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $dbu)}]
  set span [expr {round($span_um * $dbu)}]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "leaf split: no cell $master_name"
  }

  # The builder's long-wire buffers on nets that clock registers go, their
  # loads joining the buffer's input net.
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match wire* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in eq "NULL" || $out eq "NULL" || [$in getSigType] ne "CLOCK"} continue
    set registers 0
    foreach iterm [$out getITerms] {
      foreach pattern $::clock_leaf_sinks {
        if {[string match $pattern [[[$iterm getInst] getMaster] getName]]} {
          set registers 1
        }
      }
    }
    if {!$registers} continue
    # Only where the buffer's loads lie beyond the reach of the net's driver.
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [iterm_xy $driver] dx dy
    set far 0
    foreach iterm [$out getITerms] {
      lassign [iterm_xy $iterm] x y
      set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
    }
    if {$far <= $reach} continue
    foreach iterm [$out getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }

  # A clock gate whose registers lie beyond the reach loses the builder's
  # tree below it (its buffers and dummy loads), so that the spine starts at
  # the gate: the builder's H-tree splits a long, flat region across its
  # height as well as its length, and its buffers stood up to 60 um off the
  # registers' row.
  set flattened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    lassign [clock_subtree $out] sinks buffers dummies
    lassign [iterm_xy [$inst findITerm GCLK]] gx gy
    set far 0
    foreach iterm $sinks {
      lassign [iterm_xy $iterm] x y
      set far [expr {max($far, abs($x - $gx) + abs($y - $gy))}]
    }
    if {$far <= $reach || ![llength $buffers]} continue
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $out
    }
    foreach buffer [concat $buffers $dummies] {
      foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne $out && [$iterm isOutputSignal]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $buffer
    }
    incr flattened
  }

  # The nets between node buffers span half a net's width each and get
  # double width and spacing: on the sixth pass the root's 56 fF of plain
  # wire added 70 ps at FF, which the gate's balance, judged with buffers
  # at slow, did not see.
  create_ndr -name clock_split -width 2* -spacing 2*
  set wide {}
  foreach net [$block getNets] {
    set far [leaf_wide $net $reach]
    if {$far > 0} {
      lappend wide [list $net $far]
    }
  }
  set added 0
  foreach entry $wide {
    lassign $entry net far
    set driver [$net getFirstOutput]
    lassign [iterm_xy $driver] dx dy
    set loads {}
    foreach iterm [leaf_loads $net $driver] {
      lappend loads [list {*}[iterm_xy $iterm] $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    set groups {}
    set group {}
    foreach load $loads {
      if {[llength $group] > 0 && ([lindex $load 0] - [lindex $group 0 0] > $span
          || [llength $group] >= $::clock_leaf_loads)} {
        lappend groups $group
        set group {}
      }
      lappend group $load
    }
    lappend groups $group

    # The tree starts with a node buffer at the driver, so that a weak
    # driver, such as a clock gate, sees one load beside it.
    set base [string map {/ _ \\ {} [ _ ] _} [$net getName]]
    set root [leaf_buffer $block $::clock_node_master $net $dx $dy $base]
    assign_ndr -ndr clock_split -net [$root getName]
    set made [expr {1 + [leaf_tree $block $master $root $groups $base]}]
    incr added $made
    puts [format "leaf split: %s, farthest load %.1f um, %d loads, %d leaf buffers" \
      [$net getName] [expr {$far / double($dbu)}] [llength $loads] $made]
  }
  puts "leaf split: $flattened gate trees taken down, $removed long-wire buffers taken out, [llength $wide] nets over [format %.0f $reach_um] um, $added leaf buffers"
  return $added
}
