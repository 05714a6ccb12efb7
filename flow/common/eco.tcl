# ROUTED DATABASE
# Read as load_design reads it, but without the stage's SDC (see
# CONSTRAINTS).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
# The flow's stages bar these cells each on their own; so must the ECO, or
# its repair picks delay cells as repeaters (an HB1xp67 on a lane output
# read 237 ps in the sixth pass's first routed ECO).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# PARASITICS
# The final report's extraction of this routing, read for each scene, so that
# the fast scene gets its own delays. Extracting here would drop the router's
# patches from the database that this stage writes.
foreach scene $::env(CORNERS) {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
# Threshold swaps keep the extraction (see vt_flip).
set ::vt_extracted 1

# CONSTRAINTS
# The port budgets refer to the register nearest the mean clock arrival.
# The stage's SDC holds the register chosen when the tree was built, and
# sign-off chooses again on the final layout: on the seventh pass the
# first came 12 ps after the second at SS (u_timebase/copy[4][37] at
# 943.9 ps, u_crossbar/band_gain[121] at 931.9 ps), so the lane outputs
# read 12 ps better here than at sign-off (-24.2 against -36.2 ps). The
# project's SDC is read here on the extracted routing, as sign-off reads it,
# and written out with the result.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# The repairs re-estimate each net they make or change from placement, and
# keep the extraction on the others. Without a source they took a new net as
# bare pins: the sixth pass's second routed ECO read +1.3 ps after its repairs
# and -117.1 ps once routed (a hold buffer it had put on gain_ready[1] drove
# 20 fF at 128 ps). Placement estimates ahead of the extraction stop
# repair_design (EST-0104).
source $::env(PLATFORM_DIR)/setRC.tcl
est::set_parasitics_src placement

proc report_eco_timing {label} {
  sta::find_requireds
  foreach scene $::env(CORNERS) {
    puts [format "eco timing, %s, %s: setup %.1f ps, TNS %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
      $label $scene [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
      [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
  }
}
report_eco_timing "routed"

# THRESHOLD VOLTAGE
# LVT and SLVT twins share their layout but for the implant, so the swap
# needs no routing.
source [file join [file dirname [info script]] vt_recover.tcl]
report_eco_timing "after the swap"
source [file join [file dirname [info script]] vt_speed.tcl]
report_eco_timing "after the speed-up"
source [file join [file dirname [info script]] vt_hold.tcl]
report_eco_timing "after the slow-down"

# PORT BUFFERS AND HOLD
# Timing repair after the tree can take out the buffer between a scan chain's
# last flop and its output port, and sign-off wants one on every port. The
# hold repair gets a margin (ECO_HOLD_MARGIN), because hold reads a few ps
# worse in sign-off's extraction and in flat timing. Cells already placed
# are locked, so that only new and resized cells move. This part runs only
# with ECO_ROUTE = 1, and only where the threshold steps left something to
# mend: an output port without a buffer, a setup or hold miss, or a slew or
# capacitance over its limit.
proc eco_bare_ports {} {
  set bare 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr bare
    }
  }
  return $bare
}
# Worst hold from scan_en at the fast scene (see SCAN ENABLE HOLD).
proc eco_scan_en_hold {} {
  sta::find_requireds
  set worst 1e30
  foreach path_end [find_timing_paths -from [get_ports scan_en] -path_delay min -scenes fast \
                      -group_path_count 1 -endpoint_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}
set eco_misses [list \
  bare_ports [eco_bare_ports] \
  setup [expr {[vt_worst -max $vt_setup_scene] < $vt_setup_margin}] \
  hold [expr {min([vt_worst -min $vt_hold_scene], [vt_worst -min $vt_setup_scene]) < $::env(ECO_HOLD_MARGIN)}] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count] \
  scan_en_hold [expr {[info exists ::env(ECO_SCAN_EN_HOLD_MARGIN)] && [llength [get_ports -quiet scan_en]]
                      && [eco_scan_en_hold] < $::env(ECO_SCAN_EN_HOLD_MARGIN)}]]
puts "eco: left by the threshold steps: $eco_misses"
set eco_route_needed 0
foreach {kind count} $eco_misses {
  if {$count > 0} {
    set eco_route_needed 1
  }
}
if {$::env(ECO_ROUTE) && !$eco_route_needed} {
  puts "eco: nothing left to mend, the routing stays as it is"
}
if {$::env(ECO_ROUTE) && $eco_route_needed} {
  set block [ord::get_db_block]
  set port_buffer [get_lib_cells -quiet */BUFx4_ASAP7_75t_L]
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  set old_cells {}
  foreach inst $placed {
    dict set old_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The incremental global route starts from the routed state, ahead of the
  # edits, so that it routes only the nets they change and keeps the guides
  # of the others.
  remove_fillers
  source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
  global_route -start_incremental

  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set driver [[$bterm getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell [lindex $port_buffer 0] -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name eco_port_[incr added]
  }
  puts "eco: $added output ports buffered"

  # CHANNEL REPEATERS
  # Nets that pass an engine row through a channel (unset ECO_CHANNEL_SLEW:
  # this step is skipped).
  source [file join [file dirname [info script]] channel_repeaters.tcl]
  if {[info exists ::env(ECO_CHANNEL_SLEW)]} {
    puts "eco: [eco_channel_repeaters $::env(ECO_CHANNEL_SLEW)] channel repeaters"
    report_eco_timing "after the channel repeaters"
  }
  # Long nets whose extracted slew the repair below would read from placement
  # (unset ECO_LONG_NET_SLEW: skipped).
  if {[info exists ::env(ECO_LONG_NET_SLEW)]} {
    puts "eco: [eco_long_net_repeaters $::env(ECO_LONG_NET_SLEW)] long-net repeaters"
    report_eco_timing "after the long-net repeaters"
  }

  # SLEW AND CAPACITANCE
  # With the extracted wires, long nets that global route's estimate passed
  # can break the limits; repair keeps the flow's margins.
  #
  # A net that an edit makes or changes is timed from its placement
  # estimate (see PARASITICS). Parasitics from global route after each edit
  # were tried: the incremental route of 150 unplaced repair buffers ran for
  # over 25 minutes, and with the buffers legalized first it ended with
  # congestion (GRT-0116).
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
    repair_design_helper
    report_eco_timing "after design repair"
  }

  # SETUP BY SIZING
  # What the threshold swaps leave (a long wire behind a weak driver, such as
  # the top's lane outputs through the channels) is sized up or buffered
  # here. Cells whose size changes may move in legalization. A net that
  # repair makes or changes is timed from its placement estimate, which does
  # not see a detour that routing will take: the repair aims at
  # ECO_SETUP_MARGIN ps (0 if unset) rather than at zero.
  if {[vt_worst -max $vt_setup_scene] < $vt_setup_margin} {
    repair_timing -setup -setup_margin $vt_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -repair_tns 100
    source [file join [file dirname [info script]] vt_speed.tcl]
    report_eco_timing "after setup repair"
  }

  proc eco_old_cells {old_cells} {
    lmap inst [[ord::get_db_block] getInsts] {
      if {![dict exists $old_cells [$inst getName]]} continue
      set inst
    }
  }
  # SCAN ENABLE HOLD
  # Flat timing (the top with its engines' netlists) refers the port budgets
  # to the mean clock arrival of all core registers, the engines' included,
  # which comes earlier than the mean of the top's own registers that this
  # stage sees. The seventh pass met hold from scan_en by the ECO's margin
  # here and missed it by 2.9 ps at FF in flat timing's shift mode, on four
  # scan-enable pins. scan_en changes only between shift and capture, with
  # five core cycles to set up, so delay behind its port costs no path that
  # matters: buffers go in there one at a time until the worst hold from
  # scan_en at the fast scene reaches ECO_SCAN_EN_HOLD_MARGIN ps (unset: no
  # buffer).
  if {[info exists ::env(ECO_SCAN_EN_HOLD_MARGIN)] && [llength [get_ports -quiet scan_en]]} {
    set scan_en_buffer [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
    for {set count 1} {$count <= 4} {incr count} {
      set worst [eco_scan_en_hold]
      puts [format "eco: worst hold from scan_en at fast %.1f ps" $worst]
      if {$worst >= $::env(ECO_SCAN_EN_HOLD_MARGIN)} break
      set scan_en_net [[[ord::get_db_block] findBTerm scan_en] getNet]
      insert_buffer -buffer_cell $scan_en_buffer -net [get_nets [$scan_en_net getName]] \
        -buffer_name eco_scan_en_$count
      puts "eco: buffer eco_scan_en_$count behind scan_en"
    }
  }

  set kept {}
  foreach inst [eco_old_cells $old_cells] {
    if {[[$inst getMaster] getName] eq [lindex [dict get $old_cells [$inst getName]] 0]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_buffer_removal
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  report_eco_timing "after hold repair"

  # ROUTING
  # Every signal net loses its wire and the router takes them all from their
  # guides, the changed nets from the incremental global route. Routing only
  # the changed nets left pins without access points beside the new cells
  # (DRT-1231, on scan-enable pins of flops that the ECO had not touched, a
  # new pin on each attempt), and with the scan-enable nets routed as well
  # the router had not converged after four iterations at the top (3,053,
  # 4,027 and 856 violations); a full route from the guides converges as the
  # first one did.
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
  puts "eco: $changed nets to route again"
  global_route -end_incremental

  # A pin without an access point (DRT-1231) stops the router; a net that
  # still had a wire would lose it and the router would run again.
  for {set attempt 1} {$changed} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $pins] || $attempt == 5} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "eco: $pin has no access point and no wire to take away"
      }
      odb::dbWire_destroy [$net getWire]
      puts "eco: attempt $attempt, $pin without access, [$net getName] to route again"
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# RESULT
file mkdir $::env(ECO_DIR)
write_db $::env(ECO_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(ECO_DIR)/6_final.sdc
