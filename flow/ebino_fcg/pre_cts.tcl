source [file join $::env(PROJECT_ROOT) flow common pre_cts.tcl]

# CLOCK BRANCHES
# The top's core clock sinks are split by place into branches, one gated and
# one free branch for each band segment (one segment per engine column) and
# two for the west strip. Each branch gets a root buffer, from which the tree
# builder grows its tree. The engines' clock pins leave the tree, and the
# H-tree after the builder (clock_trunk.tcl) drives the engines and the root
# buffers from one tap per column.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set root_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set ::engine_clock_pins {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    utl::error FLW 974 "clock branches: [[$iterm getInst] getName] drives core_clk ahead of the tree"
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::engine_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# Column taps stand above the engines' clock pins, on the band's centre line.
set columns {}
set band_y 0.0
foreach entry $::engine_clock_pins {
  set box [[[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]] getBBox]
  dict set columns [expr {round([$box xCenter] / double($dbu))}] 1
  set band_y [expr {$band_y + [$box yCenter] / double($dbu) / [llength $::engine_clock_pins]}]
}
set ::column_x [lsort -integer [dict keys $columns]]
set ::band_y $band_y
if {[llength $::column_x] != 4} {
  utl::error FLW 971 "clock branches: [llength $::column_x] columns of engine clock pins, 4 expected"
}
set columns_left [expr {double([[$block getCoreArea] xMin]) / $dbu + $::env(TOP_WEST_STRIP)}]

# BRANCH OF EACH SINK
proc branch_of {iterm columns_left} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gated" : "free"}]
  if {$x < $columns_left} {
    return west_$kind
  }
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $::column_x $column]) < abs($x - [lindex $::column_x $best])} {
      set best $column
    }
  }
  return band${best}_$kind
}

set branches {}
foreach iterm $sinks {
  dict lappend branches [branch_of $iterm $columns_left] $iterm
}

# ROOT BUFFERS
# A branch's root stands where its tap will be: the west strip's at the
# strip's centre, a segment's above its column.
set ::branch_roots {}
set clock_nets {}
dict for {branch iterms} $branches {
  if {[string match west* $branch]} {
    set x [expr {$columns_left / 2.0}]
  } else {
    set x [lindex $::column_x [string index $branch 4]]
  }
  set y [expr {$::band_y + ([string match *gated $branch] ? 1.08 : -1.08)}]
  set root [odb::dbInst_create $block $root_master clk_${branch}_root]
  $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_$branch]
  $net setSigType CLOCK
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  lappend clock_nets clk_$branch
  dict set ::branch_roots $branch [$root getName]
  puts [format "clock branches: %-12s %5d sinks, root at x = %.1f um" $branch [llength $iterms] $x]
}

# TREE BUILDER
# With a list of nets the builder leaves the other nets alone, so the nets
# behind the clock gates are listed too, and the APB clock's nets.
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    lappend clock_nets [$net getName]
  }
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join $clock_nets " "]]
puts "clock branches: [llength $clock_nets] nets for the tree builder"
