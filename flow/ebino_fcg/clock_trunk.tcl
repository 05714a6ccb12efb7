# CLOCK H-TREE
# The trunk runs from the west clock pin along the band's centre line: two
# stages to the band's centre, one to the centre of each half, one to each
# column tap. Every tap thus sees the same stages and wire. A tap drives its
# column's engine branch buffer and the root buffers of its band branches.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
set ::trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set engine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::trunk_count 0
set ::trunk_nets {}

proc trunk_buffer {master x y input_net {name {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {$name eq ""} {
    set name clk_trunk_[incr ::trunk_count]
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_clk]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Stages at most 170 um apart from x_from to x_to.
proc trunk_run {x_from x_to net} {
  set steps [expr {max(1, int(ceil(abs($x_to - $x_from) / 170.0)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x_from + ($x_to - $x_from) * $step / $steps}]
    set net [trunk_buffer $::trunk_master $x $::band_y $net]
    lappend ::trunk_nets $net
  }
  return $net
}

# Root buffers leave the port's net and hang from their column's tap.
foreach root [dict values $::branch_roots] {
  [[$block findInst $root] findITerm A] disconnect
}

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] / double($dbu) + 2.0}]
set root_net [trunk_buffer $::trunk_master $root_x $::band_y $clock_net]
lappend ::trunk_nets $root_net
lassign $::column_x x0 x1 x2 x3
set centre [trunk_run $root_x [expr {($x0 + $x3) / 2.0}] $root_net]
set ::column_taps {}
foreach pair [list [list $x0 $x1] [list $x2 $x3]] {
  set middle [expr {([lindex $pair 0] + [lindex $pair 1]) / 2.0}]
  set half [trunk_run [expr {($x0 + $x3) / 2.0}] $middle $centre]
  foreach x $pair {
    lappend ::column_taps [trunk_run $middle $x $half]
  }
  if {$x0 in $pair} {
    set west_tap [trunk_run $middle $x0 $half]
  }
}

# ENGINE BRANCHES
set ::engine_branch_roots {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $::column_x $column]
  set tap [lindex $::column_taps $column]
  set name clk_engines${column}_root
  set net [trunk_buffer $engine_master $x [expr {$::band_y + 2.16}] $tap $name]
  dict set ::engine_branch_roots $column $name
  foreach entry $::engine_clock_pins {
    set iterm [[$block findInst [lindex $entry 0]] findITerm [lindex $entry 1]]
    if {abs([[$iterm getBBox] xCenter] / double($dbu) - $x) < 2.0} {
      $iterm connect $net
    }
  }
}

# BAND AND WEST BRANCHES
# The west strip's branches take a tap of their own beside column 0's, so
# that column 0's engines see the same load as the others.
dict for {branch root} $::branch_roots {
  set tap [expr {[string match west* $branch] ? $west_tap : [lindex $::column_taps [string index $branch 4]]}]
  [[$block findInst $root] findITerm A] connect $tap
}

# The trunk keeps double width and spacing on every layer it takes.
create_ndr -name clock_trunk -width 2* -spacing 2*
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: $::trunk_count trunk buffers from x = [format %.1f $root_x] um along y = [format %.1f $::band_y] um"
puts "clock trunk: column taps at [join $::column_x {, }] um"

# BRANCH DELAY
# The target is the latest branch's mean register arrival at the slow
# corner, normally the engines': their pin arrival plus the engine's own
# insertion delay, the mean of its views' shortest and longest clock tree
# paths. Every other branch gets a chain of delay buffers ahead of its root
# buffer, sized round by round from the delay that one buffer added.
proc engine_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
            $text -> value($kind)]} {
      utl::error FLW 972 "clock trunk: no ${kind}_clock_tree_path in $lib_file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}
set ::engine_insertion(slow) [engine_insertion $::env(SLOW_BLOCK_LIBS)]
set ::engine_insertion(fast) [engine_insertion $::env(FAST_BLOCK_LIBS)]

# Registers below a root buffer, through buffers, inverters and gates.
proc branch_registers {root_name} {
  set block [ord::get_db_block]
  set found {}
  set root [$block findInst $root_name]
  set output [expr {[string match ICG* [[$root getMaster] getName]] ? "GCLK" : "Y"}]
  set nets [list [[$root findITerm $output] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc arrival_ps {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

# Mean register arrival of every branch, engines included, by corner.
proc branch_means {} {
  sta::worst_slack_cmd max
  set registers {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $times
  }
  set means {}
  dict for {branch root} $::branch_roots {
    # The builder's dummy loads are no registers.
    set names [lmap name [branch_registers $root] {expr {[dict exists $registers $name] ? $name : [continue]}}]
    foreach corner {slow fast} {
      set sum 0.0
      foreach name $names {
        set sum [expr {$sum + [dict get $registers $name $corner] * 1e12}]
      }
      dict set means $branch $corner [expr {$sum / max(1, [llength $names])}]
    }
  }
  dict for {column root} $::engine_branch_roots {
    foreach corner {slow fast} {
      set sum 0.0
      set pins 0
      foreach iterm [[[[[ord::get_db_block] findInst $root] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set sum [expr {$sum + [arrival_ps $pin $corner] + $::engine_insertion($corner)}]
          incr pins
        }
      }
      dict set means engines$column $corner [expr {$sum / $pins}]
    }
  }
  return $means
}

proc branch_root {branch} {
  if {[string match engines* $branch]} {
    return [dict get $::engine_branch_roots [string index $branch 7]]
  }
  return [dict get $::branch_roots $branch]
}

# Adds count buffers ahead of a branch's root, or takes them out again.
proc branch_delay {branch count} {
  set block [ord::get_db_block]
  set root [$block findInst [branch_root $branch]]
  set input [$root findITerm A]
  while {$count < 0 && [dict exists $::delay_chains $branch] && [llength [dict get $::delay_chains $branch]]} {
    set chain [dict get $::delay_chains $branch]
    set cell [$block findInst [lindex $chain end]]
    set upstream [[$cell findITerm A] getNet]
    set cell_net [[$cell findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    $input connect $upstream
    dict set ::delay_chains $branch [lrange $chain 0 end-1]
    incr count
  }
  lassign [$root getLocation] x y
  for {} {$count > 0} {incr count -1} {
    set net [$input getNet]
    set name clk_delay_[incr ::delay_count]
    set cell [odb::dbInst_create $block $::delay_master $name]
    set index [expr {[dict exists $::delay_chains $branch] ? [llength [dict get $::delay_chains $branch]] : 0}]
    $cell setLocation [expr {$x - ($index + 1) * 432}] $y
    $cell setPlacementStatus PLACED
    set cell_net [odb::dbNet_create $block ${name}_clk]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    $input disconnect
    $input connect $cell_net
    dict lappend ::delay_chains $branch $name
  }
}

set ::delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
set ::delay_count 0
set ::delay_chains {}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set step 20.0
for {set round 1} {$round <= 5} {incr round} {
  set means [branch_means]
  set target [tcl::mathfunc::max {*}[lmap branch [dict keys $means] {dict get $means $branch slow}]]
  if {$round == 1} {
    set target_first $target
  }
  set target $target_first
  set misses {}
  dict for {branch times} $means {
    set miss [expr {$target - [dict get $times slow]}]
    lappend misses [format "%s %+.1f" $branch [expr {-$miss}]]
    set chain_change($branch) [expr {int(round($miss / $step))}]
  }
  puts [format "clock trunk: round %d, target %.1f ps at slow, branches against it: %s" $round $target [join $misses {, }]]
  if {[tcl::mathop::+ {*}[lmap branch [dict keys $means] {expr {abs($chain_change($branch))}}]] == 0} break
  set before $means
  dict for {branch times} $means {
    branch_delay $branch $chain_change($branch)
  }
  detailed_placement
  estimate_parasitics -placement
  # The next round's step is the mean delay that one buffer added.
  set gains {}
  set after [branch_means]
  dict for {branch times} $before {
    if {$chain_change($branch) > 0} {
      lappend gains [expr {([dict get $after $branch slow] - [dict get $times slow]) / $chain_change($branch)}]
    }
  }
  if {[llength $gains]} {
    set step [expr {max(5.0, [tcl::mathop::+ {*}$gains] / [llength $gains])}]
  }
}

set means [branch_means]
set total [tcl::mathop::+ 0 {*}[lmap chain [dict values $::delay_chains] {llength $chain}]]
foreach corner {slow fast} {
  puts "clock trunk: $corner branch means [join [lmap branch [lsort [dict keys $means]] {format {%s %.1f} $branch [dict get $means $branch $corner]}] {, }] ps"
}
puts "clock trunk: $total delay buffers in [dict size $::delay_chains] chains, [format %.1f $step] ps each at slow"

# GATE DELAY
# Inside a gated branch the clock gates sit at different distances from the
# root and drive trees of different depth, so their registers spread over
# up to 200 ps. Each gate whose registers come early gets delay buffers
# ahead of its clock pin. A gate that comes late is fed instead from an
# earlier point of its branch's delay chain through a feed buffer beside the
# chain, one chain buffer earlier for each step it is late.
proc register_means {names registers} {
  set means {}
  foreach corner {slow fast} {
    set sum 0.0
    set count 0
    foreach name $names {
      if {[dict exists $registers $name]} {
        set sum [expr {$sum + [dict get $registers $name $corner] * 1e12}]
        incr count
      }
    }
    dict set means $corner [expr {$count ? $sum / $count : 0.0}]
  }
  return $means
}

proc gate_means {} {
  sta::worst_slack_cmd max
  set registers {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] $times
  }
  set means {}
  dict for {gate branch} $::gate_branches {
    dict set means $gate [register_means [branch_registers $gate] $registers]
  }
  return $means
}

# The gated branch of every clock gate, found from the gate's clock pin up.
set ::gate_branches {}
set root_branch {}
dict for {branch root} $::branch_roots {
  dict set root_branch $root $branch
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 20 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set name [[$driver getInst] getName]
    if {[dict exists $root_branch $name]} {
      dict set ::gate_branches [$inst getName] [dict get $root_branch $name]
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc gate_delay {gate count} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock_pin [$inst findITerm CLK]
  lassign [$inst getLocation] x y
  for {} {$count > 0} {incr count -1} {
    set net [$clock_pin getNet]
    set name clk_delay_[incr ::delay_count]
    set cell [odb::dbInst_create $block $::delay_master $name]
    $cell setLocation [expr {$x - $count * 432}] $y
    $cell setPlacementStatus PLACED
    set cell_net [odb::dbNet_create $block ${name}_clk]
    $cell_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $cell_net
    $clock_pin disconnect
    $clock_pin connect $cell_net
    dict lappend ::gate_chains $gate $name
  }
}

# Feeds a gate from the net at the given place in its branch's chain, where
# 0 is the tap and the chain's length is the root's input.
proc gate_feed {gate place} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set branch [dict get $::gate_branches $gate]
  set chain [expr {[dict exists $::delay_chains $branch] ? [dict get $::delay_chains $branch] : {}}]
  set root [$block findInst [dict get $::branch_roots $branch]]
  set place [expr {max(0, min($place, [llength $chain]))}]
  if {$place == 0} {
    set source [[[$block findInst [lindex $chain 0]] findITerm A] getNet]
    if {![llength $chain]} {
      set source [[$root findITerm A] getNet]
    }
  } else {
    set source [[[$block findInst [lindex $chain [expr {$place - 1}]]] findITerm Y] getNet]
  }
  set clock_pin [$inst findITerm CLK]
  # The feed stands beside the chain buffer it taps, so that the weak chain
  # sees only the feed's input and no long wire.
  set beside [expr {$place < [llength $chain] ? [$block findInst [lindex $chain $place]] : $root}]
  lassign [$beside getLocation] x y
  if {[dict exists $::gate_feeds $gate]} {
    set feed [$block findInst [lindex [dict get $::gate_feeds $gate] 0]]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect $source
    $feed setLocation $x [expr {$y + 540}]
  } else {
    set name clk_feed_[incr ::delay_count]
    set feed [odb::dbInst_create $block $::feed_master $name]
    $feed setLocation $x [expr {$y + 540}]
    $feed setPlacementStatus PLACED
    set feed_net [odb::dbNet_create $block ${name}_clk]
    $feed_net setSigType CLOCK
    assign_ndr -ndr clock_trunk -net [$feed_net getName]
    [$feed findITerm A] connect $source
    [$feed findITerm Y] connect $feed_net
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $feed_net
    # The builder's buffers that only fed this gate go with it.
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
      set driver [[$old_net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} break
      set upstream [[$driver findITerm A] getNet]
      [$driver findITerm A] disconnect
      [$driver findITerm Y] disconnect
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
      set old_net $upstream
    }
  }
  dict set ::gate_feeds $gate [list [$feed getName] $place]
}

# A feed runs from the chain to a gate across the branch, so it gets a strong
# cell and the trunk's wide wire: on the sixth pass a BUFx4 feed drove 42 fF
# of plain wire and the gate's clock pin saw 64 ps of slew at FF.
set ::feed_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::gate_chains {}
set ::gate_feeds {}
# Arrival at the slow corner of the chain's nets, 0 being the tap.
proc chain_arrivals {branch} {
  set block [ord::get_db_block]
  set chain [expr {[dict exists $::delay_chains $branch] ? [dict get $::delay_chains $branch] : {}}]
  set root [dict get $::branch_roots $branch]
  set pins [lmap cell $chain {concat $cell/A}]
  lappend pins $root/A
  return [lmap pin $pins {arrival_ps [sta::find_pin $pin] slow}]
}

proc gate_undelay {gate count} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  while {$count > 0 && [dict exists $::gate_chains $gate] && [llength [dict get $::gate_chains $gate]]} {
    set chain [dict get $::gate_chains $gate]
    set cell [$block findInst [lindex $chain end]]
    set upstream [[$cell findITerm A] getNet]
    set cell_net [[$cell findITerm Y] getNet]
    $clock_pin disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_net
    $clock_pin connect $upstream
    dict set ::gate_chains $gate [lrange $chain 0 end-1]
    incr count -1
  }
  return $count
}

# A gate's path holds more wire than the chains do, and wire delay hardly
# changes between corners while a buffer's halves: a gate balanced at slow
# alone came 140 ps late at fast on the sixth pass and its registers missed
# hold by 21.6 ps. A gate's miss is therefore the mean of its misses at the
# two corners, the fast one counted in slow chain steps, against the mean of
# the band's free branches at each corner.
set chain_ratio {}
dict for {branch chain} $::delay_chains {
  if {[llength $chain] < 4} continue
  set first [sta::find_pin [lindex $chain 0]/A]
  set last [sta::find_pin [lindex $chain end]/Y]
  lappend chain_ratio [expr {([arrival_ps $last fast] - [arrival_ps $first fast]) / ([arrival_ps $last slow] - [arrival_ps $first slow])}]
}
set chain_ratio [expr {[llength $chain_ratio] ? [tcl::mathop::+ {*}$chain_ratio] / [llength $chain_ratio] : 0.55}]
set free_fast {}
dict for {branch times} [branch_means] {
  if {[string match *_free $branch]} {
    lappend free_fast [dict get $times fast]
  }
}
set target_fast [expr {[tcl::mathop::+ {*}$free_fast] / [llength $free_fast]}]
puts [format "clock trunk: gates balanced against %.1f ps at slow and %.1f ps at fast, chain delay at fast %.2f of slow" \
  $target $target_fast $chain_ratio]

proc gate_miss {times} {
  upvar target target target_fast target_fast chain_ratio chain_ratio
  set slow [expr {$target - [dict get $times slow]}]
  set fast [expr {($target_fast - [dict get $times fast]) / $chain_ratio}]
  return [expr {($slow + $fast) / 2.0}]
}

for {set round 1} {$round <= 4} {incr round} {
  set means [gate_means]
  set changed 0
  set early 0
  set late 0
  dict for {gate times} $means {
    set miss [gate_miss $times]
    # Whole steps only, so that a gate is not moved back and forth.
    set steps [expr {int($miss / $step)}]
    if {$steps > 0} {
      incr early
      if {[dict exists $::gate_feeds $gate]} {
        lassign [dict get $::gate_feeds $gate] feed place
        gate_feed $gate [expr {$place + $steps}]
      } else {
        gate_delay $gate $steps
      }
      incr changed
    } elseif {$steps < 0} {
      incr late
      set left [gate_undelay $gate [expr {-$steps}]]
      if {$left < -$steps} {
        incr changed
        continue
      }
      set branch [dict get $::gate_branches $gate]
      set arrivals [chain_arrivals $branch]
      if {[dict exists $::gate_feeds $gate]} {
        lassign [dict get $::gate_feeds $gate] feed place
        set place [expr {$place + $steps}]
      } else {
        # The chain net that arrives the miss and a feed buffer earlier than
        # the gate's clock pin does now.
        set wanted [expr {[arrival_ps [sta::find_pin $gate/CLK] slow] + $miss - 25.0}]
        set place -1
        for {set index 0} {$index < [llength $arrivals]} {incr index} {
          if {[lindex $arrivals $index] <= $wanted} {
            set place $index
          }
        }
      }
      if {$place >= 0 && $place < [llength $arrivals]} {
        gate_feed $gate $place
        incr changed
      }
    }
  }
  puts [format "clock trunk: gate round %d, %d gates early and %d late by a step or more, %d changed" \
    $round $early $late $changed]
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}

set spread_slow {}
set spread_fast {}
dict for {gate times} [gate_means] {
  lappend spread_slow [expr {[dict get $times slow] - $target}]
  lappend spread_fast [expr {[dict get $times fast] - $target_fast}]
}
set spread_slow [lsort -real $spread_slow]
set spread_fast [lsort -real $spread_fast]
puts [format "clock trunk: %d gates from %+.1f to %+.1f ps of the target at slow, %+.1f to %+.1f at fast, %d gate delay buffers, %d feeds" \
  [llength $spread_slow] [lindex $spread_slow 0] [lindex $spread_slow end] [lindex $spread_fast 0] [lindex $spread_fast end] \
  [tcl::mathop::+ 0 {*}[lmap chain [dict values $::gate_chains] {llength $chain}]] [dict size $::gate_feeds]]
