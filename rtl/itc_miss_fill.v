// Fill of one bank

module itc_miss_fill #(
    parameter BANK = 0
) (
    input  wire         clk,
    input  wire         reset,

    input  wire         start,
    input  wire [4:0]   start_entry,
    input  wire [7:0]   start_set,
    input  wire [25:0]  start_tag,
    input  wire [15:0]  start_lpi,
    input  wire [5:0]   start_collection,

    input  wire         response,
    input  wire         response_write,
    input  wire [227:0] response_data,
    input  wire [3:0]   response_match,
    input  wire [3:0]   response_valid_way,
    input  wire [3:0]   response_ue,
    input  wire [2:0]   response_plru,
    input  wire [3:0]   way_lock,

    input  wire         slot_grant,
    input  wire         write_grant,

    output wire         idle,
    output wire         slot_request,
    output wire         write_request,
    output wire         finish,
    output reg  [4:0]   entry,
    output reg  [7:0]   set,
    output reg  [25:0]  tag,
    output reg  [15:0]  lpi,
    output reg  [5:0]   collection,
    output reg  [1:0]   way,
    output reg          present,
    output reg          install,
    output wire [35:0]  victim_key,
    output reg  [15:0]  victim_lpi,
    output reg  [5:0]   victim_collection
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] READ = 3'd1;
    localparam [2:0] CHOSEN = 3'd2;
    localparam [2:0] QUEUED = 3'd3;
    localparam [2:0] WRITE = 3'd4;

    localparam [1:0] BANK_INDEX = BANK;

    reg [2:0] state;

    // Choose the victim way
    wire        choice_present;
    wire        choice_install;
    wire [1:0]  choice_way;
    wire        choice_dirty;
    wire [25:0] choice_tag;
    wire [15:0] choice_lpi;
    wire [5:0]  choice_collection;

    itc_miss_victim u_victim (
        .match         (response_match),
        .valid_way     (response_valid_way),
        .uncorrectable (response_ue),
        .plru          (response_plru),
        .way_lock      (way_lock),
        .data          (response_data),
        .present       (choice_present),
        .install       (choice_install),
        .way           (choice_way),
        .dirty         (choice_dirty),
        .tag           (choice_tag),
        .lpi           (choice_lpi),
        .collection    (choice_collection)
    );

    wire read_done = state == READ && response && !response_write;
    wire write_done = state == WRITE && response && response_write;

    reg        dirty;
    reg [25:0] victim_tag;

    always @(posedge clk) begin
        if (read_done) begin
            present <= choice_present;
            install <= choice_install;
            dirty <= choice_dirty;
            way <= choice_way;
            victim_tag <= choice_tag;
            victim_lpi <= choice_lpi;
            victim_collection <= choice_collection;
        end
    end

    // Rebuild the victim key from its tag, set and bank
    assign victim_key = {victim_tag, {set, BANK_INDEX} ^ victim_tag[25:16] ^ victim_tag[15:6]};

    // Ask for a slot and the op port
    wire placed = state == CHOSEN && install && (!dirty || slot_grant);

    // Take the next fill in the cycle of the write response. Its set read reaches the bank after the PLRU write of
    // this fill, so it never picks the same way.
    assign idle = state == IDLE || finish;
    assign slot_request = state == CHOSEN && install && dirty;
    assign write_request = placed || state == QUEUED;
    assign finish = (state == CHOSEN && !install) || write_done;

    // Step the fill
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else if (start) begin
            state <= READ;
        end else begin
            case (state)
                READ: begin
                    if (read_done) begin
                        state <= CHOSEN;
                    end
                end
                CHOSEN: begin
                    if (!install) begin
                        state <= IDLE;
                    end else if (placed) begin
                        state <= write_grant ? WRITE : QUEUED;
                    end
                end
                QUEUED: begin
                    if (write_grant) begin
                        state <= WRITE;
                    end
                end
                default: begin
                    if (write_done) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Hold the entry being filled
    always @(posedge clk) begin
        if (start) begin
            entry <= start_entry;
            set <= start_set;
            tag <= start_tag;
            lpi <= start_lpi;
            collection <= start_collection;
        end
    end

    // Check the handshakes
    always @(posedge clk) begin
        if (!reset) begin
            assert (!start || idle);
            assert (!write_grant || write_request);
            assert (!slot_grant || slot_request);
        end
    end

endmodule
