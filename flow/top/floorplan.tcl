# Top floorplan

source $::env(TOP_FLOW)/geometry.tcl
source $::env(COMMON_FLOW)/scan_swap.tcl

set die [[ord::get_db_block] getDieArea]
puts "floorplan: die [format %.3f [top_um [$die dx]]] x [format %.3f [top_um [$die dy]]] um"
