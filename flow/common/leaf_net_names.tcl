# LEAF NET NAMES
# Databases made before leaf_split.tcl named its nets apart from its buffers
# hold a wire and a cell of one name (clkleaf_*), which no Verilog netlist
# can. This renames such nets to clkleafnet_*; on a newer database it finds
# nothing. Reads and writes RENAME_DB.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RENAME_DB)
set block [ord::get_db_block]
set count 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clkleaf_* $name] && [$block findInst $name] ne "NULL"} {
    $net rename "clkleafnet_[string range $name 8 end]"
    incr count
  }
}
puts "leaf net names: $count nets renamed"
write_db $::env(RENAME_DB)
