# SPARE CELLS, SECOND SESSION (release 1.4)
# Reads the routed database of flow/common/spare_cells.tcl, checks the tie
# nets for spacing faults with held nets (the Makefile runs both sessions
# again while it finds some), checks the layers that the tie nets use, puts
# the fill back, and writes the variant's fill stage with the figures against
# the start (release 1.3).
set spare_dir $::env(SPARE_DIR)
set ::env(ECO_DIR) $spare_dir
set spare_database $spare_dir/spare_routed.odb
source [file join [file dirname [info script]] spare_common.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set route {}
foreach name [split [string trim [read [set file [open $spare_dir/spare_routed.txt]]][close $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 989 "spare: routed net $name is missing or has no wiring"
  }
  lappend route $net
}
set faulty [eco_faults $route check]
set file [open $spare_dir/eco_faults.txt w]
puts -nonewline $file [join $faulty \n]
close $file
puts "spare: [llength $faulty] nets in faults with a held net: [join $faulty {, }]"

# LAYERS OF THE TIE NETS
set tie_nets [lmap net [$block getNets] {expr {[string match spare_g* [$net getName]] ? $net : [continue]}}]
set layers [dict create]
set length 0
foreach net $tie_nets {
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
        dict incr layers [$via getName]
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  incr length [[$net getWire] length]
}
puts "spare: [llength $tie_nets] tie nets, shapes by layer or via: $layers"
puts [format "spare: tie nets %.1f um long in all" [expr {double($length) / $dbu}]]
set beyond [lmap key [dict keys $layers] {expr {$key in {M1 M2 M3 VIA12 VIA23} ? [continue] : $key}}]
if {[llength $beyond]} {
  utl::error FLW 988 "spare: tie nets use $beyond, above M3"
}

# FILL AND FIGURES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
spare_timing "routed (tie nets from placement)"

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(SPARE_START)/6_final.odb
set start_block [[$start_db getChip] getBlock]
set start_wires [spare_wire_digests $start_block]
set end_wires [spare_wire_digests $block]
set rerouted {}
dict for {name digest} $start_wires {
  if {![dict exists $end_wires $name] || [dict get $end_wires $name] ne $digest} {
    lappend rerouted $name
  }
}
puts "spare: [llength $rerouted] start nets with new wiring: [lrange $rerouted 0 49]"
set moved 0
set changed 0
set removed 0
foreach start_inst [$start_block getInsts] {
  if {[[$start_inst getMaster] isFiller]} continue
  set inst [$block findInst [$start_inst getName]]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  if {[$start_inst getLocation] ne [$inst getLocation] || [$start_inst getOrient] ne [$inst getOrient]} {
    incr moved
  }
  if {[[$start_inst getMaster] getName] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [$start_block findInst [$inst getName]] eq "NULL"} {
    incr added
  }
}
odb::dbDatabase_destroy $start_db
puts "spare: $added cells added (fill aside), $removed removed, $moved start cells moved, $changed resized"

# RESULT
write_db $spare_dir/6_1_fill.odb
write_sdc -no_timestamp $spare_dir/6_1_fill.sdc
write_sdc -no_timestamp $spare_dir/6_final.sdc
