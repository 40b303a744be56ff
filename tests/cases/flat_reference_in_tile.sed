# SDC copy whose clk reference is a register inside tile 3, the one that at_mean_arrival picked on the flat netlist of release 1.0
# file: flat_SS.sdc
# expect: lies inside g_tile\[3\]
s|-clock clk -reference_pin \[get_pins {[^}]*}\]|-clock clk -reference_pin [get_pins {g_tile[3].u_tile/g_lane[1].u_lane/stage1_tower_q[1][33]$_DFF_P_/CLK}]|
