# SCAN CHAINS
# SCAN_CHAINS lists one clock:scan_in:scan_out triple per chain. The scan
# flops of each clock are ordered along a serpentine through bands of the
# core and cut into that clock's chains, so that each link is short. SDFH has
# QN only, so every flop inverts the shifted data.
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
    $output connect $net
  }
  return $net
}

# The scan output port leaves its RTL tie, and the last flop drives it.
proc drive_scan_output {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  # Port buffer (SCAN_OUT_BUFFER), placed at the pin. Port buffering ran
  # before the stitch, while the port still had its tie, so the last flop
  # would otherwise drive the pin and its own logic together.
  if {[info exists ::env(SCAN_OUT_BUFFER)] && $::env(SCAN_OUT_BUFFER) ne ""} {
    set stem [string map {[ _ ] {}} $name]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_BUFFER)] "${stem}_buffer"]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${stem}_buffered"]
    [$buffer findITerm Y] connect $net
  }
  $bterm connect $net
}

proc serpentine_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc distance {inst box} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(10.0 * $dbu)}]

# CHAINS BY CLOCK
set chains_of {}
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  dict lappend chains_of $clock [list $scan_in $scan_out]
}

dict for {clock ports} $chains_of {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  set flops [serpentine_order $flops $band]
  set count [llength $ports]
  set total [llength $flops]

  for {set chain 0} {$chain < $count} {incr chain} {
    lassign [lindex $ports $chain] scan_in scan_out
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # The chain runs toward its scan_out pin.
    set out_box [[$block findBTerm $scan_out] getBBox]
    if {[distance [lindex $members 0] $out_box] < [distance [lindex $members end] $out_box]} {
      set members [lreverse $members]
    }

    # A chain must not end on the first stage of a synchronizer.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && [string match *stage_first* [[lindex $members $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $members] - 1} {
      set members [concat [lreplace $members $end $end] [list [lindex $members $end]]]
    }

    set previous [scan_port_net $block $scan_in]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [scan_output_net $block $inst]
    }
    drive_scan_output $block $scan_out $previous
    puts "scan stitch: $scan_in to $scan_out on $clock, [llength $members] flops"
  }
}
