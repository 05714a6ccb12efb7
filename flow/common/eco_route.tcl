# ROUTING OF AN ECO'S NETS ON A ROUTED DATABASE
# The procedures of release 1.2's ECO stage (flow/common/eco_idle.tcl, which
# keeps its own copy: a change to that script would make release 1.2 again),
# with the report names and the routing layers as settings:
#   ::eco_route_prefix  the stem of the router's reports (eco_idle there)
#   ::eco_route_layers  {bottom top} layers of the routed nets, or {}: the
#                       global router gets no capacity above top
# ECO_DIR names the folder of the scratch databases.
if {![info exists ::eco_route_prefix]} {
  set ::eco_route_prefix eco
}
if {![info exists ::eco_route_layers]} {
  set ::eco_route_layers {}
}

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
  # Nets without wiring that are not to be routed are held too, for the time
  # of the routing: special, with their instance pins taken off. Left as they
  # were, the router gave the engine's unused input scan_mode a wire.
  set bare {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || $net in $route} continue
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net setSpecial
    lappend bare [list $net $pins]
  }
  puts "eco: $tag, [llength $route] nets to route, [dict size $held] held, [llength $bare] without wiring held:\
    [join [lmap net $route {$net getName}] {, }]"

  set route_args [list -output_drc $::env(REPORTS_DIR)/${::eco_route_prefix}_${tag}_drc.rpt -verbose 1]
  # Layer bounds: the global router gets no capacity above the top layer,
  # so that its guides stay below it, and the detailed router is bounded by
  # set_routing_layers once the guides are made (set before global routing,
  # the global router judges the pins of nets that it does not route:
  # GRT-0029 on a macro's M4 pin of a net with no load). Without the bound
  # the detailed router took M4 to M6 beside the guides. The caller checks
  # the layers of the result.
  if {[llength $::eco_route_layers]} {
    lassign $::eco_route_layers bottom top
    set tech [ord::get_db_tech]
    set top_level [[$tech findLayer $top] getRoutingLevel]
    set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level
          && [$layer getRoutingLevel] <= $max_level} {
        set_global_routing_layer_adjustment [$layer getName] 1.0
      }
    }
    puts "eco: $tag, no global routing capacity above $top"
  }
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args OR_SEED -or_seed 1
  for {set attempt 1} {1} {incr attempt} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/${::eco_route_prefix}_${tag}_congestion.rpt
    if {[llength $::eco_route_layers]} {
      set_routing_layers -signal [join $::eco_route_layers -]
    }
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {[llength $::eco_route_layers]} {
      set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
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

  foreach entry $bare {
    lassign $entry net pins
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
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
    set report $::env(REPORTS_DIR)/${::eco_route_prefix}_${tag}_[llength $reports].rpt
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
