source [file join $::env(PROJECT_ROOT) flow common pre_cts.tcl]

# ENGINE CLOCK PINS
# The engines' clock pins leave the core clock net before the tree is built,
# because the builder would balance them with the top's registers on one
# macro tree. They get their own trunk after the tree (clock_trunk.tcl).
set ::engine_clock_pins {}
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::engine_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "engine trunk: [llength $::engine_clock_pins] engine clock pins held out of the tree"
