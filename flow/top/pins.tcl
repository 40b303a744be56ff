# Top pin placement

source $::env(TOP_FLOW)/geometry.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# sort ports by name and bit
proc top_ports {args} {
  set found {}
  foreach pattern $args {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend group [list $name $bit]
      }
    }
    lappend found {*}[lmap entry [lsort -integer -index 1 $group] {lindex $entry 0}]
  }
  return $found
}

# spread pins on one edge between two coordinates, on the layer's tracks
proc top_edge_pins {names side from to} {
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  if {$count == 0} return
  if {$side in {west east}} {
    set layer M4
    set size {0.192 0.024}
  } else {
    set layer M5
    set size {0.024 0.192}
  }
  set track [top_dbu 0.048]
  set offset [top_dbu 0.012]
  set step [expr {max($track, ($to - $from) / $count / $track * $track)}]
  set start [expr {($from + $to - ($count - 1) * $step) / 2}]
  set start [expr {($start - $offset) / $track * $track + $offset}]
  set index 0
  foreach name $names {
    set along [expr {$start + $index * $step}]
    switch $side {
      west { set location [list [top_um [$die xMin]] [top_um $along]] }
      east { set location [list [top_um [$die xMax]] [top_um $along]] }
      north { set location [list [top_um $along] [top_um [$die yMax]]] }
      south { set location [list [top_um $along] [top_um [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "pins: $count on the $side edge from [format %.2f [top_um $start]] um,\
 [format %.3f [top_um $step]] um apart"
}

# tower input and core reset on the west edge
# The feeder sits at the west end of the logic band, so the towers enter beside the
# band and the first SRAM, below the tile row. The core reset comes in with them, in
# the middle of the group.
set tile_floor [lindex [top_tile_box 0] 1]
set towers [top_ports tower_data*]
set west_pins [concat [top_ports tower_valid tower_start] [lrange $towers 0 159] \
  [top_ports rst_n] [lrange $towers 160 end]]
top_edge_pins $west_pins west [$die yMin] $tile_floor

# candidate output on the east edge
top_edge_pins [top_ports cand_valid cand_last cand_data*] east [$die yMin] $tile_floor

# AXI and both clocks on the north edge
# The AXI slave lies in the strip in the middle of the die, its write channels west and
# read channels east, with its clock, reset, own scan chain and the scan enable between.
# clk enters beside axi_clk above the channel between tiles 3 and 4, where the clk
# trunk runs down to the spine, so that both clocks start from one point.
set centre [expr {([lindex [top_tile_box 3] 2] + [lindex [top_tile_box 4] 0]) / 2}]
set centre_pins [top_ports axi_rst_n axi_clk clk scan_enable]
set axi_west [top_ports s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_wvalid s_axi_wready \
  s_axi_wdata* s_axi_wstrb* s_axi_bvalid s_axi_bready s_axi_bresp* {scan_in\[15\]} {scan_in\[16\]}]
set axi_east [top_ports {scan_out\[16\]} {scan_out\[15\]} s_axi_arvalid s_axi_arready s_axi_araddr* s_axi_rvalid \
  s_axi_rready s_axi_rdata* s_axi_rresp*]
set axi_step [top_dbu 0.192]
set half [expr {[llength $centre_pins] * [top_dbu 0.432] / 2}]
top_edge_pins $centre_pins north [expr {$centre - $half}] [expr {$centre + $half}]
set axi_reach [expr {[llength $axi_west] * $axi_step}]
top_edge_pins $axi_west north [expr {$centre - $half - $axi_reach}] [expr {$centre - $half}]
set axi_reach [expr {[llength $axi_east] * $axi_step}]
top_edge_pins $axi_east north [expr {$centre + $half}] [expr {$centre + $half + $axi_reach}]
set reserved [list [expr {$centre - $half - $axi_reach - [top_dbu 1.0]}] \
  [expr {$centre + $half + $axi_reach + [top_dbu 1.0]}]]

# scan pins of the tiles' chains over their tiles
# Chains 17 and up pass through the tiles, the same number through each, tile t's after
# tile t-1's, and their pins stand on the north edge over the tile.
set tile_chains [expr {([llength [top_ports scan_in*]] - 17) / 8}]
for {set t 0} {$t < 8} {incr t} {
  lassign [top_tile_box $t] x0 y0 x1 y1
  set from [expr {$x0 + [top_dbu 2.0]}]
  set to [expr {$x1 - [top_dbu 2.0]}]
  if {$to > [lindex $reserved 0] && $from < [lindex $reserved 0]} { set to [lindex $reserved 0] }
  if {$from < [lindex $reserved 1] && $to > [lindex $reserved 1]} { set from [lindex $reserved 1] }
  set names {}
  for {set i 0} {$i < $tile_chains} {incr i} {
    set chain [expr {17 + $tile_chains * $t + $i}]
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  top_edge_pins $names north $from $to
}

# scan pins of the band's chains on the south edge
# Chains 0 to 14 are stitched through the logic band, chains 2t and 2t + 1 under tile t
# (chain 14 alone under tile 7), so their pins stand on the south edge below that
# stretch, beside the SRAM in it. A pin on the north edge would pull each chain across
# the tile row, where no buffer can be placed. Chain 15 holds the clk flops of the north
# strip and has its pins there with the AXI chain.
for {set t 0} {$t < 8} {incr t} {
  lassign [top_tile_box $t] x0 y0 x1 y1
  set from [expr {$x0 + [top_dbu 2.0]}]
  set to [expr {$x1 - [top_dbu 2.0]}]
  for {set k 0} {$k < 5} {incr k} {
    lassign [top_sram_box $k] s0 s1 s2 s3
    set s0 [expr {$s0 - [top_dbu 2.0]}]
    set s2 [expr {$s2 + [top_dbu 2.0]}]
    if {$s2 <= $from || $s0 >= $to} continue
    if {$s0 - $from >= $to - $s2} { set to $s0 } else { set from $s2 }
  }
  set names {}
  foreach chain [list [expr {2 * $t}] [expr {2 * $t + 1}]] {
    if {$chain < 15} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  top_edge_pins $names south $from $to
}

# refuse ports that have no place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 921 "pins: port [$bterm getName] has no edge assigned"
  }
}
