// Miss buffer entry

module itc_miss_entry (
    input  wire        clk,
    input  wire        reset,

    input  wire        load_key,
    input  wire        allocate,
    input  wire [35:0] allocate_key,
    input  wire        allocate_lookup,
    input  wire        allocate_epoch,
    input  wire        allocate_blocked,
    input  wire [4:0]  allocate_slot,

    input  wire        search,
    input  wire [35:0] search_key,
    input  wire        search_epoch,
    output wire        match,

    input  wire        write_done,
    input  wire [4:0]  write_slot,

    input  wire        read_issue,
    input  wire        read_return,
    input  wire        read_fault,
    input  wire        read_error,
    input  wire [15:0] read_lpi,
    input  wire [5:0]  read_collection,

    input  wire        fill_start,
    input  wire        fill_end,

    input  wire        deliver,
    input  wire        retire,

    output wire        free,
    output wire        read_waiting,
    output wire        fill_waiting,
    output wire        deliverable,
    output wire        deliverable_two,
    output wire        even_waiting,
    output wire        drained,
    output reg  [35:0] key,
    output reg  [15:0] lpi,
    output reg  [5:0]  collection,
    output reg         fault,
    output reg         error
);

    localparam [2:0] FREE = 3'd0;
    localparam [2:0] BLOCKED = 3'd1;
    localparam [2:0] QUEUED = 3'd2;
    localparam [2:0] READING = 3'd3;
    localparam [2:0] LOADED = 3'd4;
    localparam [2:0] FILLING = 3'd5;
    localparam [2:0] DRAINING = 3'd6;

    reg [2:0] state;
    reg [4:0] blocking_slot;
    reg [5:0] waiters_even;
    reg [5:0] waiters_odd;

    // Decode the state
    // A fill keeps taking merges until its write response, because lookups that read the set before the write
    // reach the search up to three cycles after it.
    wire mergeable = state != FREE && state != DRAINING;
    wire has_data = state[2];
    wire odd_waiting = waiters_odd != 6'd0;

    assign free = state == FREE;
    assign read_waiting = state == QUEUED;
    assign fill_waiting = state == LOADED;
    assign even_waiting = waiters_even != 6'd0;
    assign deliverable = has_data && (even_waiting || odd_waiting);
    assign deliverable_two = has_data && (waiters_even[5:1] != 5'd0 || waiters_odd[5:1] != 5'd0
                                          || (even_waiting && odd_waiting));

    // Search by key
    assign match = mergeable && key == search_key;

    wire merge = search && match;

    // Retire at the end of the fill when no lookup waits
    // A miss in that cycle may still merge, and its key compare would lengthen the retire path, so the entry then
    // drains a cycle later.
    wire fill_closing = state == FILLING && fill_end && !search;

    assign drained = (state == DRAINING || fill_closing) && !even_waiting && !odd_waiting;

    // Step the entry
    always @(posedge clk) begin
        if (reset) begin
            state <= FREE;
        end else if (allocate) begin
            state <= allocate_blocked ? BLOCKED : read_issue ? READING : QUEUED;
        end else begin
            case (state)
                BLOCKED: begin
                    if (write_done && write_slot == blocking_slot) begin
                        state <= QUEUED;
                    end
                end
                QUEUED: begin
                    if (read_issue) begin
                        state <= READING;
                    end
                end
                READING: begin
                    if (read_return && read_fault) begin
                        state <= DRAINING;
                    end else if (read_return) begin
                        state <= fill_start ? FILLING : LOADED;
                    end
                end
                LOADED: begin
                    if (fill_start) begin
                        state <= FILLING;
                    end
                end
                FILLING: begin
                    if (fill_end) begin
                        state <= retire ? FREE : DRAINING;
                    end
                end
                default: begin
                    if (retire) begin
                        state <= FREE;
                    end
                end
            endcase
        end
    end

    // Hold the key and the blocking write
    always @(posedge clk) begin
        if (load_key) begin
            key <= allocate_key;
        end
    end

    always @(posedge clk) begin
        if (allocate) begin
            blocking_slot <= allocate_slot;
        end
    end

    // Capture the table entry
    always @(posedge clk) begin
        if (read_return) begin
            lpi <= read_lpi;
            collection <= read_collection;
            fault <= read_fault;
            error <= read_error;
        end
    end

    // Count waiters per epoch
    wire add_even = merge && !search_epoch;
    wire add_odd = merge && search_epoch;
    wire take_even = deliver && even_waiting;
    wire take_odd = deliver && !even_waiting;

    always @(posedge clk) begin
        if (allocate) begin
            waiters_even <= {5'd0, allocate_lookup & ~allocate_epoch};
            waiters_odd <= {5'd0, allocate_lookup & allocate_epoch};
        end else begin
            waiters_even <= waiters_even + {5'd0, add_even} - {5'd0, take_even};
            waiters_odd <= waiters_odd + {5'd0, add_odd} - {5'd0, take_odd};
        end
    end

endmodule
