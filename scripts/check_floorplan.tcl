# FLOORPLAN AND SCAN TARGETS
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "check_floorplan: FAIL $message"
}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    fail $message
  }
}
proc note {message} {
  puts "check_floorplan: $message"
}

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
read_sdc [lindex [find_sdc_file $::env(CHECK_DATABASE)] 1]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# TARGETS
# Each level's numbers, from the floorplan notes.
set targets {
  fcg_engine {
    utilization_setting 54 utilization_max 72 aspect 1.0 aspect_tolerance 0.01
    max_routing_layer M6 supply_pin_layer M6 halo_x 1.0 halo_y 1.08
    chains {core_clk scan_in[0] scan_out[0] core_clk scan_in[1] scan_out[1]
            core_clk scan_in[2] scan_out[2] core_clk scan_in[3] scan_out[3]}
  }
  ebino_fcg {
    utilization_max 85 aspect 2.0 aspect_tolerance 0.03
    max_routing_layer M7 supply_pin_layer M9 halo_x 1.0 halo_y 1.08
    band_min 25.0 band_max 40.0 channel_max 12.0 west_strip 30.0
    chains {core_clk scan_in[32] scan_out[32] core_clk scan_in[33] scan_out[33]
            pclk scan_in[34] scan_out[34]}
  }
}
set design $::env(DESIGN_NAME)
if {![dict exists $targets $design]} {
  utl::error FLW 931 "check_floorplan: no targets for $design"
}
set target [dict get $targets $design]

# FLOW SETTINGS
expect {$::env(MAX_ROUTING_LAYER) eq [dict get $target max_routing_layer]} \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not [dict get $target max_routing_layer]"
if {[dict exists $target utilization_setting]} {
  expect {$::env(ENGINE_UTILIZATION) == [dict get $target utilization_setting]} \
    "ENGINE_UTILIZATION is $::env(ENGINE_UTILIZATION), not [dict get $target utilization_setting]"
}

# CORE AND UTILIZATION
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
expect {abs($aspect - [dict get $target aspect]) <= [dict get $target aspect] * [dict get $target aspect_tolerance]} \
  [format "core aspect %.3f, target %.1f" $aspect [dict get $target aspect]]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
expect {$utilization <= [dict get $target utilization_max]} \
  [format "utilization %.1f%% above %s%%" $utilization [dict get $target utilization_max]]
note [format "die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [um [$die dx]] [um [$die dy]] $core_width $core_height $cell_area $macro_area $utilization]

# MACROS
# No macro is rotated, and no row reaches into a macro's halo.
set halo_x [expr {round([dict get $target halo_x] * $dbu) - 1}]
set halo_y [expr {round([dict get $target halo_y] * $dbu) - 1}]
foreach inst $macros {
  expect {[$inst getOrient] in {R0 MY MX R180}} "macro [$inst getName] is rotated ([$inst getOrient])"
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
        [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax]} {
      fail "row [$row getName] reaches into the halo of [$inst getName]"
      break
    }
  }
}

# PINS AND LAYERS
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set tech [[ord::get_db] getTech]
set max_layer [[$tech findLayer [dict get $target max_routing_layer]] getRoutingLevel]
set supply_layer [dict get $target supply_pin_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    expect {[lsearch -exact $layers $supply_layer] >= 0} "supply pin $name has no shape on $supply_layer"
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    fail "pin $name is not placed"
    continue
  }
  dict set side_of $name [pin_side $bterm]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      expect {[[$box getTechLayer] getRoutingLevel] <= $max_layer} \
        "pin $name on [[$box getTechLayer] getName], above [dict get $target max_routing_layer]"
    }
  }
}

# SCAN CHAINS
# A chain runs from its scan_in port through SI and QN of each flop, buffers
# and inverters allowed on a link, to its scan_out port. Every scan flop is
# in exactly one chain, the flops of a chain share its clock, and no chain
# ends on a synchronizer's first stage.
proc link_targets {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 64 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[link_targets [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [$bterm getName]]
  }
  return $found
}

set flops_total 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    incr flops_total
    dict set chained [$inst getName] 0
  } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
    incr plain_flops
    if {$plain_flops <= 5} {
      fail "sequential cell [$inst getName] ($master_name) is no scan flop"
    }
  }
}
expect {$plain_flops == 0} "$plain_flops sequential cells are no scan flops"

# Every clock gate opens for shifting: its SE comes from scan_en, through
# buffers at most.
proc driving_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$depth < 64 && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driving_port [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
    return [$inst getName]
  }
  return ""
}
set clock_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr clock_gates
  set net [[$inst findITerm SE] getNet]
  set source [expr {$net eq "NULL" ? "nothing" : [driving_port $net 0]}]
  expect {$source eq "scan_en"} "clock gate [$inst getName] has SE from $source, not scan_en"
}
note "$clock_gates clock gates"

set lengths {}
foreach {clock scan_in scan_out} [dict get $target chains] {
  set domain {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] 1
  }
  set bterm [$block findBTerm $scan_in]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $scan_in: no port or net"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next [link_targets $net 0]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] > 1} {
      fail "chain $scan_in forks after [expr {$last eq "" ? $scan_in : [$last getName]}]"
      break
    }
    if {[llength $flops] == 0} {
      if {[lsearch -exact -index 1 $ports $scan_out] < 0} {
        fail "chain $scan_in stops after [expr {$last eq "" ? $scan_in : [$last getName]}] without reaching $scan_out"
      }
      set ended 1
      break
    }
    set last [lindex $flops 0 1]
    set name [$last getName]
    if {[dict get $chained $name]} {
      fail "chain $scan_in meets $name a second time"
      break
    }
    dict set chained $name 1
    if {![dict exists $domain $name]} {
      fail "chain $scan_in: $name is not clocked by $clock"
    }
    incr length
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $scan_in: $name drives nothing"
      break
    }
  }
  if {$last ne "" && [string match *stage_first* [$last getName]]} {
    fail "chain $scan_in ends on the synchronizer stage [$last getName]"
  }
  lappend lengths $length
  note "chain $scan_in to $scan_out on $clock: $length flops"
}
set unchained [llength [lsearch -all [dict values $chained] 0]]
expect {$unchained == 0} "$unchained of $flops_total scan flops are in no chain"
set clock_chains {}
foreach {clock scan_in scan_out} [dict get $target chains] length $lengths {
  dict lappend clock_chains $clock $length
}
dict for {clock values} $clock_chains {
  set longest [tcl::mathfunc::max {*}$values]
  set shortest [tcl::mathfunc::min {*}$values]
  expect {$longest - $shortest <= 1} "chains on $clock differ in length ($shortest to $longest)"
}

# ENGINE TARGETS
# Pins on the north edge only. Frame macros against the south edge, each R0
# column facing an MY column across a channel of FRAME_CHANNEL_WIDTH. IFFT
# macros R0 against the east edge.
proc near {a b} {
  return [expr {abs($a - $b) <= 0.3}]
}
proc check_engine {} {
  global block core side_of
  dict for {name side} $side_of {
    expect {$side eq "north"} "pin $name is on the $side edge"
  }
  set frames {}
  set ifft {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      lappend frames $inst
    } elseif {$master in {fakeregfile_128x64 fakeram7_128x64}} {
      lappend ifft $inst
    }
  }
  expect {[llength $frames] >= 6 && [llength $frames] <= 8} "[llength $frames] frame macros"
  expect {[llength $ifft] == 3} "[llength $ifft] IFFT macros"
  set channel $::env(FRAME_CHANNEL_WIDTH)
  set core_bottom [um [$core yMin]]
  foreach inst $frames {
    set box [$inst getBBox]
    set height [um [$box getDY]]
    set bottom [um [$box yMin]]
    set upper [expr {$core_bottom + $height + $::env(FRAME_ROW_GAP)}]
    expect {[near $bottom $core_bottom] || [near $bottom $upper]} \
      "frame macro [$inst getName] is not in the two rows against the south edge"
    if {[$inst getOrient] eq "R0"} {
      set partner 0
      foreach other $frames {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "MY" && [near [um [$other_box yMin]] $bottom] &&
            [near [expr {[um [$box xMin]] - [um [$other_box xMax]]}] $channel]} {
          set partner 1
        }
      }
      expect {$partner} "frame macro [$inst getName] faces no MY macro across a $channel um channel"
    } else {
      expect {[$inst getOrient] eq "MY"} "frame macro [$inst getName] is [$inst getOrient], not MY or R0"
    }
  }
  foreach inst $ifft {
    expect {[$inst getOrient] eq "R0"} "IFFT macro [$inst getName] is [$inst getOrient], not R0"
    expect {[near [um [[$inst getBBox] xMax]] [um [$core xMax]]]} "IFFT macro [$inst getName] is not against the east edge"
  }
}

# TOP TARGETS
# Engines in two rows of four, south R0 and north MX, around the band, with
# narrow channels and the west strip free. Pins by edge, lanes in order, and
# each engine's chains on its own four scan ports.
proc check_top {} {
  global block core side_of target
  dict for {name side} $side_of {
    if {[regexp {^(gain_)} $name]} {
      set wanted north
    } elseif {[regexp {^scan_} $name]} {
      set wanted south
    } else {
      set wanted west
    }
    expect {$side eq $wanted} "pin $name is on the $side edge, not $wanted"
  }

  set lanes {}
  dict for {name side} $side_of {
    if {![regexp {^gain_(data|pid|valid|ready)\[(\d+)\]$} $name -> field bit]} continue
    set lane [expr {$bit / [dict get {data 32 pid 6 valid 1 ready 1} $field]}]
    set x [um [[[$block findBTerm $name] getBBox] xCenter]]
    dict lappend lanes $lane $x
  }
  set previous_right -1
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $lanes $lane]} {
      fail "lane $lane has no pins"
      continue
    }
    set left [tcl::mathfunc::min {*}[dict get $lanes $lane]]
    set right [tcl::mathfunc::max {*}[dict get $lanes $lane]]
    expect {$left > $previous_right} "lane $lane pins are not east of lane [expr {$lane - 1}]"
    set previous_right $right
  }

  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fcg_engine"} {
      lappend engines $inst
    }
  }
  expect {[llength $engines] == 8} "[llength $engines] engines"
  set south {}
  set north {}
  foreach inst $engines {
    if {[$inst getOrient] eq "R0"} {
      lappend south $inst
    } elseif {[$inst getOrient] eq "MX"} {
      lappend north $inst
    } else {
      fail "engine [$inst getName] is [$inst getOrient], not R0 or MX"
    }
  }
  expect {[llength $south] == 4 && [llength $north] == 4} "rows of [llength $south] R0 and [llength $north] MX engines"
  if {[llength $south] && [llength $north]} {
    set south_top [tcl::mathfunc::max {*}[lmap inst $south {um [[$inst getBBox] yMax]}]]
    set north_bottom [tcl::mathfunc::min {*}[lmap inst $north {um [[$inst getBBox] yMin]}]]
    set band [expr {$north_bottom - $south_top}]
    expect {$band >= [dict get $target band_min] && $band <= [dict get $target band_max]} \
      [format "band %.2f um, target %s to %s" $band [dict get $target band_min] [dict get $target band_max]]
    note [format "band %.2f um" $band]
  }
  foreach row [list $south $north] {
    set boxes [lsort -real -index 0 [lmap inst $row {list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] xMax]]}]]
    if {![llength $boxes]} continue
    expect {[lindex $boxes 0 0] - [um [$core xMin]] >= [dict get $target west_strip] - 0.01} \
      [format "west strip %.2f um, target %s" [expr {[lindex $boxes 0 0] - [um [$core xMin]]}] [dict get $target west_strip]]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
      set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
      expect {$gap <= [dict get $target channel_max] + 0.01} [format "channel of %.2f um between engines" $gap]
    }
  }

  foreach inst $engines {
    if {![regexp {(\d+)$} [$inst getName] -> index]} continue
    for {set chain 0} {$chain < 4} {incr chain} {
      set port_bit [expr {4 * $index + $chain}]
      foreach {port pin} [list scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]"] {
        set bterm [$block findBTerm "$port\[$port_bit\]"]
        set iterm [$inst findITerm $pin]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          fail "$port\[$port_bit\] does not reach [$inst getName]/$pin"
        } elseif {[[$iterm getNet] getName] ne [$net getName]} {
          set through [link_targets $net 0]
          if {[lsearch -exact -index 1 $through $port\[$port_bit\]] < 0 && [[$iterm getNet] getName] ne [$net getName]} {
            note "$port\[$port_bit\] reaches [$inst getName]/$pin through buffers"
          }
        }
      }
    }
  }
}

if {$design eq "fcg_engine"} {
  check_engine
} else {
  check_top
}

# VERDICT
if {[llength $failures]} {
  puts "check_floorplan: $design FAIL, [llength $failures] findings"
  exit 1
}
puts "check_floorplan: $design PASS"
