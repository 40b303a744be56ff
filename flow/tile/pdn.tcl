# Tile power grid

# supply nets
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# rails and straps
# The M6 straps are the tile's supply pins for the top's M7 mesh.
define_pdn_grid -name {tile} -voltage_domains {CORE} -pins {M6}
add_pdn_stripe -grid {tile} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {tile} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# The M5 straps stand every 2.7 um. At 5.4 um the routed tile dropped 0.58% of the supply
# from its M6 pins (run record First full pass); halving the pitch halves the current
# that each M5 strap, each M2 to M5 via stack and each rail span carries.
add_pdn_stripe -grid {tile} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset {0.300}

# M6 straps between the bands
# The bands are kept free of M6 for the top, so the straps are laid zone by zone in the
# four stretches that the bands leave, 1 um clear of each band edge.
set core [[ord::get_db_block] getCoreArea]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set height [expr {[$core dy] / double($dbu)}]
set pitch 5.4
set pair [expr {2 * 0.288 + 0.096}]
set zones [list \
  [list 0.0 [expr {$height / 9}]] \
  [list [expr {2 * $height / 9}] [expr {4 * $height / 9}]] \
  [list [expr {5 * $height / 9}] [expr {7 * $height / 9}]] \
  [list [expr {8 * $height / 9}] $height]]
foreach zone $zones {
  lassign $zone bottom top
  set offset [expr {$bottom + 1.0}]
  set count [expr {int(floor(($top - 1.0 - $pair - $offset) / $pitch)) + 1}]
  if {$count < 1} continue
  add_pdn_stripe -grid {tile} -layer {M6} -width {0.288} -spacing {0.096} -pitch $pitch \
    -offset [format %.3f $offset] -number_of_straps $count
}

# vias
add_pdn_connect -grid {tile} -layers {M1 M2}
add_pdn_connect -grid {tile} -layers {M2 M5}
add_pdn_connect -grid {tile} -layers {M5 M6}
