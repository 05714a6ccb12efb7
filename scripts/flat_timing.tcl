proc note {message} {
  puts "flat_timing: $message"
}
proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

set design $::env(TIMING_DESIGN)
set engine_netlist [expr {[info exists ::env(TIMING_ENGINE_NETLIST)] ? $::env(TIMING_ENGINE_NETLIST) : ""}]
set engine_spef [expr {[info exists ::env(TIMING_ENGINE_SPEF)] ? $::env(TIMING_ENGINE_SPEF) : ""}]
set inputs [list {*}$::env(TIMING_LIBS) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $::env(TIMING_SDC)]
if {$engine_netlist ne ""} {
  lappend inputs $engine_netlist $engine_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
note "design $design, corner $::env(TIMING_CORNER), mode $::env(TIMING_MODE)"

# LIBRARIES AND NETLISTS
foreach path $::env(TIMING_LIBS) {
  read_liberty $path
}
read_verilog $::env(TIMING_NETLIST)
if {$engine_netlist ne ""} {
  read_verilog $engine_netlist
}
link_design $design

set leaves 0
set unlinked {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
note "leaf instances $leaves, without a Liberty cell [llength $unlinked]"
if {[llength $unlinked]} {
  fail "unlinked instances: [lrange $unlinked 0 9]"
}

# PARASITICS
# Each engine instance takes the engine's own SPEF under its path.
set engines [get_cells -quiet -filter "ref_name == fcg_engine" *]
if {$engine_netlist ne "" && [llength $engines] != 8} {
  fail "expected eight fcg_engine instances, found [llength $engines]"
}
read_spef $::env(TIMING_SPEF)
foreach engine $engines {
  read_spef -path [get_full_name $engine] $engine_spef
}

# A driver without loads (a dummy clock load, an unused memory output or an
# unused port) has no wire and no parasitics. Only drivers with loads count.
proc load_count {pin} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  set members [$net connected_pin_iterator]
  while {[$members has_next]} {
    if {[[$members next] is_load]} {
      incr loads
    }
  }
  $members finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
set open 0
set partial 0
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    if {$section ne "unannotated"} {
      set partial $count
    }
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name not found in the netlist"
  }
  if {[load_count $pin]} {
    lappend missing $name
  } else {
    incr open
  }
}
note "nets without parasitics [llength $missing], partially annotated $partial, drivers without loads $open"
if {[llength $missing] || $partial} {
  fail "SPEF did not annotate every net, for example [lrange $missing 0 9]"
}

# CONSTRAINTS
# The SDC helper takes its mean clock arrival over the registers of the
# layout and leaves out blocks, which the layout database marks. OpenSTA has
# no such database, so after every load of the helper its block list is set
# to the memory macros, and at the top every register inside an engine is
# left out too. The port budgets then refer to a register chosen as in the
# flow, where the engines are blocks.
set ::timing_blocks $::env(TIMING_BLOCKS)
set ::timing_engine_paths [lmap engine $engines {get_full_name $engine}]
proc patch_clock_arrival {args} {
  if {[info procs ::clock_arrival::latencies] eq ""} return
  if {[string match *all_latencies* [info body ::clock_arrival::latencies]]} return
  proc ::clock_arrival::macros {} {
    return $::timing_blocks
  }
  if {[info procs ::clock_arrival::all_latencies] ne ""} {
    rename ::clock_arrival::all_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found [all_latencies $skip]
    foreach path $::timing_engine_paths {
      dict for {clock pins} $found {
        dict set found $clock [dict filter $pins script {pin corners} {
          expr {![string match $path/* [sta::get_full_name $pin]]}
        }]
      }
    }
    return $found
  }
}
trace add execution source leave patch_clock_arrival

# The flow's hold-repair variant of the SDC must not apply here.
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which
# leaves every gated register of shift mode untimed. Shift mode therefore
# runs with scan_en free under its input delay, so that D and SI paths are
# both timed at the shift period. The constant comes out of a copy of the SDC
# before it is read, so that the port budgets' reference register is chosen
# from every register.
set constraints $::env(TIMING_SDC)
if {$::env(TIMING_MODE) eq "shift"} {
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set count [regsub -all {set_case_analysis 1 \[get_ports \{scan_en scan_mode\}\]} $text \
    {set_case_analysis 1 [get_ports {scan_mode}]} text]
  if {$count != 1} {
    error "flat timing: no scan_en constant found in $constraints"
  }
  set constraints [file join $::env(TIMING_OUT) shift_scan_en_free_$::env(TIMING_CORNER).sdc]
  set channel [open $constraints w]
  puts $channel $text
  close $channel
  note "shift mode: scan_en left free, because OpenSTA blocks the clock through an ICG with SE at 1"
}
read_sdc $constraints
set_propagated_clock [all_clocks]
foreach reference [lsort [array names ::clock_arrival::chosen]] {
  note "port budgets of [lindex [split $reference ,] 0] refer to [lindex [split $reference ,] 1]"
}

# UNCLOCKED REGISTERS
# A register counts as clocked when its clock reaches it on the edge that
# launches its output. A constant on a clock gate's test pin can block one
# edge of the clock alone, so the edge is checked and not just the pin.
proc unclocked_registers {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set active 0
    set clocked 0
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q"}} continue
      foreach arc [$edge timing_arcs] {
        incr active
        set paths [$vertex path_iterator [$arc from_edge_name] max]
        if {[$paths has_next]} {
          set clocked 1
        }
        $paths finish
      }
    }
    $edges finish
    if {$active && !$clocked} {
      # Spare flops (release 1.4) have their clock pin tied by design and are
      # counted apart (spare cell note "Spare cells").
      if {[regexp {(^|/)spare_g\d+_} [get_full_name [$pin instance]]]} {
        incr ::spare_registers
        continue
      }
      lappend found [get_full_name $pin]
    }
  }
  return $found
}

# RESULTS
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay min -fields {slew cap input_pins fanout} -digits 1
foreach {check side} {setup max hold min} {
  note [format "%s worst slack %.1f ps, TNS %.1f ps, violating endpoints %d" $check \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
set ::spare_registers 0
set unclocked [unclocked_registers]
note "registers [llength [all_registers -clock_pins]], unclocked [llength $unclocked] [lrange $unclocked 0 4]"
note "spare registers $::spare_registers, clock pin tied"
note done
