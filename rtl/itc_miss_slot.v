// Writeback slot

module itc_miss_slot (
    input  wire        clk,
    input  wire        reset,

    input  wire        allocate,
    input  wire [35:0] allocate_key,
    input  wire        allocate_command,
    input  wire        allocate_valid,
    input  wire [15:0] allocate_lpi,
    input  wire [5:0]  allocate_collection,
    input  wire        allocate_blocked,
    input  wire [4:0]  allocate_slot,

    input  wire        write_allocate,
    input  wire [35:0] write_key,
    output wire        write_conflict,
    input  wire [35:0] entry_key,
    output wire        entry_conflict,

    input  wire        issue,
    input  wire        complete,
    input  wire        write_done,
    input  wire [4:0]  write_slot,

    output wire        free,
    output wire        ready,
    output reg  [35:0] key,
    output reg         command,
    output reg         entry_valid,
    output reg  [15:0] lpi,
    output reg  [5:0]  collection
);

    localparam [1:0] FREE = 2'd0;
    localparam [1:0] BLOCKED = 2'd1;
    localparam [1:0] READY = 2'd2;
    localparam [1:0] ISSUED = 2'd3;

    reg [1:0] state;
    reg [4:0] predecessor;
    reg       last;

    assign free = state == FREE;
    assign ready = state == READY;

    // Find the newest write of a key
    // A write that completes in this cycle no longer orders anything, so it matches no key.
    wire newest = state != FREE && last && !complete;

    assign write_conflict = newest && key == write_key;
    assign entry_conflict = newest && key == entry_key;

    // Step the slot
    always @(posedge clk) begin
        if (reset) begin
            state <= FREE;
        end else if (allocate) begin
            state <= allocate_blocked ? BLOCKED : READY;
        end else begin
            case (state)
                BLOCKED: begin
                    if (write_done && write_slot == predecessor) begin
                        state <= READY;
                    end
                end
                READY: begin
                    if (issue) begin
                        state <= ISSUED;
                    end
                end
                default: begin
                    if (complete) begin
                        state <= FREE;
                    end
                end
            endcase
        end
    end

    // Hand the newest mark to a later write of the key
    always @(posedge clk) begin
        if (allocate) begin
            last <= 1'b1;
        end else if (write_allocate && write_conflict) begin
            last <= 1'b0;
        end
    end

    // Hold the write
    always @(posedge clk) begin
        if (allocate) begin
            predecessor <= allocate_slot;
            key <= allocate_key;
            command <= allocate_command;
            entry_valid <= allocate_valid;
            lpi <= allocate_lpi;
            collection <= allocate_collection;
        end
    end

endmodule
