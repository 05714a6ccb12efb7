# CORE SIZE
# The core is a square sized from the synthesized area, cells plus macros, at
# the starting utilization. ORFS reads DIE_AREA and CORE_AREA after this hook.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(ENGINE_UTILIZATION) / 100.0}]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]

# Round up to two rows so that the mirrored copies at the top keep their rails.
set row_pair 0.54
set side [expr {ceil($side / $row_pair) * $row_pair}]
set margin $::env(ENGINE_CORE_MARGIN)
set die [expr {$side + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die $die]

puts [format "engine: cells %.0f um2, macros %.0f um2, core %.2f um square, die %.2f um" \
  $cell_area $macro_area $side $die]
