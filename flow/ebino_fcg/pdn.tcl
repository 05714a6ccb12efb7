# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2 and M5/M6 straps where the top's own cells stand, M7
# straps across everything, and an M8/M9 mesh with the supply pins on M9.
# The cut pitches keep the V6 and V8 arrays within the deck's spacing.
# The engines draw about 71 mW each, so the mesh over them is dense: M7 at
# the widest drawn width every 1.8 um, and M8 and M9 at 1.8 um, just under
# the width at which the technology LEF asks for two cuts, every 6 um. The
# IR analysis feeds each engine at the centre of its M6 pins, so an M7 strap
# of each net must stand within a micron of that point. The top's signals use
# under 1% of M7. The M9 pitch divides the 50 um bump pitch, and a VSS strap
# sits 3.125 um east of each VDD strap, so every bump of a rail lands on a
# strap of its own net.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.356} -pitch {1.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.8} -spacing {1.2} -pitch {6.0} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.8} -spacing {1.325} -pitch {6.25} -offset {11.6}
add_pdn_connect -grid {core} -layers {M1 M2}
add_pdn_connect -grid {core} -layers {M2 M5}
add_pdn_connect -grid {core} -layers {M5 M6}
add_pdn_connect -grid {core} -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {core} -layers {M7 M8}
add_pdn_connect -grid {core} -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINE GRID
# The engines' supply pins are their M6 straps. The top's M7 straps cross
# them and join them through V6 arrays at the same cut pitch.
define_pdn_grid -name {engine} -voltage_domains {CORE} -macro -cells {fcg_engine} \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid {engine} -layers {M6 M7} -cut_pitch {0.34 0.08}
