# Port budgets, boundary conditions and derates shared by every mode

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macro libraries have a typical view only, so their instances carry
# twice the standard derate to stand in for the missing slow and fast views.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# FFT input port, clk
set fft_clock [at_mean_arrival clk]
set fft_inputs [get_ports {fft_valid fft_data[*] fft_chan[*] fft_carrier[*] fft_symbol[*]}]
set_input_delay {*}$fft_clock -max 476 $fft_inputs
set_input_delay {*}$fft_clock -min 0 $fft_inputs
set_output_delay {*}$fft_clock -max 476 [get_ports fft_ready]
set_output_delay {*}$fft_clock -min 0 [get_ports fft_ready]

# Demapper output port, clk
set dm_clock [at_mean_arrival clk]
set dm_outputs [get_ports {dm_valid dm_data[*] dm_exp[*] dm_chan[*] dm_carrier[*] dm_symbol[*] dm_class[*]}]
set_output_delay {*}$dm_clock -max 330 $dm_outputs
set_output_delay {*}$dm_clock -min 0 $dm_outputs
set_input_delay {*}$dm_clock -max 330 [get_ports dm_ready]
set_input_delay {*}$dm_clock -min 0 [get_ports dm_ready]

# AXI4-Lite register port, axi_clk
set axi_clock [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awprot[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arprot[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_clock -max 586 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 586 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# Test port, clk
# The scan ports have no budget of their own. Chain ends get half a cycle
# of the clock of their chain's flops, which the shift clock meets with room
# and which keeps the first and last flop of a chain near their pins. Chains
# 0 to 14 are on clk and chain 15 on axi_clk, because the stitch puts the
# AXI flops last and stops if it cannot. scan_en changes cycles ahead of the
# edge that it concerns, so its tree gets the whole cycle.
set test_clock [at_mean_arrival clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$test_clock -max 366 $core_scan_in
set_input_delay {*}$test_clock -min 0 $core_scan_in
set_output_delay {*}$test_clock -max 366 $core_scan_out
set_output_delay {*}$test_clock -min 0 $core_scan_out
set axi_test_clock [at_mean_arrival axi_clk]
set_input_delay {*}$axi_test_clock -max 732 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_test_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_test_clock -max 732 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_test_clock -min 0 [get_ports {scan_out[15]}]
set_input_delay {*}$test_clock -max 0 [get_ports scan_en]
set_input_delay {*}$test_clock -min 0 [get_ports scan_en]

# Asynchronous resets
# rst_n is asynchronous and enters a two-flop synchronizer on clk. One clk
# cycle bounds the pin to the first stage, so a release is seen at most a
# cycle late.
set_max_delay 732 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_n]

# axi_rst_n is asynchronous and enters a two-flop synchronizer on axi_clk,
# bounded by one axi_clk cycle for the same reason.
set_max_delay 1464 -ignore_clock_latency -from [get_ports axi_rst_n]
# The synchronizer takes axi_rst_n at any time, so it has no hold check.
set_false_path -hold -from [get_ports axi_rst_n]
