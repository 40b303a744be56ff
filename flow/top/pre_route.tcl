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
