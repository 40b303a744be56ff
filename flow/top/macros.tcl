# Top macro placement

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]

# find the macros by name
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "tau_tile" && [regexp {^g_tile\\?\[([0-9]+)\\?\]\.u_tile$} $name -> t]} {
    dict set tiles $t $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {g_sram\\?\[([0-9]+)\\?\]\.u_sram\.u_macro$} $name -> k]} {
    dict set srams $k $inst
  } elseif {[[$inst getMaster] isBlock]} {
    utl::error FLW 930 "macros: $name ($master) has no place in the floorplan"
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 5} {
  utl::error FLW 931 "macros: found [dict size $tiles] tiles and [dict size $srams] SRAMs, expected 8 and 5"
}

# tiles in one row in eta order
dict for {t inst} $tiles {
  lassign [top_tile_box $t] x0 y0
  place_macro -macro_name [$inst getName] -location [list [top_um $x0] [top_um $y0]] -orientation R0
  $inst setPlacementStatus FIRM
}

# reject row slivers at the core's edges
# A row narrower than a few microns between an outer tile's halo and the core's edge
# can miss the M7 straps of one supply, and its rails and cells then float.
set core [$block getCoreArea]
set halo [top_dbu $::env(MACRO_ROWS_HALO_X)]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set west [[[dict get $tiles 0] getBBox] xMin]
set east [[[dict get $tiles 7] getBBox] xMax]
foreach {side width} [list west [expr {$west - $halo - [$core xMin]}] east [expr {[$core xMax] - $east - $halo}]] {
  if {$width >= $site && $width < [top_dbu 5.4]} {
    utl::error FLW 932 "macros: the $side tile leaves a row [top_um $width] um wide at the core's edge"
  }
}

# SRAMs upright on the south edge
# The router finds no access point on the M4 pins of a turned SRAM, so each stands
# upright (R0) with its pin edge facing the logic column to its west.
dict for {k inst} $srams {
  lassign [top_sram_box $k] x0 y0
  place_macro -macro_name [$inst getName] -location [list [top_um $x0] [top_um $y0]] -orientation R0
  $inst setPlacementStatus FIRM
}

# report the macro row
foreach group [list $tiles $srams] {
  dict for {index inst} $group {
    set box [$inst getBBox]
    puts [format "macros: %-34s %-5s x %7.3f to %7.3f, y %7.3f to %7.3f" [$inst getName] \
      [$inst getOrient] [top_um [$box xMin]] [top_um [$box xMax]] [top_um [$box yMin]] [top_um [$box yMax]]]
  }
}
