proc note {message} {
  puts "clock_figures: $message"
}
proc fail {message} {
  puts "clock_figures: FAIL $message"
  exit 1
}
proc ps {value} {
  return [format %.1f $value]
}

set design $::env(TIMING_DESIGN)
foreach path [list {*}$::env(TIMING_LIBS) $::env(TIMING_NETLIST) $::env(TIMING_SPEF) $::env(TIMING_SDC)] {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
note "design $design, corner $::env(TIMING_CORNER), mode $::env(TIMING_MODE)"

# DESIGN
foreach path $::env(TIMING_LIBS) {
  read_liberty $path
}
read_verilog $::env(TIMING_NETLIST)
link_design $design
foreach instance [get_cells *] {
  if {[$instance liberty_cell] eq "NULL"} {
    fail "[get_full_name $instance] ([get_property $instance ref_name]) has no Liberty cell"
  }
}
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# As in flat timing, the SDC helper's mean arrival leaves out the blocks
# (memories, or the engines at the top), which OpenSTA can't tell apart
# without a layout database.
set ::timing_blocks $::env(TIMING_BLOCKS)
proc patch_clock_arrival {args} {
  if {[info procs ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} {
      return $::timing_blocks
    }
  }
}
trace add execution source leave patch_clock_arrival

# Limits on clock-path transitions, as the SDC sets them.
set ::clock_slew_limits {}
proc record_slew_limit {command operation} {
  set words [lrange $command 1 end]
  if {"-data_path" in $words && "-clock_path" ni $words} return
  foreach word $words {
    if {[string is double -strict $word]} {
      lappend ::clock_slew_limits $word
      return
    }
  }
}
trace add execution set_max_transition enter record_slew_limit

# The figures use the helper's own latency measure, so it is loaded here
# even for an SDC that does without it.
source /opt/signoff/sdc.tcl
unset -nocomplain ::env(SCAN_PORTS_FREE)
set ::clock_tree_built 1
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# shift mode is read with scan_en free, from a copy of its SDC.
set constraints $::env(TIMING_SDC)
if {$::env(TIMING_MODE) eq "shift"} {
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  set count [regsub -all {set_case_analysis 1 \[get_ports \{scan_en scan_mode\}\]} $text \
    {set_case_analysis 1 [get_ports {scan_mode}]} text]
  if {$count != 1} {
    error "clock figures: no scan_en constant found in $constraints"
  }
  set constraints [file join $::env(TIMING_OUT) shift_scan_en_free_$::env(TIMING_CORNER).sdc]
  set channel [open $constraints w]
  puts $channel $text
  close $channel
  note "shift mode: scan_en left free, because OpenSTA blocks the clock through an ICG with SE at 1"
}
read_sdc $constraints
set_propagated_clock [all_clocks]

# REGISTER INSERTION
# The insertion delay of a register is the latency of its active edge, midway
# between early and late, as the SDC helper takes it. The mean over the
# registers is the reference of the port budgets.
set latencies [::clock_arrival::latencies $::timing_blocks]
set means {}
foreach clock [sta::all_clocks] {
  set name [sta::get_name $clock]
  if {![dict exists $latencies $name]} {
    fail "$name reaches no register with a propagated clock"
  }
  set times {}
  dict for {pin corners} [dict get $latencies $name] {
    dict set times $pin [sta::time_sta_ui [lindex [dict values $corners] 0]]
    set register_of([$pin instance]) $pin
  }
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $name $mean
  set ranked [lsort -real -stride 2 -index 1 $times]
  note "$name registers [dict size $times] insertion min [ps [lindex $ranked 1]] mean [ps $mean]\
max [ps [lindex $ranked end]] ps, skew [ps [expr {[lindex $ranked end] - [lindex $ranked 1]}]] ps,\
earliest [get_full_name [lindex $ranked 0]], latest [get_full_name [lindex $ranked end-1]]"
  set register_pins($name) $times
}
set measured {}
foreach clock [array names register_pins] {
  set measured [dict merge $measured $register_pins($clock)]
}
# Spare flops (release 1.4) have their clock pin tied by design and are
# counted apart (spare cell note "Spare cells").
set unclocked {}
set spare_registers 0
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $::timing_blocks && ![dict exists $measured $pin]} {
    if {[regexp {(^|/)spare_g\d+_} [get_full_name [$pin instance]]]} {
      incr spare_registers
      continue
    }
    lappend unclocked [get_full_name $pin]
  }
}
note "registers [expr {[dict size $measured] + [llength $unclocked]}], unclocked [llength $unclocked] [lrange $unclocked 0 4]"
note "spare registers $spare_registers, clock pin tied"
foreach check {setup hold} {
  note "worst $check skew [ps [sta::worst_clock_skew -$check -include_internal_latency]] ps"
}

# PORT REGISTERS
# Registers that take an input port or drive an output port, found through
# the logic between. Case analysis stops the scan controls in both modes.
if {$design eq "fcg_engine"} {
  set port_pins {}
  set other_ends {}
  foreach port [all_inputs -no_clocks] {
    foreach end [sta::find_fanout_pins [list [sta::find_pin [get_full_name $port]]] 1 1 0 0 0 0] {
      set instance [$end instance]
      if {[info exists register_of($instance)]} {
        dict set port_pins $register_of($instance) [get_full_name $port]
      } else {
        lappend other_ends "[get_full_name $port] to [get_full_name $end]"
      }
    }
  }
  foreach port [all_outputs] {
    foreach start [sta::find_fanin_pins [list [sta::find_pin [get_full_name $port]]] 1 1 0 0 0 0] {
      if {[sta::is_clock $start]} {
        dict set port_pins $start [get_full_name $port]
      }
    }
  }
  foreach clock [array names register_pins] {
    set mean [dict get $means $clock]
    set offsets {}
    dict for {pin port} $port_pins {
      if {[dict exists $register_pins($clock) $pin]} {
        dict set offsets $pin [expr {[dict get $register_pins($clock) $pin] - $mean}]
      }
    }
    if {![dict size $offsets]} {
      fail "$clock reaches no port register"
    }
    set ranked [lsort -real -stride 2 -index 1 $offsets]
    set low [lindex $ranked 1]
    set high [lindex $ranked end]
    note "$clock port registers [dict size $offsets] insertion min [ps [expr {$mean + $low}]] max [ps [expr {$mean + $high}]] ps,\
from the mean [ps $low] to [ps $high] ps, skew [ps [expr {$high - $low}]] ps,\
earliest [get_full_name [lindex $ranked 0]] ([dict get $port_pins [lindex $ranked 0]]),\
latest [get_full_name [lindex $ranked end-1]] ([dict get $port_pins [lindex $ranked end-1]])"
  }
  foreach end $other_ends {
    note "port reaches a check other than a register: $end"
  }
}

# ENGINE CLOCK PINS
# At the top the engines are their Liberty views. The view carries the
# engine's own insertion delay as clock tree path arcs on its clock pin.
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)"}]
    if {![regexp $pattern $text -> value]} {
      fail "$path has no scalar ${side}_clock_tree_path on its clock pin"
    }
    lappend found $value
  }
  return $found
}

if {$design eq "ebino_fcg"} {
  set view [lsearch -inline -glob $::env(TIMING_LIBS) */fcg_engine_*.lib]
  if {$view eq ""} {
    fail "no engine view among the libraries"
  }
  lassign [view_insertion $view] inside_min inside_max
  note "engine view [file tail $view] insertion min [ps $inside_min] max [ps $inside_max] ps"
  set engines [get_cells -filter "ref_name == fcg_engine" *]
  if {[llength $engines] != 8} {
    fail "expected eight fcg_engine instances, found [llength $engines]"
  }
  foreach engine $engines {
    set pin [get_pins [get_full_name $engine]/core_clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
      fail "core_clk does not reach [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [lindex [dict values [dict get $times core_clk]] 0]]
    set mean [dict get $means core_clk]
    note "core_clk engine [get_full_name $engine] pin [ps $arrival] ps, registers [ps [expr {$arrival + $inside_min}]]\
to [ps [expr {$arrival + $inside_max}]] ps, from the top mean [ps [expr {$arrival + $inside_min - $mean}]]\
to [ps [expr {$arrival + $inside_max - $mean}]] ps"
  }
}

# CLOCK PIN SLEW
set count 0
set worst 0.0
set worst_pin ""
set limit [expr {[llength $::clock_slew_limits] ? [tcl::mathfunc::min {*}$::clock_slew_limits] : ""}]
set over 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr count
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
  }
}
if {$limit eq ""} {
  note "clock pins $count worst slew [ps $worst] ps at $worst_pin, no limit set"
} else {
  note "clock pins $count worst slew [ps $worst] ps at $worst_pin, limit [ps $limit] ps, over the limit $over"
}
note done
