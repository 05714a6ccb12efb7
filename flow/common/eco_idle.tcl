# ROUTED DATABASE
# The released database of the level, with its extraction for each scene.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# New nets are timed from placement, the others keep their extraction.
est::set_parasitics_src placement

proc report_eco_timing {label} {
  sta::find_requireds
  foreach scene $::env(CORNERS) {
    puts [format "eco timing, %s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}

proc wire_digests {} {
  set digests [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set digests [$net getName] none
    } else {
      dict set digests [$net getName] [list [$wire length] [$wire count]]
    }
  }
  return $digests
}

report_eco_timing "released"

# START STATE
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_wires [wire_digests]

# EDIT
source [file join [file dirname [info script]] eco_idle_edit.tcl]
remove_fillers
set touched [eco_idle_edit_$::env(ECO_LEVEL)]

# Only the new cells move in legalization.
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set location [$inst getLocation]
    puts [format "eco: %s %s placed at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
      [expr {[lindex $location 0] / 1000.0}] [expr {[lindex $location 1] / 1000.0}]]
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_eco_timing "after the edit"

# ROUTING
# A plain detailed_route on the routed database takes every net from its
# guide and stopped on a pin of a net that the edit had not touched
# (DRT-1231 on u_config/shadow_ratio[2][17]'s SE). So every other signal
# net is held while the touched nets are routed: it becomes special, which
# global and detailed routing leave alone, its wiring becomes routing
# obstructions of the same shapes, and it loses its guide and, for the time
# of the routing, its instance pins. Kept as special wiring, the held shapes
# got corner spacing and short faults from the router that it did not see,
# and with its pins connected the router crashed setting access points on
# pins of special nets. Each held net then gets its pins and its own wiring
# back from a copy of the database written before the routing.
proc hold_net {net} {
  set block [ord::get_db_block]
  set obstructions {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      } else {
        set box [$shape getBox]
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  odb::dbWire_destroy [$net getWire]
  $net clearGuides
  set pins [$net getITerms]
  foreach iterm $pins {
    $iterm disconnect
  }
  $net setSpecial
  return [list $pins $obstructions]
}

proc release_net {net pins obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  $net clearSpecial
  foreach iterm $pins {
    $iterm connect $net
  }
}

# Routes the given nets, whose wires are gone, with every other signal net
# held. Pin access still finds no access point on a few pins of held nets
# whose wiring is in the way (DRT-1231), and such a net is routed too.
# Returns the nets routed.
proc eco_route {route tag} {
  set block [ord::get_db_block]
  write_db $::env(ECO_DIR)/eco_$tag.odb
  set pristine [odb::dbDatabase_create]
  odb::read_db $pristine $::env(ECO_DIR)/eco_$tag.odb
  set pristine_block [[$pristine getChip] getBlock]

  set held [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set held [$net getName] [list $net {*}[hold_net $net]]
  }
  puts "eco: $tag, [llength $route] nets to route, [dict size $held] held: [join [lmap net $route {$net getName}] {, }]"

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_idle_${tag}_drc.rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args OR_SEED -or_seed 1
  for {set attempt 1} {1} {incr attempt} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/eco_idle_${tag}_congestion.rpt
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 6} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set pristine_inst [$pristine_block findInst $name]
      if {$pristine_inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net_name [[[$pristine_inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet] getName]
      if {![dict exists $held $net_name]} {
        error "eco: $pin has no access point and its net is not held"
      }
      lassign [dict get $held $net_name] net pins obstructions
      release_net $net $pins $obstructions
      dict unset held $net_name
      lappend route $net
      puts "eco: $tag, attempt $attempt, $pin without access, $net_name to route too"
    }
  }

  dict for {name entry} $held {
    release_net {*}$entry
    set wire [odb::dbWire_create [lindex $entry 0]]
    $wire append [[$pristine_block findNet $name] getWire]
  }
  odb::dbDatabase_destroy $pristine
  set open [lmap net $route {expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]}}]
  if {[llength $open]} {
    error "eco: nets left without wiring: $open"
  }
  return $route
}

# Spacing faults between a routed net and a held one that the router did not
# see (the first engine run left a corner spacing fault on M2 between
# u_update/_12824_ and u_update/_12825_), found by the router's own check
# around the routed nets. Both nets of each such fault are routed again.
proc eco_faults {nets tag} {
  set names [lmap net $nets {$net getName}]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]

  # One box around the pins of each routed net, and overlapping boxes merged
  set boxes {}
  foreach net $nets {
    set pins [concat [$net getITerms] [$net getBTerms]]
    set x1 [tcl::mathfunc::min {*}[lmap pin $pins {[$pin getBBox] xMin}]]
    set y1 [tcl::mathfunc::min {*}[lmap pin $pins {[$pin getBBox] yMin}]]
    set x2 [tcl::mathfunc::max {*}[lmap pin $pins {[$pin getBBox] xMax}]]
    set y2 [tcl::mathfunc::max {*}[lmap pin $pins {[$pin getBBox] yMax}]]
    lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      set index -1
      foreach other $result {
        incr index
        if {[lindex $box 0] <= [lindex $other 2] && [lindex $other 0] <= [lindex $box 2]
            && [lindex $box 1] <= [lindex $other 3] && [lindex $other 1] <= [lindex $box 3]} {
          lset result $index [list [expr {min([lindex $box 0], [lindex $other 0])}] \
            [expr {min([lindex $box 1], [lindex $other 1])}] [expr {max([lindex $box 2], [lindex $other 2])}] \
            [expr {max([lindex $box 3], [lindex $other 3])}]]
          set merged 1
          set box ""
          break
        }
      }
      if {$box ne ""} {
        lappend result $box
      }
    }
    set boxes $result
  }

  # The router keeps its own copy of the design from the last routing, with
  # the held nets as obstructions, so the check runs in a session of its own
  # on the database as written.
  write_db $::env(ECO_DIR)/eco_$tag.odb
  set script $::env(ECO_DIR)/eco_$tag.tcl
  set file [open $script w]
  puts $file [list read_db $::env(ECO_DIR)/eco_$tag.odb]
  set reports {}
  foreach box $boxes {
    set report $::env(REPORTS_DIR)/eco_idle_${tag}_[llength $reports].rpt
    puts $file [list drt::check_drc -box $box -output_file $report]
    lappend reports $report
  }
  close $file
  puts "eco: $tag, [llength $boxes] areas checked"
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr

  set faulty {}
  foreach report $reports {
    set text [read [set file [open $report]]][close $file]
    foreach {line sources} [regexp -all -inline -line {srcs:(.*)$} $text] {
      set pair [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
      if {[llength $pair] != 2} continue
      lassign $pair first second
      if {($first in $names) != ($second in $names)} {
        lappend faulty $first $second
      }
    }
  }
  return [lsort -unique $faulty]
}

# Nets that a previous run of this stage left in such faults are routed
# again with the touched ones (the Makefile runs the stage again while the
# check finds new ones; a second routing in one session gave the router
# guides that missed the pins, DRT-0218).
set block [ord::get_db_block]
set reroute_file $::env(ECO_DIR)/eco_reroute.txt
if {[file exists $reroute_file]} {
  foreach name [split [string trim [read [set file [open $reroute_file]]][close $file]]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco: $reroute_file names $name, which is no signal net"
    }
    if {$net ni $touched} {
      lappend touched $net
      puts "eco: $name routed again for a fault that the last run left"
    }
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $::env(ECO_DIR)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set touched [eco_route $touched edit]
set faulty [eco_faults $touched check]
set file [open $::env(ECO_DIR)/eco_faults.txt w]
puts -nonewline $file [join $faulty \n]
close $file
puts "eco: [llength $faulty] nets in faults with a held net: [join $faulty {, }]"

# FIGURES
set end_wires [wire_digests]
set rerouted {}
dict for {name digest} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $digest} {
    lappend rerouted $name
  }
}
set touched_names [lmap net $touched {$net getName}]
set beyond [lmap name $rerouted {expr {$name in $touched_names ? [continue] : $name}}]
puts "eco: [llength $rerouted] nets with new wiring, [llength $beyond] of them not touched by the edit"
foreach name [lrange $beyond 0 49] {
  puts "eco: rerouted beyond the edit: $name"
}
set moved 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts "eco: $added cells added (fill included), $moved start cells moved"

# RESULT
file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(ECO_DIR)/6_final.sdc
