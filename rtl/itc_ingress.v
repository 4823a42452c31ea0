// Ingress queue and bank steering

module itc_ingress #(
    parameter MISS_DEPTH = 16
) (
    input  wire        clk,
    input  wire        reset,

    input  wire        in_valid,
    output reg         in_ready,
    input  wire [19:0] in_device_id,
    input  wire [15:0] in_event_id,

    input  wire [4:0]  device_bits,
    input  wire [4:0]  event_bits,
    input  wire        walk_busy,

    output wire [3:0]  issue_valid,
    output wire [35:0] issue_key,
    output wire        issue_fault,
    output wire        issue_epoch,
    output wire [3:0]  hold_grant,
    output wire [3:0]  op_grant,

    input  wire [3:0]  hold_req,
    input  wire [3:0]  op_req,
    input  wire [7:0]  hold_free,

    input  wire [3:0]  c_hit,
    input  wire [3:0]  c_miss,
    input  wire [3:0]  c_fault,

    input  wire        dlv_req,
    output reg         dlv_grant,
    input  wire        credit_merge,
    input  wire        credit_free,

    input  wire        cfill_req,
    output reg         cfill_grant,

    input  wire        leave_output,
    input  wire        leave_output_epoch,
    input  wire        leave_drop,
    input  wire        leave_drop_epoch,

    input  wire        epoch_flip,
    output reg         epoch_old_empty,

    output reg         lookup_accepted
);

    localparam [4:0] MISS_CREDITS = MISS_DEPTH[4:0];
    localparam [3:0] EGRESS_SLOTS = 4'd10;
    localparam [5:0] WAITER_LIMIT = 6'd63;

    // Queue accepted interrupts
    reg [19:0] queue_device [0:3];
    reg [15:0] queue_event [0:3];
    reg [3:0]  queue_epoch;
    reg [1:0]  read_pointer;
    reg [1:0]  write_pointer;
    reg [2:0]  queue_count;
    reg        epoch;

    wire accept = in_valid & in_ready;

    always @(posedge clk) begin
        if (accept) begin
            queue_device[write_pointer] <= in_device_id;
            queue_event[write_pointer] <= in_event_id;
            queue_epoch[write_pointer] <= epoch;
        end
    end

    // Hash the queue head
    wire        head_valid = queue_count != 3'd0;
    wire [19:0] head_device = queue_device[read_pointer];
    wire [15:0] head_event = queue_event[read_pointer];
    wire [1:0]  head_bank = head_device[1:0] ^ head_device[11:10] ^ head_event[1:0];
    wire [3:0]  head_select = 4'b0001 << head_bank;

    assign issue_key = {head_device, head_event};
    assign issue_epoch = queue_epoch[read_pointer];

    // Check the key against the table size
    wire [19:0] device_outside = {20{1'b1}} << device_bits;
    wire [15:0] event_outside = {16{1'b1}} << event_bits;

    assign issue_fault = (|(head_device & device_outside)) | (|(head_event & event_outside));

    // Check credits
    reg [4:0] miss_credits;
    reg [3:0] egress_free;
    reg [5:0] waiters_used;

    wire miss_credit_ok = miss_credits != 5'd0;
    wire egress_ok = egress_free != 4'd0;
    wire egress_spare = egress_free > 4'd1;
    wire waiter_ok = waiters_used != WAITER_LIMIT;

    // Grant deliveries and command fills
    wire deliver = dlv_req & ~dlv_grant & egress_ok;
    wire command_fill = cfill_req & ~cfill_grant & miss_credit_ok;

    // Give bank ops their bank
    assign op_grant = op_req;

    // Resume held lookups round robin
    reg  [1:0] hold_pointer;
    reg  [1:0] hold_offset;
    reg  [3:0] hold_rotated;
    wire [3:0] hold_candidates = hold_req & ~op_req & {4{~deliver}};
    wire       hold_any = |hold_candidates;

    always @(*) begin
        case (hold_pointer)
            2'd0: hold_rotated = hold_candidates;
            2'd1: hold_rotated = {hold_candidates[0], hold_candidates[3:1]};
            2'd2: hold_rotated = {hold_candidates[1:0], hold_candidates[3:2]};
            default: hold_rotated = {hold_candidates[2:0], hold_candidates[3]};
        endcase
    end

    always @(*) begin
        casez (hold_rotated)
            4'b???1: hold_offset = 2'd0;
            4'b??10: hold_offset = 2'd1;
            4'b?100: hold_offset = 2'd2;
            default: hold_offset = 2'd3;
        endcase
    end

    wire [1:0] hold_bank = hold_pointer + hold_offset;

    assign hold_grant = {4{hold_any}} & (4'b0001 << hold_bank);

    // Check hold room per bank
    // A lookup loaded at the last edge may still move into the hold queue, so it needs a second free entry.
    reg  [3:0] bank_loaded;
    wire [3:0] bank_open;

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_room
            wire room_one = hold_free[2*bank+1] | hold_free[2*bank];
            wire room_two = hold_free[2*bank+1];
            assign bank_open[bank] = ~op_req[bank] & (bank_loaded[bank] ? room_two : room_one);
        end
    endgenerate

    // Issue the next lookup
    wire issue_ready = head_valid & ~walk_busy & ~deliver & ~hold_any & ~command_fill
                     & miss_credit_ok & egress_spare & waiter_ok;

    assign issue_valid = {4{issue_ready}} & head_select & bank_open;

    wire issue = |issue_valid;

    // Advance the queue
    wire [2:0] count_next = queue_count + {2'd0, accept} - {2'd0, issue};

    always @(posedge clk) begin
        if (reset) begin
            read_pointer <= 2'd0;
            write_pointer <= 2'd0;
            queue_count <= 3'd0;
            in_ready <= 1'b0;
            lookup_accepted <= 1'b0;
        end else begin
            if (issue) begin
                read_pointer <= read_pointer + 2'd1;
            end
            if (accept) begin
                write_pointer <= write_pointer + 2'd1;
            end
            queue_count <= count_next;
            in_ready <= ~walk_busy & (count_next != 3'd4);
            lookup_accepted <= accept;
        end
    end

    // Register grants
    always @(posedge clk) begin
        if (reset) begin
            dlv_grant <= 1'b0;
            cfill_grant <= 1'b0;
            hold_pointer <= 2'd0;
            bank_loaded <= 4'd0;
        end else begin
            dlv_grant <= deliver;
            cfill_grant <= command_fill;
            if (hold_any) begin
                hold_pointer <= hold_bank + 2'd1;
            end
            bank_loaded <= issue_valid | hold_grant;
        end
    end

    // Update credits
    // Take one C event a cycle, since the steering lets only one lookup reach stage C in a cycle.
    wire c_result = |(c_hit | c_fault);
    wire c_missed = |c_miss;

    wire [1:0] miss_credit_gain = {1'b0, c_result} + {1'b0, credit_merge} + {1'b0, credit_free};
    wire [1:0] egress_gain = {1'b0, c_missed} + {1'b0, leave_output} + {1'b0, leave_drop};
    wire [1:0] waiter_loss = {1'b0, c_result} + {1'b0, deliver};

    wire [4:0] miss_credits_next = miss_credits + {3'd0, miss_credit_gain} - {4'd0, issue | command_fill};
    wire [3:0] egress_free_next = egress_free + {2'd0, egress_gain} - {3'd0, issue | deliver};
    wire [5:0] waiters_used_next = waiters_used + {5'd0, issue} - {4'd0, waiter_loss};

    always @(posedge clk) begin
        if (reset) begin
            miss_credits <= MISS_CREDITS;
            egress_free <= EGRESS_SLOTS;
            waiters_used <= 6'd0;
        end else begin
            miss_credits <= miss_credits_next;
            egress_free <= egress_free_next;
            waiters_used <= waiters_used_next;
        end
    end

    // Count lookups per epoch
    reg  [6:0] pending_even;
    reg  [6:0] pending_odd;

    wire       epoch_next = epoch ^ epoch_flip;
    wire [1:0] leave_even = {1'b0, leave_output & ~leave_output_epoch} + {1'b0, leave_drop & ~leave_drop_epoch};
    wire [1:0] leave_odd = {1'b0, leave_output & leave_output_epoch} + {1'b0, leave_drop & leave_drop_epoch};
    wire [6:0] pending_even_next = pending_even + {6'd0, accept & ~epoch} - {5'd0, leave_even};
    wire [6:0] pending_odd_next = pending_odd + {6'd0, accept & epoch} - {5'd0, leave_odd};

    always @(posedge clk) begin
        if (reset) begin
            epoch <= 1'b0;
            pending_even <= 7'd0;
            pending_odd <= 7'd0;
            epoch_old_empty <= 1'b1;
        end else begin
            epoch <= epoch_next;
            pending_even <= pending_even_next;
            pending_odd <= pending_odd_next;
            epoch_old_empty <= epoch_next ? (pending_even_next == 7'd0) : (pending_odd_next == 7'd0);
        end
    end

    // Check steering invariants
    always @(posedge clk) begin
        if (!reset) begin
            assert ((issue_valid & (op_grant | hold_grant)) == 4'd0);
            assert ($onehot0({deliver, hold_any, issue}));
            assert (!(command_fill && issue));
            assert ($onehot0({c_hit, c_fault, c_miss}));
            assert ({1'b0, miss_credits} + {4'd0, miss_credit_gain} - {5'd0, issue | command_fill} <= {1'b0, MISS_CREDITS});
            assert ({1'b0, egress_free} + {3'd0, egress_gain} - {4'd0, issue | deliver} <= {1'b0, EGRESS_SLOTS});
            assert ({1'b0, waiters_used} + {6'd0, issue} >= {5'd0, waiter_loss});
            assert ({1'b0, pending_even} + {7'd0, accept & ~epoch} >= {6'd0, leave_even});
            assert ({1'b0, pending_odd} + {7'd0, accept & epoch} >= {6'd0, leave_odd});
        end
    end

endmodule
