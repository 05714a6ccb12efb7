# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of the same threshold. SDFH has QN only,
# like the flop it replaces, so the function is unchanged with SE low. No ASAP7
# scan flop has an asynchronous reset, and the design has none. The chains are
# stitched after global placement. Clock gates inferred with SE tied low get
# scan_en, so that the gated flops shift.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "scan swap: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tie_low_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net $block scan_en]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^ICGx\d+\w*_ASAP7_75t_\w+$} $master_name]} {
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [tie_low_driver $net] ne ""} {
      set tie [tie_low_driver $net]
      $test_enable disconnect
      $test_enable connect $scan_enable
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
    continue
  }

  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }

  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells kept"
foreach item $kept {
  puts "scan swap: kept $item"
}
