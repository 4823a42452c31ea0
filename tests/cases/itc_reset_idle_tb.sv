// Reset and idle top for the four-state check

`timescale 1ns/1ps

module itc_reset_idle_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_mgmt = 1'b0;
  logic         rst_mgmt_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [19:0]  in_device_id = '0;
  logic [15:0]  in_event_id = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [255:0] cmd_data = '0;
  logic         cmd_done;
  logic         cmd_error;
  logic         out_valid;
  logic         out_ready = 1'b1;
  logic [15:0]  out_lpi;
  logic [15:0]  out_rdist;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [4:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [4:0]   axi_rid = '0;
  logic [127:0] axi_rdata = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [4:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [4:0]   axi_bid = '0;
  logic [1:0]   axi_bresp = '0;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [11:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  itc dut (.*);

  always #0.588 clk = ~clk;
  always #5 clk_mgmt = ~clk_mgmt;

  int reset_cycles = 16;
  int idle_cycles = 600;
  int unknown = 0;
  bit core_checked = 1'b0;
  bit mgmt_checked = 1'b0;
  int cycle = 0;

  always @(posedge clk)
    cycle++;

  // Check the core's control outputs on every falling edge once its reset has ended
  always @(negedge clk) begin
    if (core_checked) begin
      check("in_ready", in_ready);
      check("cmd_ready", cmd_ready);
      check("cmd_done", cmd_done);
      check("cmd_error", cmd_error);
      check("out_valid", out_valid);
      check("axi_arvalid", axi_arvalid);
      check("axi_rready", axi_rready);
      check("axi_awvalid", axi_awvalid);
      check("axi_wvalid", axi_wvalid);
      check("axi_bready", axi_bready);
    end
  end

  always @(negedge clk_mgmt) begin
    if (mgmt_checked)
      check("mgmt_ack", mgmt_ack);
  end

  function automatic void check(string name, logic value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10)
        $display("xprop_reset: xprop: %s is %b at core cycle %0d: FAIL", name, value, cycle);
    end
  endfunction

  // Hold both resets, or with +no_reset never assert them
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      rst_mgmt_n = 1'b1;
      $display("xprop_reset: resets never asserted");
    end else begin
      $display("xprop_reset: holding both resets for %0d core cycles", reset_cycles);
    end
    repeat (reset_cycles) @(posedge clk);
    rst_n = 1'b1;
    rst_mgmt_n = 1'b1;
    core_checked = 1'b1;
    mgmt_checked = 1'b1;
    $display("xprop_reset: resets released, idling for %0d core cycles", idle_cycles);
    repeat (idle_cycles) @(posedge clk);
    if (unknown) begin
      $error("xprop_reset: %0d unknown control outputs after reset", unknown);
    end else begin
      $display("xprop_reset: xprop: no control output unknown in %0d cycles after reset: ok", idle_cycles);
    end
    $finish;
  end

endmodule
