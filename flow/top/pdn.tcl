# Top power grid

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails and mesh
# The mesh stays above M6, so the band keeps M3 to M6 for the row bus. Rails join M7
# through stacked vias. The block's supply pins are its M9 straps.
# M7 straps of one net stand 5.4 um apart, so no rail runs more than about 5 um to a
# via stack, also at an SRAM's edge. At 0.288 um each stack is one cut wide and takes
# less of M3 and M5 in the band than the two cuts under a 0.544 um strap.
# M8 and M9 carry no signals and are drawn at their 2 um maximum width, 0.7 um apart,
# so every bump pad covers three straps of its net.
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M7} -width {0.288} -spacing {2.412} -pitch {5.4} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {2.0} -spacing {0.7} -pitch {5.4} -offset {4.0}
add_pdn_stripe -grid {top} -layer {M9} -width {2.0} -spacing {0.7} -pitch {5.4} -offset {6.0}

# vias
# pdngen packs V6 cuts 34 nm apart where the DRC deck asks for 45, and its V8 arrays
# at the default pitch fail sign-off's wire check, so both get a wider cut pitch.
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles
# Each tile brings its supply out as M6 straps between its routing bands. The mesh's
# M7 straps cross them and join them there.
define_pdn_grid -name {tiles} -voltage_domains {CORE} -macro -cells {tau_tile} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid {tiles} -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# An upright SRAM brings its supply out as M4 bars running east to west. M5 straps
# across them and M6 straps over the macro carry them to the mesh's M7 straps. The M5
# straps keep 1.5 um clear of the pin edge.
define_pdn_grid -name {srams} -voltage_domains {CORE} -macro -cells {fakeram_256x128} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid {srams} -layer {M5} -width {0.12} -spacing {0.96} -pitch {2.16} -offset {1.5} -number_of_straps 7
add_pdn_stripe -grid {srams} -layer {M6} -width {0.288} -spacing {2.412} -pitch {5.4} -offset {1.0}
add_pdn_connect -grid {srams} -layers {M4 M5}
add_pdn_connect -grid {srams} -layers {M5 M6}
add_pdn_connect -grid {srams} -layers {M6 M7} -cut_pitch {0.34 0.08}
