// Egress merge, collection table and output buffer

module itc_egress (
    input  wire         clk,
    input  wire         reset,
    input  wire         scan_en,

    input  wire [3:0]   c_hit,
    input  wire [3:0]   c_fault,
    input  wire [143:0] c_key,
    input  wire [3:0]   c_epoch,
    input  wire [63:0]  c_lpi,
    input  wire [23:0]  c_collection,

    input  wire         dlv_valid,
    input  wire         dlv_drop,
    input  wire [2:0]   dlv_cause,
    input  wire [35:0]  dlv_key,
    input  wire         dlv_epoch,
    input  wire [15:0]  dlv_lpi,
    input  wire [5:0]   dlv_collection,

    input  wire         ctab_write,
    input  wire [5:0]   ctab_index,
    input  wire         ctab_valid,
    input  wire [15:0]  ctab_rdist,

    output reg          out_valid,
    input  wire         out_ready,
    output reg  [15:0]  out_lpi,
    output reg  [15:0]  out_rdist,

    output reg          leave_output,
    output reg          leave_output_epoch,
    output wire         leave_drop,
    output wire         leave_drop_epoch,

    output reg          drop_valid,
    output reg  [2:0]   drop_cause,
    output reg  [35:0]  drop_key
);

    localparam [2:0] CAUSE_RANGE = 3'd1;
    localparam [2:0] CAUSE_UNMAPPED = 3'd4;
    localparam [3:0] QUEUE_DEPTH = 4'd9;

    // Merge bank results and deliveries
    wire [3:0] bank_result = c_hit | c_fault;
    wire       merge_valid = dlv_valid | (|bank_result);
    wire       merge_drop = (dlv_valid & dlv_drop) | (|c_fault);
    wire [2:0] merge_cause = (dlv_cause & {3{dlv_valid}}) | (CAUSE_RANGE & {3{|c_fault}});

    reg [35:0] merge_key;
    reg        merge_epoch;
    reg [15:0] merge_lpi;
    reg [5:0]  merge_collection;

    integer bank;

    always @(*) begin
        merge_key = dlv_key & {36{dlv_valid}};
        merge_epoch = dlv_epoch & dlv_valid;
        merge_lpi = dlv_lpi & {16{dlv_valid}};
        merge_collection = dlv_collection & {6{dlv_valid}};
        for (bank = 0; bank < 4; bank = bank + 1) begin
            merge_key = merge_key | (c_key[36*bank +: 36] & {36{bank_result[bank]}});
            merge_epoch = merge_epoch | (c_epoch[bank] & bank_result[bank]);
            merge_lpi = merge_lpi | (c_lpi[16*bank +: 16] & {16{c_hit[bank]}});
            merge_collection = merge_collection | (c_collection[6*bank +: 6] & {6{c_hit[bank]}});
        end
    end

    // Register stage E
    reg        merged_valid;
    reg        merged_drop;
    reg [2:0]  merged_cause;
    reg [35:0] merged_key;
    reg        merged_epoch;
    reg [15:0] merged_lpi;
    reg [5:0]  merged_collection;

    always @(posedge clk) begin
        if (reset) begin
            merged_valid <= 1'b0;
        end else begin
            merged_valid <= merge_valid;
        end
    end

    always @(posedge clk) begin
        if (merge_valid) begin
            merged_drop <= merge_drop;
            merged_cause <= merge_cause;
            merged_key <= merge_key;
            merged_epoch <= merge_epoch;
            merged_lpi <= merge_lpi;
            merged_collection <= merge_collection;
        end
    end

    // Store the collection table in gated groups
    wire [63:0]   table_mapped;
    wire [1023:0] table_rdist;

    genvar group;
    genvar entry;
    generate
        for (group = 0; group < 8; group = group + 1) begin : g_group
            wire        group_clock;
            wire        group_write = ctab_write & (ctab_index[5:3] == group);
            reg [7:0]   mapped;

            itc_clock_gate u_gate (
                .clk       (clk),
                .enable    (group_write | reset),
                .scan_en   (scan_en),
                .gated_clk (group_clock)
            );

            always @(posedge group_clock) begin
                if (reset) begin
                    mapped <= 8'd0;
                end else if (group_write) begin
                    mapped[ctab_index[2:0]] <= ctab_valid;
                end
            end

            // Write each entry on its own so no tool sees a variable part-select on a register
            for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
                reg [15:0] rdist;

                always @(posedge group_clock) begin
                    if (group_write && ctab_index[2:0] == entry) begin
                        rdist <= ctab_rdist;
                    end
                end

                assign table_rdist[128*group+16*entry +: 16] = rdist;
            end

            assign table_mapped[8*group +: 8] = mapped;
        end
    endgenerate

    // Look up the collection
    wire [15:0] result_rdist = table_rdist[16*merged_collection +: 16];
    wire        result_mapped = table_mapped[merged_collection];
    wire        result_drop = merged_valid & (merged_drop | ~result_mapped);
    wire        result_valid = merged_valid & ~merged_drop & result_mapped;

    // Report dropped results
    reg drop_epoch;

    always @(posedge clk) begin
        if (reset) begin
            drop_valid <= 1'b0;
        end else begin
            drop_valid <= result_drop;
        end
    end

    always @(posedge clk) begin
        if (result_drop) begin
            drop_cause <= merged_drop ? merged_cause : CAUSE_UNMAPPED;
            drop_key <= merged_key;
            drop_epoch <= merged_epoch;
        end
    end

    assign leave_drop = drop_valid;
    assign leave_drop_epoch = drop_epoch;

    // Queue results behind the output register
    reg [15:0] queue_lpi [0:8];
    reg [15:0] queue_rdist [0:8];
    reg [8:0]  queue_epoch;
    reg [3:0]  queue_read;
    reg [3:0]  queue_write;
    reg [3:0]  queue_count;
    reg        out_epoch;

    // Keep out_ready on the output register's load enable and the queue pop only, because a registered
    // ready would send one result twice.
    wire output_free = ~out_valid | out_ready;
    wire queue_empty = queue_count == 4'd0;
    wire queue_pop = output_free & ~queue_empty;
    wire bypass = output_free & queue_empty;
    wire queue_push = result_valid & ~bypass;

    // Write the free slot on every stage O result and let the push decide, which keeps the table read off the
    // enables. The slot is free because the credits never let a result reach stage O into a full buffer.
    always @(posedge clk) begin
        if (merged_valid) begin
            queue_lpi[queue_write] <= merged_lpi;
            queue_rdist[queue_write] <= result_rdist;
            queue_epoch[queue_write] <= merged_epoch;
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            queue_read <= 4'd0;
            queue_write <= 4'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_pop) begin
                queue_read <= (queue_read == QUEUE_DEPTH - 4'd1) ? 4'd0 : queue_read + 4'd1;
            end
            if (queue_push) begin
                queue_write <= (queue_write == QUEUE_DEPTH - 4'd1) ? 4'd0 : queue_write + 4'd1;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, queue_pop};
        end
    end

    // Load the output register
    always @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (output_free) begin
            out_valid <= ~queue_empty | result_valid;
        end
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            out_lpi <= queue_lpi[queue_read];
            out_rdist <= queue_rdist[queue_read];
            out_epoch <= queue_epoch[queue_read];
        end else if (bypass & merged_valid) begin
            out_lpi <= merged_lpi;
            out_rdist <= result_rdist;
            out_epoch <= merged_epoch;
        end
    end

    // Return slots on the handshake
    always @(posedge clk) begin
        if (reset) begin
            leave_output <= 1'b0;
        end else begin
            leave_output <= out_valid & out_ready;
        end
    end

    always @(posedge clk) begin
        if (out_valid & out_ready) begin
            leave_output_epoch <= out_epoch;
        end
    end

    // Check buffer invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert ($onehot0({dlv_valid, bank_result}));
            assert (!(merged_valid && !queue_pop && queue_count == QUEUE_DEPTH));
        end
    end

endmodule
