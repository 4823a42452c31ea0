// Inputs of bank 0 during its walk, release 3.0

module walk_quiet_2k (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_mgmt,
    input  wire         rst_mgmt_n,
    input  wire         in_valid,
    input  wire [19:0]  in_device_id,
    input  wire [15:0]  in_event_id,
    input  wire         cmd_valid,
    input  wire [255:0] cmd_data,
    input  wire         out_ready,
    input  wire         axi_arready,
    input  wire         axi_rvalid,
    input  wire [4:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         axi_awready,
    input  wire         axi_wready,
    input  wire         axi_bvalid,
    input  wire [4:0]   axi_bid,
    input  wire [1:0]   axi_bresp,
    input  wire         mgmt_req,
    input  wire         mgmt_we,
    input  wire [11:0]  mgmt_addr,
    input  wire [31:0]  mgmt_wdata,
    input  wire [7:0]   scan_in
);

    // Hold scan off, as in functional mode
    wire scan_en = 1'b0;

    itc dut (
        .*,
        .in_ready (), .cmd_ready (), .cmd_done (), .cmd_error (), .out_valid (), .out_lpi (), .out_rdist (),
        .axi_arvalid (), .axi_arid (), .axi_araddr (), .axi_arlen (), .axi_arsize (), .axi_arburst (), .axi_rready (),
        .axi_awvalid (), .axi_awid (), .axi_awaddr (), .axi_awlen (), .axi_awsize (), .axi_awburst (), .axi_wvalid (),
        .axi_wdata (), .axi_wstrb (), .axi_wlast (), .axi_bready (), .mgmt_ack (), .mgmt_rdata (), .scan_out ()
    );

    // Check what the walk order proof of bank 0 takes for granted
    wire walk = dut.bank_walk_busy[0];
    wire no_lookup = !walk || !dut.issue_valid[0];
    wire held_lookup_asked = !dut.hold_grant[0] || (dut.hold_req[0] && !dut.op_req[0]);
    wire operation_granted = dut.op_grant[0] == dut.op_req[0];
    wire no_operation = !walk || (!dut.fop_valid[0] && !dut.cop_valid[0]);

    wire assertion_ok = no_lookup && held_lookup_asked && operation_granted && no_operation;

endmodule

// Macros with free read data

module fakeram7_128x64 (
    output wire [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);
endmodule

module fakeregfile_32x46 (
    output wire [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);
endmodule
