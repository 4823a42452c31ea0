# itc functional mode, release 3.0 (2,048-entry derivative)

# Define the core clock
create_clock -name clk -period 1176 [get_ports clk]

# Define the management clock
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]

# Add clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en low outside the layout flow. The flow leaves it free, so that repair also covers the shift paths.
if {![info exists ::env(ITC_SCAN_EN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The scan outputs are gated by scan_en, which with scan_en free makes a path from port
    # to port that both budgets together cannot meet. Sign-off holds scan_en, so it never
    # times this path.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
}

# Drive and load the ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk clk_mgmt}]
set_load 4 [all_outputs]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Widen the derate on the SRAM macros, whose Liberty has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeregfile_32x46}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set mgmt [at_mean_arrival clk_mgmt]

# Budget the ingress port
set ingress_in [get_ports {in_valid in_device_id[*] in_event_id[*]}]
set_input_delay {*}$core -max 530 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 530 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# Budget the command port
set command_in [get_ports {cmd_valid cmd_data[*]}]
set command_out [get_ports {cmd_ready cmd_done cmd_error}]
set_input_delay {*}$core -max 470 $command_in
set_input_delay {*}$core -min 0 $command_in
set_output_delay {*}$core -max 470 $command_out
set_output_delay {*}$core -min 0 $command_out

# Budget the AXI4 master
set axi_in [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast
    axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_out [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*]
    axi_rready axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core -max 470 $axi_in
set_input_delay {*}$core -min 0 $axi_in
set_output_delay {*}$core -max 470 $axi_out
set_output_delay {*}$core -min 0 $axi_out

# Budget the redistributor output
set_input_delay {*}$core -max 640 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set output_port [get_ports {out_valid out_lpi[*] out_rdist[*]}]
set_output_delay {*}$core -max 640 $output_port
set_output_delay {*}$core -min 0 $output_port

# Budget the register port
set register_in [get_ports {mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*]}]
set register_out [get_ports {mgmt_ack mgmt_rdata[*]}]
set_input_delay {*}$mgmt -max 5000 $register_in
set_input_delay {*}$mgmt -min 0 $register_in
set_output_delay {*}$mgmt -max 5000 $register_out
set_output_delay {*}$mgmt -min 0 $register_out

# Budget resets and scan at half the period
set core_test_in [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core -max 588 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 588 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
set_input_delay {*}$mgmt -max 5000 [get_ports rst_mgmt_n]
set_input_delay {*}$mgmt -min 0 [get_ports rst_mgmt_n]

# Bound the register port crossing
# The request and its held address and data reach the core through a two-flop synchronizer, and the
# acknowledge, read data and core reset state return the same way. Bound each path to one core period
# without clock latency, so that the held words settle before the synchronized strobe is seen.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_mgmt] -to [get_clocks clk]
# The acknowledge, the read data and the core's not-ready level return under the same bound.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_mgmt]
# The two clocks are asynchronous, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks clk_mgmt] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_mgmt]
