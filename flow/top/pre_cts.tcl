# Top clock tree preparation

# Estimate clock wires on M5, as the tile does.
set_wire_rc -clock -layer M5

# Take the SRAMs' clock pins off the clock before the tree is built. The tree builder
# would put them on one macro tree with the tiles and clock them far from the write
# and read registers beside them. They are hung on the register tree afterwards.
set ::top_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "pre-cts: [$inst getName] has no clock"
  }
  lappend ::top_sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "pre-cts: [llength $::top_sram_clocks] SRAM clock pins taken off"
