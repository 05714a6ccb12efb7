# SPARE CELLS (release 1.4)
# Places groups of spare cells into the level's release 1.3 final database as
# an ECO, so that a later fix can be made in metal alone (spare cell note
# "Spare cells"). Nothing of the start moves; the fillers are taken out, the
# spares and their tie cells take free sites that scripts/spare_plan.py
# chooses from the layout, every spare input is tied, and only the new tie
# nets are routed, on M2 and M3, with every other net held. Fill goes back
# last. Settings (environment):
#   SPARE_START   the start's results folder (release 1.3: variant leak)
#   SPARE_SPEF    the start's extraction by its sign-off (SS)
#   SPARE_DIR     this variant's results folder
#   SPARE_PLAN_ARGS  arguments of the plan (share, radius, critical, keep-out)
# This session places and routes; flow/common/spare_finish.tcl then checks,
# fills and writes the result.
set spare_database $::env(SPARE_START)/6_final.odb
source [file join [file dirname [info script]] spare_common.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_dir $::env(SPARE_DIR)
file mkdir $spare_dir
set ::env(ECO_DIR) $spare_dir

spare_timing "start"

remove_fillers

# LAYOUT FOR THE PLAN
# Every placed cell with its kind, its unit (the first level of its name) and
# its worst setup slack in ps over its signal pins; the clock tree is every
# cell that drives a clock net.
proc spare_pin_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL"} continue
    set slack [sta::pin_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

sta::find_requireds
set layout [open $spare_dir/spare_layout.tsv w]
puts $layout "dbu\t$dbu"
puts $layout "worst_setup\t[sta::worst_slack -max -scene slow]"
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  puts $layout [join [list row [$row getName] $x $y [$row getOrient] [$site getWidth] [$site getHeight] \
    [$row getSiteCount]] \t]
}
set kinds [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    utl::error FLW 980 "spare: [$inst getName] is not placed"
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[string match TIE* $name]} {
    set kind tie
  } elseif {[$master getType] ne "CORE"} {
    set kind physical
  } else {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  dict incr kinds $kind
  set slack [expr {$kind in {logic clock} ? [spare_pin_slack $inst] : 1e30}]
  set slash [string first / [$inst getName]]
  set unit [expr {$slash > 0 ? [string range [$inst getName] 0 [expr {$slash - 1}]] : "(root)"}]
  set box [$inst getBBox]
  puts $layout [join [list inst [$inst getName] $name $kind $unit [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    $slack] \t]
}
set spare_masters {INVx1_ASAP7_75t_R INVx3_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R
  XNOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R SDFHx1_ASAP7_75t_L ICGx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
  TIEHIx1_ASAP7_75t_R}
foreach name $spare_masters {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 981 "spare: no master $name"
  }
  puts $layout [join [list master $name [$master getWidth] [$master getHeight]] \t]
}
# Every M2 shape of the signal wiring (wires and the M2 of vias): a spare
# takes no site under one. Four of the spare masters draw M2 (SDFHx1 and
# ICGx1 pins and obstructions, XOR2x1 and XNOR2x1 pins), which would short a
# held wire, and every spare keeps its M2 free for the access to its pins,
# now for the ties and later for a metal change.
set m2 [[ord::get_db_tech] findLayer M2]
set m2_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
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
          if {[$box getTechLayer] eq $m2} {
            puts $layout [join [list m2 [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]] \t]
            incr m2_shapes
          }
        }
      } elseif {[$shape getTechLayer] eq $m2} {
        set box [$shape getBox]
        puts $layout [join [list m2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
        incr m2_shapes
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
}
close $layout
puts "spare: layout written, cells by kind: $kinds, $m2_shapes M2 shapes"

# PLAN
exec python3 [file join [file dirname [info script]] .. .. scripts spare_plan.py] --layout $spare_dir/spare_layout.tsv \
  --liberty-dir $::env(PLATFORM_DIR)/lib/NLDM --out $spare_dir/spare_plan.tsv {*}$::env(SPARE_PLAN_ARGS) \
  >@ stdout 2>@ stderr

# SPARES AND TIES
set spares {}
set ties {}
set tie_nets [dict create]
set plan [open $spare_dir/spare_plan.tsv]
foreach line [split [read $plan] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    group {}
    cell {
      lassign $fields - name master_name x y orient
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
      if {$inst eq "NULL"} {
        utl::error FLW 982 "spare: $name could not be made"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
    tie {
      lappend ties [lrange $fields 1 end]
    }
    default {
      utl::error FLW 984 "spare: unparsed plan line: $line"
    }
  }
}
close $plan
# The ties once every cell of the plan is made.
foreach tie $ties {
  lassign $tie name pin group value
  # The net is named apart from its tie cell: one module's nets and
  # instances share their names in Verilog.
  set net_name ${group}_$value
  if {![dict exists $tie_nets $net_name]} {
    set net [odb::dbNet_create $block $net_name]
    set driver [$block findInst ${group}_tie$value]
    [$driver findITerm [expr {$value eq "hi" ? "H" : "L"}]] connect $net
    dict set tie_nets $net_name $net
  }
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 983 "spare: $name has no pin $pin"
  }
  $iterm connect [dict get $tie_nets $net_name]
}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      utl::error FLW 985 "spare: [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}
# dont_touch keeps later repairs from removing or resizing a spare. It is set
# once the spare's pins, supplies too, are connected: dont_touch forbids
# connecting them, and global_connect skips such cells (ODB-0383).
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 987 "spare: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
  $inst setDoNotTouch 1
}
check_placement -verbose
puts "spare: [llength $spares] spare and tie cells placed, [dict size $tie_nets] tie nets"
spare_timing "placed"

# ROUTING
# Only the tie nets, on M2 and M3 (their pins are on M1), with every other
# net held as in release 1.2's ECO stage. The top's long-wire layer settings
# (its PRE_GLOBAL_ROUTE_TCL) are left out: they concern the lanes' long
# wires, and the tie nets run within a group. Nets that the last round's
# check found in a spacing fault with a tie net are routed again too.
set route [dict values $tie_nets]
set reroute_file $spare_dir/eco_reroute.txt
if {[file exists $reroute_file]} {
  foreach name [split [string trim [read [set file [open $reroute_file]]][close $file]]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      utl::error FLW 986 "spare: $reroute_file names $name, which is no signal net"
    }
    if {$net ni $route} {
      lappend route $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "spare: $name routed again for a fault that the last round left"
    }
  }
}
set route [eco_route $route edit]
set file [open $spare_dir/spare_routed.txt w]
puts -nonewline $file [join [lmap net $route {$net getName}] \n]
close $file
write_db $spare_dir/spare_routed.odb
puts "spare: [llength $route] nets routed, written to $spare_dir/spare_routed.odb"
