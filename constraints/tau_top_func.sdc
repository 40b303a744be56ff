# tau_top functional mode

# Clocks
create_clock -name clk -period 891 [get_ports clk]
create_clock -name axi_clk -period 1782 -waveform {0 891} [get_ports axi_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The implementation flow leaves scan_enable free, so that shift paths get hold repair there too.
if {![info exists ::env(TOP_FLOW_SCAN_FREE)]} {
  # Functional mode holds scan_enable low, so every scan flop takes its data input.
  set_case_analysis 0 [get_ports scan_enable]
}

# Ports, electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so its own delays carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival axi_clk]

# Tower input from the adjacent deserializers
set tower_inputs [get_ports {tower_valid tower_start tower_data[*]}]
set_input_delay {*}$core_clock -max 400 $tower_inputs
set_input_delay {*}$core_clock -min 0 $tower_inputs

# Candidate output to the serializer beside the block
set cand_outputs [get_ports {cand_valid cand_last cand_data[*]}]
set_output_delay {*}$core_clock -max 360 $cand_outputs
set_output_delay {*}$core_clock -min 0 $cand_outputs

# AXI4-Lite slave across the die
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$axi_clock -max 890 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 890 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Resets
# rst_n changes without regard to clk and reaches only the core reset synchronizer, so
# that path is bounded to one core period and has no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n] ;# asynchronous pin, no hold check

# axi_rst_n changes without regard to axi_clk and reaches only the AXI reset
# synchronizer, so that path is bounded to one core period and has no hold check.
set_max_delay 891 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n] ;# asynchronous pin, no hold check

# Scan ports
# Outside shift mode the scan ports carry no data. They are timed against the core and
# AXI clocks with 100 ps outside, which leaves the tiles the half period that they
# keep at their own scan ports, so that every port stays constrained without an
# exception.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
  if {$chain != 16} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_inputs [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_clock -max 100 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 100 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$axi_clock -max 100 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_clock -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_clock -min 0 [get_ports {scan_out[16]}]
