# CI CHECKS
# Reads a stage database with one mode's SDC (CI_SDC) and fails on a
# constraint that matches nothing, an unconstrained endpoint, an illegal macro,
# an unconnected supply or an error in the stage logs.
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "ci check: FAIL $message"
}

# OBJECT QUERIES THAT MATCH NOTHING
# Each query of the SDC is wrapped, so that an empty result is recorded with
# the words that made it.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::ci_COMMAND {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# DESIGN
# The SDC is read as sign-off reads it, with the scan controls held.
unset -nocomplain ::env(SCAN_PORTS_FREE)
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CI_DATABASE)
read_sdc $::env(CI_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

foreach query $::unmatched {
  fail "$::env(CI_SDC): '$query' matches nothing"
}

# TIMING SETUP
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# shift mode every gated register reads as unconstrained. Sign-off times them,
# and this check counts unconstrained endpoints in functional mode only.
set mode [file rootname [file tail $::env(CI_SDC)]]
set report $::env(LOG_DIR)/ci_check_setup_$mode.txt
if {$mode eq "shift"} {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks > $report
} else {
  check_setup -verbose > $report
}
set handle [open $report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  fail "check_setup is not clean, see $report"
  puts $setup_text
}

# MACROS
# Legal: placed and fixed, inside the core, on the manufacturing grid, not
# rotated, and overlapping no other macro.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is rotated ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# SUPPLIES
# Cells that the flow adds get their supplies from the stored global
# connections, which the final stage applies. Apply them here too, so that a
# supply pin left over has no rule. Cells are not legal before detailed
# placement, so the grid check holds the straps and the macros only.
global_connect
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no supply net $net_name"
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "supply $net_name: $message"
  }
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
      if {$unpowered <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
}
if {$unpowered > 10} {
  fail "[expr {$unpowered - 10}] more unconnected supply pins"
}

# STAGE LOGS
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/\[123\]_*.log]] {
  if {[string match *.tmp.log $log]} continue
  set handle [open $log]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {[regexp {^\[ERROR|^Error:|\[CRITICAL} $line]} {
      fail "[file tail $log]: $line"
    }
  }
}

# VERDICT
puts "ci check: [file tail $::env(CI_SDC)] on [file tail $::env(CI_DATABASE)], [llength $macros] macros"
if {[llength $failures]} {
  puts "ci check: [llength $failures] failures"
  exit 1
}
puts "ci check: PASS"
