# Tile constraints, scan shift mode

set period 10000.0

# core clock, shift rate
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold the scan enable high: this mode only shifts, and the capture paths are timed in
# the functional mode.
set_case_analysis 1 [get_ports scan_enable]

# port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Every data port is register to register across the top, and the delays count from the
# mean clock arrival at the tile's registers. Each path is split between the sending side,
# the top's wire and the receiving side as a share of the period:
#   row slice, offsets and rst_n: the row bus registers sit in the logic band under the
#   tiles and reach a pin up to 80 um east or west of them, so the top takes 60% and the
#   tile keeps 40% for its port buffer, the wire to its input register and setup.
#   configuration and tile_index: the shadow registers in the north strip broadcast to all
#   eight tiles over up to 250 um, so the top again takes 60%.
#   candidate chain: tile t launches from its chain_out register, the top crosses one
#   channel of 8 um, and tile t+1 captures in its chain_in register. Each tile keeps 30%
#   at its end and the top wire gets 40%, so 70% lies outside either tile.
#   scan ports: half the period on each side.
# The earliest arrival from outside is one flop's clock-to-output at the fast corner
# (15 ps), and outputs must hold that long for the neighbour.
set south_inputs [get_ports {row_data[*] row_valid row_first row_parity offset_valid offset_parity offset_data[*] rst_n}]
set north_inputs [get_ports {config_valid config_parity config_seed_threshold[*] config_cone_threshold_1[*] config_cone_threshold_2[*] config_iso_fraction[*] tile_index[*]}]
set chain_inputs [get_ports {chain_in_valid chain_in_data[*]}]
set chain_outputs [get_ports {chain_out_valid chain_out_data[*]}]
set scan_inputs [get_ports {scan_in[*] scan_enable}]
set scan_outputs [get_ports {scan_out[*]}]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay {*}$outside -max [expr {0.60 * $period}] $south_inputs
set_input_delay {*}$outside -min 15.0 $south_inputs
set_input_delay {*}$outside -max [expr {0.60 * $period}] $north_inputs
set_input_delay {*}$outside -min 15.0 $north_inputs

set_input_delay {*}$outside -max [expr {0.70 * $period}] $chain_inputs
set_input_delay {*}$outside -min 15.0 $chain_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] $chain_outputs
set_output_delay {*}$outside -min -15.0 $chain_outputs

set_input_delay {*}$outside -max [expr {0.50 * $period}] $scan_inputs
set_input_delay {*}$outside -min 15.0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $period}] $scan_outputs
set_output_delay {*}$outside -min -15.0 $scan_outputs
