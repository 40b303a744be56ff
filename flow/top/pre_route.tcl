# Top global routing: settings of the repair that follows it

# hold cells as after the clock tree
source $::env(TOP_FLOW)/hold_cells.tcl

# repair_design after global routing
# In the fourth full pass the repair on the global route's parasitics left 11 pins over
# the 0.32 ns slew limit once routed and extracted: a tower input whose wire buffer,
# beside the port, drove 196 um of wire to its register (0.410 ns), and the far end of
# a placement buffer's net of 75 loads over 80 um (0.334 ns). Both had passed the 20%
# margin of placement on the estimate. Here the repair takes a wider margin and splits
# any wire longer than TOP_ROUTE_MAX_WIRE (um). The flow's procedure is replaced for
# this stage only: global_route.tcl calls it right after this hook.
# With those two settings the fifth full pass still left 24 pins over the limit once
# routed and extracted, all loads of one placement buffer's net (a BUFx6f with 76 loads
# over 80 um, worst 0.364 ns against 0.250 ns on the placement estimate). The repair
# also splits every net with more loads than TOP_ROUTE_MAX_FANOUT; clock nets are left
# to the tree.
set ::env(SLEW_MARGIN) $::env(TOP_ROUTE_SLEW_MARGIN)
# The hold margin of this stage's repair is its own (route.mk).
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_ROUTE_HOLD_MARGIN)
set_max_fanout $::env(TOP_ROUTE_MAX_FANOUT) [current_design]
#
# The repair splits a net over the fanout bound with the smallest buffer and does not
# size it: in the sixth full pass 90 such nets, scan enable branches among them, were
# left with a BUFx2 driving 48 loads and 2,392 pins at up to 450 ps on the global
# route's parasitics (2,254 on the placement estimate). A second pass of the same repair
# sizes those buffers: on that database it found 119 driver nets over the limit, resized
# 67 cells (the BUFx2 to BUFx4) and left no pin over it on the placement estimate.
proc ::repair_design_helper {} {
  puts "Perform buffer insertion and gate resizing..."
  foreach pass {1 2} {
    log_cmd repair_design -verbose -slew_margin $::env(SLEW_MARGIN) \
      -max_wire_length $::env(TOP_ROUTE_MAX_WIRE)
    puts "route repair: pass $pass, [sta::max_slew_violation_count] pins over the slew limit"
  }
  # The stage bars DONT_USE_CELLS again after this hook and before this procedure, which
  # undid hold_cells.tcl above: build B of 588ca5f took 303 BUFx2 here. The timing repair
  # follows this procedure, so the HB cells are freed again for it.
  unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_*}]
}

# hold at the tiles' inputs, as flat timing reads it
# The tile's fast view gives its inputs more hold than its netlist has at the top, about
# 11 ps (run record Release 1.1). The ECO's flavor swaps ask ECO_TILE_HOLD_EXTRA ps more
# at every tile input, but a swap cannot slow a path whose cells are of the slowest
# flavor already: the build of fc8f34a read -1.1 ps at FF in flat timing from
# scan_in[175] into tile 7, through an input buffer and an HB4xp67 that were both RVT.
# So this stage's hold repair, which can add cells, asks TOP_ROUTE_TILE_HOLD_EXTRA ps
# more at every tile input too, as clock uncertainty on the tiles' clock pins for the
# repair only; it is taken off again before the stage writes its SDC. The flow's
# procedure is wrapped for this stage only: global_route.tcl calls it after this hook.
if {[info commands ::orfs_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_timing_helper {args} {
  set tile_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "tau_tile"} {
      lappend tile_clock_pins [get_pins "[$inst getName]/clk"]
    }
  }
  set extra $::env(TOP_ROUTE_TILE_HOLD_EXTRA)
  # the SDC's hold uncertainty, which a pin's own value replaces
  set uncertainty $::env(TOP_ROUTE_HOLD_UNCERTAINTY)
  if {[llength $tile_clock_pins] > 0 && $extra > 0} {
    set_clock_uncertainty -hold [expr {$uncertainty + $extra}] $tile_clock_pins
    puts [format "route repair: %d tile clock pins ask %.1f ps more hold" [llength $tile_clock_pins] $extra]
  }
  ::orfs_repair_timing_helper {*}$args
  if {[llength $tile_clock_pins] > 0 && $extra > 0} {
    unset_clock_uncertainty -hold $tile_clock_pins
    puts "route repair: worst hold without the tile extra"
    report_worst_slack -min -digits 1
  }
}
