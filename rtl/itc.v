// Bregenz-ITC top level

module itc #(
    parameter MISS_DEPTH = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clk_mgmt,
    input  wire         rst_mgmt_n,

    input  wire         in_valid,
    output wire         in_ready,
    input  wire [19:0]  in_device_id,
    input  wire [15:0]  in_event_id,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [255:0] cmd_data,
    output wire         cmd_done,
    output wire         cmd_error,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [15:0]  out_lpi,
    output wire [15:0]  out_rdist,

    output wire         axi_arvalid,
    input  wire         axi_arready,
    output wire [4:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output wire         axi_rready,
    input  wire [4:0]   axi_rid,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    output wire         axi_awvalid,
    input  wire         axi_awready,
    output wire [4:0]   axi_awid,
    output wire [47:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output wire         axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire [15:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output wire         axi_bready,
    input  wire [4:0]   axi_bid,
    input  wire [1:0]   axi_bresp,

    input  wire         mgmt_req,
    input  wire         mgmt_we,
    input  wire [11:0]  mgmt_addr,
    input  wire [31:0]  mgmt_wdata,
    output wire         mgmt_ack,
    output wire [31:0]  mgmt_rdata,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Synchronize the core reset
    wire rst_n_synced;
    wire reset = ~rst_n_synced;

    itc_sync u_reset_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_synced)
    );

    // Tie scan_out low, since the chains are stitched after placement.
    assign scan_out = 8'd0;

    // Settings
    wire [47:4]  table_base;
    wire [4:0]   device_bits;
    wire [4:0]   event_bits;
    wire [3:0]   way_lock;
    wire [3:0]   ecc_inject_valid;
    wire [63:0]  ecc_inject_flip;
    wire [3:0]   ecc_inject_done;

    // Status
    wire [3:0]   bank_walk_busy;
    wire         walk_busy = |bank_walk_busy;
    wire         cmd_busy;
    wire         miss_busy;
    wire         miss_event;
    wire         axi_read_error;
    wire         axi_write_error;
    wire         lookup_accepted;

    // Steering
    wire [3:0]   issue_valid;
    wire [35:0]  issue_key;
    wire         issue_fault;
    wire         issue_epoch;
    wire [3:0]   hold_grant;
    wire [3:0]   op_grant;
    wire [3:0]   hold_req;
    wire [3:0]   op_req;
    wire [7:0]   hold_free;

    // Stage C results
    wire [3:0]   c_hit;
    wire [3:0]   c_miss;
    wire [3:0]   c_fault;
    wire [143:0] c_key;
    wire [3:0]   c_epoch;
    wire [63:0]  c_lpi;
    wire [23:0]  c_collection;

    // Error reports
    wire [3:0]   ecc_corrected;
    wire [3:0]   ecc_uncorrectable;
    wire [31:0]  ecc_set;
    wire [7:0]   ecc_way;
    wire [3:0]   ecc_dirty;

    // Set locks
    wire [3:0]   lock_valid;
    wire [31:0]  lock_set;
    wire [3:0]   lock_busy;

    // Fill ops
    wire [3:0]   fop_valid;
    wire [3:0]   fop_ready;
    wire         fop_write;
    wire [7:0]   fop_set;
    wire [25:0]  fop_tag;
    wire [1:0]   fop_way;
    wire [56:0]  fop_data;
    wire         fop_plru;

    // Command ops
    wire [3:0]   cop_valid;
    wire [3:0]   cop_ready;
    wire         cop_write;
    wire [7:0]   cop_set;
    wire [25:0]  cop_tag;
    wire [1:0]   cop_way;
    wire [56:0]  cop_data;
    wire         cop_plru;

    // Op responses
    wire [3:0]   op_rsp_valid;
    wire [3:0]   op_rsp_owner;
    wire [3:0]   op_rsp_write;
    wire [911:0] op_rsp_data;
    wire [15:0]  op_rsp_match;
    wire [15:0]  op_rsp_valid_way;
    wire [15:0]  op_rsp_ue;
    wire [11:0]  op_rsp_plru;

    // Miss deliveries and credits
    wire         dlv_req;
    wire         dlv_grant;
    wire         dlv_valid;
    wire         dlv_drop;
    wire [2:0]   dlv_cause;
    wire [35:0]  dlv_key;
    wire         dlv_epoch;
    wire [15:0]  dlv_lpi;
    wire [5:0]   dlv_collection;
    wire         credit_merge;
    wire         credit_free;

    // Command fills and writes
    wire         cfill_req;
    wire         cfill_grant;
    wire         cfill_valid;
    wire [35:0]  cfill_key;
    wire         cfill_done;
    wire         cfill_ok;
    wire [2:0]   cfill_cause;
    wire         cfill_installed;
    wire [15:0]  cfill_lpi;
    wire [5:0]   cfill_collection;
    wire         cwr_valid;
    wire         cwr_ready;
    wire [35:0]  cwr_key;
    wire         cwr_entry_valid;
    wire [15:0]  cwr_lpi;
    wire [5:0]   cwr_collection;
    wire         cwr_done;
    wire         cwr_error;

    // Collection table writes
    wire         ctab_write;
    wire [5:0]   ctab_index;
    wire         ctab_valid;
    wire [15:0]  ctab_rdist;

    // SYNC tracking
    wire         epoch_flip;
    wire         epoch_old_empty;

    // Results leaving
    wire         leave_output;
    wire         leave_output_epoch;
    wire         leave_drop;
    wire         leave_drop_epoch;
    wire         drop_valid;
    wire [2:0]   drop_cause;
    wire [35:0]  drop_key;

    // Queue and steer lookups
    itc_ingress #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_ingress (
        .clk                (clk),
        .reset              (reset),
        .in_valid           (in_valid),
        .in_ready           (in_ready),
        .in_device_id       (in_device_id),
        .in_event_id        (in_event_id),
        .device_bits        (device_bits),
        .event_bits         (event_bits),
        .walk_busy          (walk_busy),
        .issue_valid        (issue_valid),
        .issue_key          (issue_key),
        .issue_fault        (issue_fault),
        .issue_epoch        (issue_epoch),
        .hold_grant         (hold_grant),
        .op_grant           (op_grant),
        .hold_req           (hold_req),
        .op_req             (op_req),
        .hold_free          (hold_free),
        .c_hit              (c_hit),
        .c_miss             (c_miss),
        .c_fault            (c_fault),
        .dlv_req            (dlv_req),
        .dlv_grant          (dlv_grant),
        .credit_merge       (credit_merge),
        .credit_free        (credit_free),
        .cfill_req          (cfill_req),
        .cfill_grant        (cfill_grant),
        .leave_output       (leave_output),
        .leave_output_epoch (leave_output_epoch),
        .leave_drop         (leave_drop),
        .leave_drop_epoch   (leave_drop_epoch),
        .epoch_flip         (epoch_flip),
        .epoch_old_empty    (epoch_old_empty),
        .lookup_accepted    (lookup_accepted)
    );

    // Build the banks behind their clock gates
    // Open every gate during reset, so that the flops behind it take their synchronous reset.
    wire [3:0] bank_clock_enable;
    wire [3:0] bank_clock;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            itc_clock_gate u_gate (
                .clk       (clk),
                .enable    (bank_clock_enable[bank] | reset),
                .scan_en   (scan_en),
                .gated_clk (bank_clock[bank])
            );

            itc_bank #(
                .BANK (bank)
            ) u_bank (
                .clk               (clk),
                .gclk              (bank_clock[bank]),
                .clock_enable      (bank_clock_enable[bank]),
                .reset             (reset),
                .issue_valid       (issue_valid[bank]),
                .issue_key         (issue_key),
                .issue_fault       (issue_fault),
                .issue_epoch       (issue_epoch),
                .hold_grant        (hold_grant[bank]),
                .op_grant          (op_grant[bank]),
                .hold_req          (hold_req[bank]),
                .op_req            (op_req[bank]),
                .hold_free         (hold_free[2*bank +: 2]),
                .lock_valid        (lock_valid[bank]),
                .lock_set          (lock_set[8*bank +: 8]),
                .fop_valid         (fop_valid[bank]),
                .fop_ready         (fop_ready[bank]),
                .fop_write         (fop_write),
                .fop_set           (fop_set),
                .fop_tag           (fop_tag),
                .fop_way           (fop_way),
                .fop_data          (fop_data),
                .fop_plru          (fop_plru),
                .cop_valid         (cop_valid[bank]),
                .cop_ready         (cop_ready[bank]),
                .cop_write         (cop_write),
                .cop_set           (cop_set),
                .cop_tag           (cop_tag),
                .cop_way           (cop_way),
                .cop_data          (cop_data),
                .cop_plru          (cop_plru),
                .op_rsp_valid      (op_rsp_valid[bank]),
                .op_rsp_owner      (op_rsp_owner[bank]),
                .op_rsp_write      (op_rsp_write[bank]),
                .op_rsp_data       (op_rsp_data[228*bank +: 228]),
                .op_rsp_match      (op_rsp_match[4*bank +: 4]),
                .op_rsp_valid_way  (op_rsp_valid_way[4*bank +: 4]),
                .op_rsp_ue         (op_rsp_ue[4*bank +: 4]),
                .op_rsp_plru       (op_rsp_plru[3*bank +: 3]),
                .c_hit             (c_hit[bank]),
                .c_miss            (c_miss[bank]),
                .c_fault           (c_fault[bank]),
                .c_key             (c_key[36*bank +: 36]),
                .c_epoch           (c_epoch[bank]),
                .c_lpi             (c_lpi[16*bank +: 16]),
                .c_collection      (c_collection[6*bank +: 6]),
                .ecc_corrected     (ecc_corrected[bank]),
                .ecc_uncorrectable (ecc_uncorrectable[bank]),
                .ecc_set           (ecc_set[8*bank +: 8]),
                .ecc_way           (ecc_way[2*bank +: 2]),
                .ecc_dirty         (ecc_dirty[bank]),
                .ecc_inject_valid  (ecc_inject_valid[bank]),
                .ecc_inject_flip   (ecc_inject_flip),
                .ecc_inject_done   (ecc_inject_done[bank]),
                .walk_busy         (bank_walk_busy[bank])
            );
        end
    endgenerate

    // Gate the miss engine
    wire miss_clock_enable;
    wire miss_clock;

    itc_clock_gate u_gate_miss (
        .clk       (clk),
        .enable    (miss_clock_enable | reset),
        .scan_en   (scan_en),
        .gated_clk (miss_clock)
    );

    itc_miss #(
        .MISS_DEPTH (MISS_DEPTH)
    ) u_miss (
        .clk              (clk),
        .gclk             (miss_clock),
        .clock_enable     (miss_clock_enable),
        .reset            (reset),
        .c_miss           (c_miss),
        .c_key            (c_key),
        .c_epoch          (c_epoch),
        .table_base       (table_base),
        .device_bits      (device_bits),
        .event_bits       (event_bits),
        .way_lock         (way_lock),
        .dlv_req          (dlv_req),
        .dlv_grant        (dlv_grant),
        .dlv_valid        (dlv_valid),
        .dlv_drop         (dlv_drop),
        .dlv_cause        (dlv_cause),
        .dlv_key          (dlv_key),
        .dlv_epoch        (dlv_epoch),
        .dlv_lpi          (dlv_lpi),
        .dlv_collection   (dlv_collection),
        .credit_merge     (credit_merge),
        .credit_free      (credit_free),
        .fop_valid        (fop_valid),
        .fop_ready        (fop_ready),
        .fop_write        (fop_write),
        .fop_set          (fop_set),
        .fop_tag          (fop_tag),
        .fop_way          (fop_way),
        .fop_data         (fop_data),
        .fop_plru         (fop_plru),
        .op_rsp_valid     (op_rsp_valid),
        .op_rsp_owner     (op_rsp_owner),
        .op_rsp_write     (op_rsp_write),
        .op_rsp_data      (op_rsp_data),
        .op_rsp_match     (op_rsp_match),
        .op_rsp_valid_way (op_rsp_valid_way),
        .op_rsp_ue        (op_rsp_ue),
        .op_rsp_plru      (op_rsp_plru),
        .cfill_valid      (cfill_valid),
        .cfill_key        (cfill_key),
        .cfill_done       (cfill_done),
        .cfill_ok         (cfill_ok),
        .cfill_cause      (cfill_cause),
        .cfill_installed  (cfill_installed),
        .cfill_lpi        (cfill_lpi),
        .cfill_collection (cfill_collection),
        .cwr_valid        (cwr_valid),
        .cwr_ready        (cwr_ready),
        .cwr_key          (cwr_key),
        .cwr_entry_valid  (cwr_entry_valid),
        .cwr_lpi          (cwr_lpi),
        .cwr_collection   (cwr_collection),
        .cwr_done         (cwr_done),
        .cwr_error        (cwr_error),
        .lock_valid       (lock_valid),
        .lock_set         (lock_set),
        .lock_busy        (lock_busy),
        .miss_busy        (miss_busy),
        .miss_event       (miss_event),
        .axi_read_error   (axi_read_error),
        .axi_write_error  (axi_write_error),
        .axi_arvalid      (axi_arvalid),
        .axi_arready      (axi_arready),
        .axi_arid         (axi_arid),
        .axi_araddr       (axi_araddr),
        .axi_arlen        (axi_arlen),
        .axi_arsize       (axi_arsize),
        .axi_arburst      (axi_arburst),
        .axi_rvalid       (axi_rvalid),
        .axi_rready       (axi_rready),
        .axi_rid          (axi_rid),
        .axi_rdata        (axi_rdata),
        .axi_rresp        (axi_rresp),
        .axi_rlast        (axi_rlast),
        .axi_awvalid      (axi_awvalid),
        .axi_awready      (axi_awready),
        .axi_awid         (axi_awid),
        .axi_awaddr       (axi_awaddr),
        .axi_awlen        (axi_awlen),
        .axi_awsize       (axi_awsize),
        .axi_awburst      (axi_awburst),
        .axi_wvalid       (axi_wvalid),
        .axi_wready       (axi_wready),
        .axi_wdata        (axi_wdata),
        .axi_wstrb        (axi_wstrb),
        .axi_wlast        (axi_wlast),
        .axi_bvalid       (axi_bvalid),
        .axi_bready       (axi_bready),
        .axi_bid          (axi_bid),
        .axi_bresp        (axi_bresp)
    );

    // Gate the command processor
    wire cmd_clock_enable;
    wire cmd_clock;

    itc_clock_gate u_gate_cmd (
        .clk       (clk),
        .enable    (cmd_clock_enable | reset),
        .scan_en   (scan_en),
        .gated_clk (cmd_clock)
    );

    itc_cmd u_cmd (
        .clk              (clk),
        .gclk             (cmd_clock),
        .clock_enable     (cmd_clock_enable),
        .reset            (reset),
        .walk_busy        (walk_busy),
        .cmd_valid        (cmd_valid),
        .cmd_ready        (cmd_ready),
        .cmd_data         (cmd_data),
        .cmd_done         (cmd_done),
        .cmd_error        (cmd_error),
        .device_bits      (device_bits),
        .event_bits       (event_bits),
        .lock_valid       (lock_valid),
        .lock_set         (lock_set),
        .lock_busy        (lock_busy),
        .cop_valid        (cop_valid),
        .cop_ready        (cop_ready),
        .cop_write        (cop_write),
        .cop_set          (cop_set),
        .cop_tag          (cop_tag),
        .cop_way          (cop_way),
        .cop_data         (cop_data),
        .cop_plru         (cop_plru),
        .op_rsp_valid     (op_rsp_valid),
        .op_rsp_owner     (op_rsp_owner),
        .op_rsp_write     (op_rsp_write),
        .op_rsp_data      (op_rsp_data),
        .op_rsp_match     (op_rsp_match),
        .op_rsp_valid_way (op_rsp_valid_way),
        .op_rsp_ue        (op_rsp_ue),
        .op_rsp_plru      (op_rsp_plru),
        .cfill_req        (cfill_req),
        .cfill_grant      (cfill_grant),
        .cfill_valid      (cfill_valid),
        .cfill_key        (cfill_key),
        .cfill_done       (cfill_done),
        .cfill_ok         (cfill_ok),
        .cfill_cause      (cfill_cause),
        .cfill_installed  (cfill_installed),
        .cfill_lpi        (cfill_lpi),
        .cfill_collection (cfill_collection),
        .cwr_valid        (cwr_valid),
        .cwr_ready        (cwr_ready),
        .cwr_key          (cwr_key),
        .cwr_entry_valid  (cwr_entry_valid),
        .cwr_lpi          (cwr_lpi),
        .cwr_collection   (cwr_collection),
        .cwr_done         (cwr_done),
        .cwr_error        (cwr_error),
        .ctab_write       (ctab_write),
        .ctab_index       (ctab_index),
        .ctab_valid       (ctab_valid),
        .ctab_rdist       (ctab_rdist),
        .epoch_flip       (epoch_flip),
        .epoch_old_empty  (epoch_old_empty),
        .cmd_busy         (cmd_busy)
    );

    // Merge results and drive the output
    itc_egress u_egress (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .c_hit              (c_hit),
        .c_fault            (c_fault),
        .c_key              (c_key),
        .c_epoch            (c_epoch),
        .c_lpi              (c_lpi),
        .c_collection       (c_collection),
        .dlv_valid          (dlv_valid),
        .dlv_drop           (dlv_drop),
        .dlv_cause          (dlv_cause),
        .dlv_key            (dlv_key),
        .dlv_epoch          (dlv_epoch),
        .dlv_lpi            (dlv_lpi),
        .dlv_collection     (dlv_collection),
        .ctab_write         (ctab_write),
        .ctab_index         (ctab_index),
        .ctab_valid         (ctab_valid),
        .ctab_rdist         (ctab_rdist),
        .out_valid          (out_valid),
        .out_ready          (out_ready),
        .out_lpi            (out_lpi),
        .out_rdist          (out_rdist),
        .leave_output       (leave_output),
        .leave_output_epoch (leave_output_epoch),
        .leave_drop         (leave_drop),
        .leave_drop_epoch   (leave_drop_epoch),
        .drop_valid         (drop_valid),
        .drop_cause         (drop_cause),
        .drop_key           (drop_key)
    );

    // Serve the register port
    itc_regs u_regs (
        .clk               (clk),
        .reset             (reset),
        .clk_mgmt          (clk_mgmt),
        .rst_mgmt_n        (rst_mgmt_n),
        .scan_en           (scan_en),
        .mgmt_req          (mgmt_req),
        .mgmt_we           (mgmt_we),
        .mgmt_addr         (mgmt_addr),
        .mgmt_wdata        (mgmt_wdata),
        .mgmt_ack          (mgmt_ack),
        .mgmt_rdata        (mgmt_rdata),
        .walk_busy         (walk_busy),
        .cmd_busy          (cmd_busy),
        .miss_busy         (miss_busy),
        .table_base        (table_base),
        .device_bits       (device_bits),
        .event_bits        (event_bits),
        .way_lock          (way_lock),
        .ecc_inject_valid  (ecc_inject_valid),
        .ecc_inject_flip   (ecc_inject_flip),
        .ecc_inject_done   (ecc_inject_done),
        .lookup_accepted   (lookup_accepted),
        .hit_event         (c_hit),
        .miss_event        (miss_event),
        .ecc_corrected     (ecc_corrected),
        .ecc_uncorrectable (ecc_uncorrectable),
        .ecc_set           (ecc_set),
        .ecc_way           (ecc_way),
        .ecc_dirty         (ecc_dirty),
        .drop_valid        (drop_valid),
        .drop_cause        (drop_cause),
        .drop_key          (drop_key),
        .axi_read_error    (axi_read_error),
        .axi_write_error   (axi_write_error)
    );

endmodule
