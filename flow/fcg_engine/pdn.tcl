# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2, M5 and M6 straps, and the supply pins on M6, where the
# top's M7 straps join them. Most of the engine's drop is in the rails between
# M5 straps, so M5 runs at half the M6 pitch.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}

# MACRO GRID
# The macros' supply pins are M4 rails across their whole width. M5 straps
# over each macro cross them, and the macros are never rotated for that reason.
# The offset keeps the outer straps clear of the macro edge, where no via fits.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
define_pdn_grid -name {macro} -voltage_domains {CORE} -macro -cells $macro_masters \
  -orient {R0 MY MX R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {macro} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {1.2}
add_pdn_connect -grid {macro} -layers {M4 M5}
add_pdn_connect -grid {macro} -layers {M5 M6}
