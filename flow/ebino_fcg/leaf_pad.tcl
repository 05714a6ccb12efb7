# LEAF PADDING
# The top's registers spread over the band, the channels between the engines
# and the north edge, and the tree builder leaves the band's leaves up to
# 200 ps ahead of those at the north edge. Each leaf buffer whose registers
# arrive early gets a chain of small buffers at its input, enough to bring
# their mean up to that of the latest leaf.
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set ::pad_count 0
set ::pad_chains {}

proc pad_leaves {} {
  set groups {}
  array unset arrivals
  set range {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    set leaf [[$driver getInst] getName]
    foreach corner {slow fast} {
      set time [expr {[dict get $times $corner] * 1e12}]
      dict lappend groups $leaf $corner $time
      lappend arrivals($corner) $time
    }
  }
  foreach corner {slow fast} {
    set sorted [lsort -real $arrivals($corner)]
    dict set range $corner [list [lindex $sorted 0] [lindex $sorted end]]
  }
  set leaves {}
  set target {slow 0.0 fast 0.0}
  dict for {leaf pairs} $groups {
    foreach corner {slow fast} {
      set times [lmap {key time} $pairs {expr {$key eq $corner ? $time : [continue]}}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      dict set leaves $leaf $corner $mean
      dict set target $corner [expr {max([dict get $target $corner], $mean)}]
    }
  }
  return [list $target $leaves $range]
}

sta::worst_slack_cmd max
lassign [pad_leaves] target leaves range
puts [format "leaf padding: %d leaves, registers at %.1f to %.1f ps at slow, %.1f to %.1f ps at fast, target %.1f and %.1f ps" \
  [dict size $leaves] {*}[dict get $range slow] {*}[dict get $range fast] [dict get $target slow] [dict get $target fast]]

# A first round puts two buffers on every early leaf, and the mean delay they
# added gives the count for the next rounds, which close 70% of what is left
# each time, adding or taking out buffers, because smaller input loads also
# speed up the tree above. The target stays where it was first measured.
set step {}
set padded {}
foreach round {1 2 3 4 5} {
  dict for {leaf_name means} $leaves {
    set leaf [$block findInst $leaf_name]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    set slow_deficit [expr {[dict get $target slow] - [dict get $means slow]}]
    set fast_deficit [expr {[dict get $target fast] - [dict get $means fast]}]
    if {[dict size $step]} {
      # The count that leaves the least squared miss over both corners.
      set slow_step [dict get $step slow]
      set fast_step [dict get $step fast]
      set count [expr {int(round(0.7 * ($slow_deficit * $slow_step + $fast_deficit * $fast_step) /
                                 ($slow_step * $slow_step + $fast_step * $fast_step)))}]
    } else {
      set count [expr {$slow_deficit > 20.0 ? 2 : 0}]
    }
    set input [$leaf findITerm A]
    set chain [expr {[dict exists $::pad_chains $leaf_name] ? [dict get $::pad_chains $leaf_name] : {}}]

    # Over the target: the pads nearest the leaf come out again.
    while {$count < 0 && [llength $chain]} {
      set pad [$block findInst [lindex $chain end]]
      set upstream [[$pad findITerm A] getNet]
      set pad_net [[$pad findITerm Y] getNet]
      $input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      $input connect $upstream
      set chain [lrange $chain 0 end-1]
      incr count
    }
    if {$count > 0} {
      dict incr padded $leaf_name $count
    }

    set net [$input getNet]
    lassign [$leaf getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set pad [odb::dbInst_create $block $pad_master clk_pad_[incr ::pad_count]]
      $pad setLocation [expr {$x - ([llength $chain] + 1) * 270}] $y
      $pad setPlacementStatus PLACED
      set pad_net [odb::dbNet_create $block clk_pad_${::pad_count}_net]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $net
      [$pad findITerm Y] connect $pad_net
      set net $pad_net
      lappend chain [$pad getName]
    }
    if {$count > 0} {
      $input disconnect
      $input connect $net
    }
    dict set ::pad_chains $leaf_name $chain
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set before $leaves
  lassign [pad_leaves] unused leaves range
  if {![dict size $step]} {
    foreach corner {slow fast} {
      set gains {}
      dict for {leaf_name count} $padded {
        lappend gains [expr {([dict get $leaves $leaf_name $corner] - [dict get $before $leaf_name $corner]) / $count}]
      }
      dict set step $corner [expr {[llength $gains] ? max(3.0, [tcl::mathop::+ {*}$gains] / [llength $gains]) : 15.0}]
    }
  }
  set total [tcl::mathop::+ 0 {*}[lmap chain [dict values $::pad_chains] {llength $chain}]]
  puts [format "leaf padding: round %d, %d buffers, registers at %.1f to %.1f ps at slow, %.1f to %.1f ps at fast" \
    $round $total {*}[dict get $range slow] {*}[dict get $range fast]]
}
