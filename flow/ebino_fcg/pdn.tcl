# SUPPLY NETS
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# CORE GRID
# Rails on M1 and M2 and M5/M6 straps where the top's own cells stand, M7
# straps across everything, and an M8/M9 mesh with the supply pins on M9.
# The cut pitches keep the V6 and V8 arrays within the deck's spacing. The
# M9 straps follow the bump array: a VDD strap every 25 um with its VSS strap
# 12.5 um to the east, so that every bump of a rail (50 um pitch) stands over
# a strap of its own net.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {core} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {core} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {core} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}
add_pdn_stripe -grid {core} -layer {M7} -width {0.544} -spacing {0.544} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {core} -layer {M8} -width {1.6} -spacing {1.6} -pitch {32.4} -offset {5.0}
add_pdn_stripe -grid {core} -layer {M9} -width {1.6} -spacing {10.9} -pitch {25.0} -offset {11.7}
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
