# SCAN CHAIN CHECK
# Walks every chain of SCAN_CHAINS from its scan_in port to its scan_out port,
# through buffers, and stops the flow on a broken or crossed chain. Each flop
# must lead to exactly one next SI or to its own scan_out, and every flop with
# an SI must be on a chain.
proc scan_check_reached {net} {
  set reached {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend reached [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $reached
}

set block [ord::get_db_block]
set broken 0
set walked 0
foreach chain $::env(SCAN_CHAINS) {
  lassign [split $chain :] clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set flops 0
  set end ""
  while {1} {
    set reached [scan_check_reached $net]
    if {[llength $reached] != 1} {
      set end "[llength $reached] successors after $flops flops"
      break
    }
    lassign [lindex $reached 0] kind target
    if {$kind eq "port"} {
      set end [expr {$target eq $scan_out ? "" : "reaches $target after $flops flops"}]
      break
    }
    incr flops
    if {$flops > [llength [$block getInsts]]} {
      set end "loops"
      break
    }
    set net [[$target findITerm QN] getNet]
    if {$net eq "NULL"} {
      set end "QN of [$target getName] is open"
      break
    }
  }
  if {$end ne ""} {
    puts "scan check: FAIL $scan_in to $scan_out: $end"
    incr broken
  } else {
    puts "scan check: $scan_in to $scan_out, $flops flops"
  }
  incr walked $flops
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$walked != $scan_flops} {
  puts "scan check: FAIL $walked flops on the chains, $scan_flops with a scan input"
  incr broken
}
if {$broken} {
  utl::error FLW 933 "scan check: $broken failures"
}
