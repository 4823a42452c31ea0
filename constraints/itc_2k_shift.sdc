# itc scan shift mode, release 3.0 (2,048-entry derivative)

# Define both clocks from the one tester source
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_mgmt -period 10000 [get_ports clk_mgmt]

# Add clock uncertainty
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Hold scan_en high, because only the shift paths are timed in this mode
set_case_analysis 1 [get_ports scan_en]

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

# Budget the core domain ports at half the period
set core_in [get_ports {rst_n scan_en scan_in[*] in_valid in_device_id[*] in_event_id[*] cmd_valid cmd_data[*]
    out_ready axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_awready axi_wready
    axi_bvalid axi_bid[*] axi_bresp[*]}]
set core_out [get_ports {scan_out[*] in_ready cmd_ready cmd_done cmd_error out_valid out_lpi[*] out_rdist[*]
    axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready
    axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
    axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Budget the management domain ports at half the period
set mgmt_in [get_ports {rst_mgmt_n mgmt_req mgmt_we mgmt_addr[*] mgmt_wdata[*]}]
set mgmt_out [get_ports {mgmt_ack mgmt_rdata[*]}]
set_input_delay {*}$mgmt -max 5000 $mgmt_in
set_input_delay {*}$mgmt -min 0 $mgmt_in
set_output_delay {*}$mgmt -max 5000 $mgmt_out
set_output_delay {*}$mgmt -min 0 $mgmt_out
