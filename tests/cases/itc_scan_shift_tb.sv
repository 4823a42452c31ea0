// Scan shift top for the stitched netlist

`timescale 1ns/1ps

module itc_scan_shift_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         clk_mgmt;
  logic         rst_mgmt_n = 1'b1;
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
  logic         out_ready = 1'b0;
  logic [15:0]  out_lpi;
  logic [15:0]  out_rdist;
  logic         axi_arvalid;
  logic         axi_arready = 1'b0;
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
  logic         axi_awready = 1'b0;
  logic [4:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b0;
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
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  itc dut (.*);

  // Run both clocks from one 10 ns source, as the tester does in shift mode
  always #5 clk = ~clk;
  assign clk_mgmt = clk;

  localparam int CHAINS = 8;
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int errors [CHAINS];
  int compared [CHAINS];
  bit [7:0] pattern [$];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      if (!$value$plusargs($sformatf("chain_invert_%0d=%%d", chain), invert[chain]))
        $fatal(1, "scan_shift: no polarity given for chain %0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    $display("scan_shift: shifting %0d cycles at 10 ns with scan_en high", longest + 256);

    // Shift a random pattern and compare each output with the bit that went in one chain length earlier
    for (int cycle = 0; cycle < longest + 256; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ invert[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d: cycle %0d out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern[cycle - length[chain]][chain] ^ invert[chain]);
          end
        end
      end
      pattern.push_back(8'($urandom));
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] || compared[chain] == 0)
        $display("scan_shift: shift: chain %0d, %0d flops%s, %0d of %0d bits wrong: FAIL", chain, length[chain],
                 invert[chain] ? " inverting" : "", errors[chain], compared[chain]);
      else
        $display("scan_shift: shift: chain %0d, %0d flops%s, %0d bits out as shifted in: ok", chain, length[chain],
                 invert[chain] ? " inverting" : "", compared[chain]);
    end
    $finish;
  end

endmodule
