# DELAY BUFFER TRIM
# The tree builder's latency balancing puts chains of delay buffers (delaybuf_*)
# ahead of the ungated branch and of some clock gates, and overshoots: the
# registers behind them arrive 40 to 60 ps after the mean, which shows as hold
# misses on every input port and scan link that reaches them. Each chain loses
# the whole number of buffers nearest to its registers' excess over the mean
# arrival, taken at the corner where that is fewest. A group then ends at most
# half a buffer ahead of the mean, which the hold repair after the trim
# covers; trimming only whole excesses left the ungated branch's port
# registers 54 ps late after routing. Chains nearer the root go first, and
# what they remove is counted before the chains below them are judged.
proc trim_is_tree_cell {inst} {
  return [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]
}

# Clock pins of the registers that a net reaches through buffers and gates.
proc trim_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[trim_is_tree_cell $inst]} {
        set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
        set next [[$inst findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [$inst getName]
      }
    }
  }
  return $found
}

proc trim_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc trim_get {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0.0}]
}

proc trim_arrival {pin_name corner} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [dict get $times $::trim_clock $corner]
}

proc trim_on_clock {pin_name} {
  set pin [sta::find_pin $pin_name]
  return [dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $::trim_clock]
}

set block [ord::get_db_block]
set corners $::env(CORNERS)

foreach ::trim_clock [lmap clock [all_clocks] {get_name $clock}] {
  # REGISTER ARRIVALS
  set arrival {}
  set mean {}
  dict for {pin times} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $::trim_clock] {
    dict set arrival [[sta::sta_to_db_inst [$pin instance]] getName] $times
    foreach corner $corners {
      dict set mean $corner [expr {[trim_get $mean $corner] + [dict get $times $corner]}]
    }
  }
  foreach corner $corners {
    dict set mean $corner [expr {[dict get $mean $corner] / [dict size $arrival]}]
  }

  # CHAINS
  # A chain is a run of delay buffers in which each drives only the next.
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]] &&
        [llength [trim_loads $input_net]] == 1} {
      continue
    }
    if {![trim_on_clock "[$inst getName]/A"]} continue
    set chain [list $inst]
    while {1} {
      set loads [trim_loads [[[lindex $chain end] findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![string match delaybuf_* [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    lappend chains [list [trim_arrival "[$inst getName]/A" [lindex $corners 0]] $chain]
  }

  # REMOVAL
  set shift {}
  set removed 0
  foreach entry [lsort -real -index 0 $chains] {
    set chain [lindex $entry 1]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set sinks [lmap sink [trim_sinks [[$last findITerm Y] getNet]] {
      expr {[dict exists $arrival $sink] ? $sink : [continue]}
    }]
    if {![llength $sinks]} continue

    set ratio inf
    set delay {}
    set late {}
    foreach corner $corners {
      set excess 0.0
      foreach sink $sinks {
        set time [expr {[dict get $arrival $sink $corner] + [trim_get $shift "$sink $corner"]}]
        set excess [expr {$excess + $time - [dict get $mean $corner]}]
      }
      dict set late $corner [expr {$excess / [llength $sinks] * 1e12}]
      dict set delay $corner [expr {([trim_arrival "[$last getName]/Y" $corner] -
                                    [trim_arrival "[$first getName]/A" $corner]) / [llength $chain]}]
      set ratio [expr {min($ratio, $excess / [llength $sinks] / [dict get $delay $corner])}]
    }
    set count [expr {min([llength $chain], int(floor($ratio + 0.5)))}]
    if {$count <= 0} continue

    foreach inst [lrange $chain end-[expr {$count - 1}] end] {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    foreach sink $sinks {
      foreach corner $corners {
        dict set shift "$sink $corner" \
          [expr {[trim_get $shift "$sink $corner"] - $count * [dict get $delay $corner]}]
      }
    }
    incr removed $count
    puts "tree trim: $count of [llength $chain] delay buffers out ahead of [llength $sinks] registers,\
      late by [join [lmap corner $corners {format "%.1f ps at %s" [dict get $late $corner] $corner}] {, }]"
  }
  puts "tree trim: $::trim_clock, $removed delay buffers removed"
}
