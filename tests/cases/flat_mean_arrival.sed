# SDC copy whose clk reference is again at_mean_arrival, which on the flat netlist counts the tiles' registers
# file: flat_SS.sdc
# expect: still calls at_mean_arrival
s|\[list -clock clk -reference_pin \[get_pins {[^}]*}\]\]|[at_mean_arrival clk]|
