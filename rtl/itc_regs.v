// Register file and management port

module itc_regs (
    input  wire         clk,
    input  wire         reset,
    input  wire         clk_mgmt,
    input  wire         rst_mgmt_n,
    input  wire         scan_en,

    input  wire         mgmt_req,
    input  wire         mgmt_we,
    input  wire [11:0]  mgmt_addr,
    input  wire [31:0]  mgmt_wdata,
    output reg          mgmt_ack,
    output reg  [31:0]  mgmt_rdata,

    input  wire         walk_busy,
    input  wire         cmd_busy,
    input  wire         miss_busy,

    output wire [47:4]  table_base,
    output reg  [4:0]   device_bits,
    output reg  [4:0]   event_bits,
    output reg  [3:0]   way_lock,

    output wire [3:0]   ecc_inject_valid,
    output wire [63:0]  ecc_inject_flip,
    input  wire [3:0]   ecc_inject_done,

    input  wire         lookup_accepted,
    input  wire [3:0]   hit_event,
    input  wire         miss_event,
    input  wire [3:0]   ecc_corrected,
    input  wire [3:0]   ecc_uncorrectable,
    input  wire [31:0]  ecc_set,
    input  wire [7:0]   ecc_way,
    input  wire [3:0]   ecc_dirty,
    input  wire         drop_valid,
    input  wire [2:0]   drop_cause,
    input  wire [35:0]  drop_key,
    input  wire         axi_read_error,
    input  wire         axi_write_error
);

    localparam [11:0] ADDRESS_ID = 12'h000;
    localparam [11:0] ADDRESS_STATUS = 12'h004;
    localparam [11:0] ADDRESS_TABLE_BASE_LO = 12'h008;
    localparam [11:0] ADDRESS_TABLE_BASE_HI = 12'h00C;
    localparam [11:0] ADDRESS_TABLE_SIZE = 12'h010;
    localparam [11:0] ADDRESS_WAY_LOCK = 12'h014;
    localparam [11:0] ADDRESS_ECC_INJECT = 12'h018;
    localparam [11:0] ADDRESS_LOOKUPS = 12'h040;
    localparam [11:0] ADDRESS_HITS = 12'h044;
    localparam [11:0] ADDRESS_MISSES = 12'h048;
    localparam [11:0] ADDRESS_ECC_CORRECTED = 12'h04C;
    localparam [11:0] ADDRESS_ECC_UNCORRECTABLE = 12'h050;
    localparam [11:0] ADDRESS_DROPPED = 12'h054;
    localparam [11:0] ADDRESS_FAULTS = 12'h058;
    localparam [11:0] ADDRESS_AXI_ERRORS = 12'h05C;
    localparam [11:0] ADDRESS_ECC_RECORD = 12'h060;
    localparam [11:0] ADDRESS_DROP_KEY_LO = 12'h064;
    localparam [11:0] ADDRESS_DROP_CAUSE = 12'h068;

    localparam [31:0] BLOCK_ID = 32'h49544301;
    localparam [4:0]  DEVICE_BITS_MAX = 5'd20;
    localparam [4:0]  EVENT_BITS_MAX = 5'd16;

    localparam [1:0] STATE_IDLE = 2'd0;
    localparam [1:0] STATE_WAIT = 2'd1;
    localparam [1:0] STATE_REQUEST = 2'd2;
    localparam [1:0] STATE_ACKNOWLEDGED = 2'd3;

    function automatic [2:0] count_ones;
        input [3:0] bits;
        begin
            count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
        end
    endfunction

    function automatic [4:0] saturate;
        input [4:0] value;
        input [4:0] limit;
        begin
            saturate = (value > limit) ? limit : value;
        end
    endfunction

    // Synchronize the management reset
    wire mgmt_released;
    wire mgmt_reset = ~mgmt_released;

    itc_sync u_mgmt_reset_sync (
        .clk (clk_mgmt),
        .d   (rst_mgmt_n),
        .q   (mgmt_released)
    );

    // Cross between the clock domains
    reg  core_request;
    reg  core_acknowledge;
    reg  core_not_ready;
    wire request_synced;
    wire acknowledge_seen;
    wire not_ready_seen;

    itc_sync u_request_sync (
        .clk (clk),
        .d   (core_request),
        .q   (request_synced)
    );

    itc_sync u_acknowledge_sync (
        .clk (clk_mgmt),
        .d   (core_acknowledge),
        .q   (acknowledge_seen)
    );

    itc_sync u_not_ready_sync (
        .clk (clk_mgmt),
        .d   (core_not_ready),
        .q   (not_ready_seen)
    );

    // Capture the host access
    reg        request_seen;
    reg [1:0]  state;
    reg        replay;
    reg        held_write;
    reg [11:0] held_address;
    reg [31:0] held_data;
    reg [31:0] core_rdata;

    always @(posedge clk_mgmt) begin
        request_seen <= mgmt_req;
    end

    always @(posedge clk_mgmt) begin
        if (state == STATE_IDLE && request_seen) begin
            held_write <= mgmt_we;
            held_address <= mgmt_addr;
            held_data <= mgmt_wdata;
        end
    end

    // Hand the access to the core
    // A write whose acknowledge is followed within two cycles by a core reset is replayed once the core is ready.
    // Such a reset was asserted before the acknowledge and may have cleared the write after the core performed it.
    reg  [1:0] acknowledge_age;
    wire reset_after_write = not_ready_seen & held_write & ~acknowledge_age[1];
    wire core_answered = (state == STATE_REQUEST) & ~not_ready_seen & acknowledge_seen;

    always @(posedge clk_mgmt) begin
        if (mgmt_reset) begin
            state <= STATE_IDLE;
            core_request <= 1'b0;
            mgmt_ack <= 1'b0;
            replay <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (request_seen) begin
                        state <= STATE_WAIT;
                    end
                end
                STATE_WAIT: begin
                    if (~not_ready_seen & ~acknowledge_seen) begin
                        core_request <= 1'b1;
                        state <= STATE_REQUEST;
                    end
                end
                STATE_REQUEST: begin
                    if (not_ready_seen) begin
                        core_request <= 1'b0;
                        state <= STATE_WAIT;
                    end else if (acknowledge_seen) begin
                        core_request <= 1'b0;
                        replay <= 1'b0;
                        mgmt_ack <= ~replay;
                        state <= replay ? STATE_IDLE : STATE_ACKNOWLEDGED;
                    end
                end
                default: begin
                    if (reset_after_write) begin
                        replay <= 1'b1;
                    end
                    if (~request_seen) begin
                        mgmt_ack <= 1'b0;
                        state <= (replay | reset_after_write) ? STATE_WAIT : STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk_mgmt) begin
        if (state != STATE_ACKNOWLEDGED) begin
            acknowledge_age <= 2'd0;
        end else if (~acknowledge_age[1]) begin
            acknowledge_age <= acknowledge_age + 2'd1;
        end
    end

    always @(posedge clk_mgmt) begin
        if (core_answered & ~replay & ~held_write) begin
            mgmt_rdata <= core_rdata;
        end
    end

    // Perform accesses in the core
    // Act only on a request seen low since the core's own reset, so that a request from before it is never
    // performed.
    reg  core_armed;
    wire perform = core_armed & request_synced & ~core_acknowledge & ~walk_busy;
    wire write_strobe = perform & held_write;

    always @(posedge clk) begin
        if (reset) begin
            core_armed <= 1'b0;
            core_acknowledge <= 1'b0;
        end else begin
            if (~request_synced) begin
                core_armed <= 1'b1;
            end
            if (perform) begin
                core_acknowledge <= 1'b1;
            end else if (~request_synced) begin
                core_acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        core_not_ready <= reset | walk_busy;
    end

    // Decode writes
    wire write_table_base_low = write_strobe & (held_address == ADDRESS_TABLE_BASE_LO);
    wire write_table_base_high = write_strobe & (held_address == ADDRESS_TABLE_BASE_HI);
    wire write_table_size = write_strobe & (held_address == ADDRESS_TABLE_SIZE);
    wire write_way_lock = write_strobe & (held_address == ADDRESS_WAY_LOCK);
    wire write_ecc_inject = write_strobe & (held_address == ADDRESS_ECC_INJECT);
    wire clear_ecc_record = write_strobe & (held_address == ADDRESS_ECC_RECORD) & held_data[31];
    wire clear_drop_record = write_strobe & (held_address == ADDRESS_DROP_CAUSE) & held_data[31];

    // Clock settings on writes and records
    wire settings_clock;
    wire ecc_event = |ecc_uncorrectable;
    wire settings_enable = reset | perform | (|ecc_inject_done) | ecc_event | drop_valid;

    itc_clock_gate u_gate_settings (
        .clk       (clk),
        .enable    (settings_enable),
        .scan_en   (scan_en),
        .gated_clk (settings_clock)
    );

    reg [31:4] table_base_low;
    reg [47:32] table_base_high;
    reg [5:0]  inject_first_bit;
    reg [5:0]  inject_second_bit;
    reg        inject_first_flip;
    reg        inject_second_flip;
    reg [1:0]  inject_bank;
    reg        inject_armed;

    wire [4:0] device_bits_written = saturate(held_data[4:0], DEVICE_BITS_MAX);
    wire [4:0] event_bits_written = saturate(held_data[12:8], EVENT_BITS_MAX);

    always @(posedge settings_clock) begin
        if (reset) begin
            table_base_low <= 28'd0;
            table_base_high <= 16'd0;
            device_bits <= DEVICE_BITS_MAX;
            event_bits <= EVENT_BITS_MAX;
            way_lock <= 4'd0;
            inject_first_bit <= 6'd0;
            inject_second_bit <= 6'd0;
            inject_first_flip <= 1'b0;
            inject_second_flip <= 1'b0;
            inject_bank <= 2'd0;
            inject_armed <= 1'b0;
        end else begin
            if (write_table_base_low) begin
                table_base_low <= held_data[31:4];
            end
            if (write_table_base_high) begin
                table_base_high <= held_data[15:0];
            end
            if (write_table_size) begin
                device_bits <= device_bits_written;
                event_bits <= event_bits_written;
            end
            if (write_way_lock) begin
                way_lock <= held_data[3:0];
            end
            if (write_ecc_inject) begin
                inject_first_bit <= held_data[5:0];
                inject_second_bit <= held_data[13:8];
                inject_first_flip <= held_data[16];
                inject_second_flip <= held_data[17];
                inject_bank <= held_data[21:20];
                inject_armed <= held_data[31];
            end else if (|ecc_inject_done) begin
                inject_armed <= 1'b0;
            end
        end
    end

    assign table_base = {table_base_high, table_base_low};
    assign ecc_inject_valid = {4{inject_armed}} & (4'b0001 << inject_bank);
    assign ecc_inject_flip = ({63'd0, inject_first_flip} << inject_first_bit) | ({63'd0, inject_second_flip} << inject_second_bit);

    // Record the first uncorrectable error
    reg       ecc_record_valid;
    reg [1:0] ecc_record_bank;
    reg [7:0] ecc_record_set;
    reg [1:0] ecc_record_way;
    reg       ecc_record_dirty;
    reg [1:0] ecc_first_bank;

    always @(*) begin
        casez (ecc_uncorrectable)
            4'b???1: ecc_first_bank = 2'd0;
            4'b??10: ecc_first_bank = 2'd1;
            4'b?100: ecc_first_bank = 2'd2;
            default: ecc_first_bank = 2'd3;
        endcase
    end

    always @(posedge settings_clock) begin
        if (reset) begin
            ecc_record_valid <= 1'b0;
        end else begin
            ecc_record_valid <= (ecc_record_valid & ~clear_ecc_record) | ecc_event;
        end
    end

    always @(posedge settings_clock) begin
        if (ecc_event & (~ecc_record_valid | clear_ecc_record)) begin
            ecc_record_bank <= ecc_first_bank;
            ecc_record_set <= ecc_set[8*ecc_first_bank +: 8];
            ecc_record_way <= ecc_way[2*ecc_first_bank +: 2];
            ecc_record_dirty <= ecc_dirty[ecc_first_bank];
        end
    end

    // Record the first dropped interrupt
    reg        drop_record_valid;
    reg [2:0]  drop_record_cause;
    reg [35:0] drop_record_key;

    always @(posedge settings_clock) begin
        if (reset) begin
            drop_record_valid <= 1'b0;
        end else begin
            drop_record_valid <= (drop_record_valid & ~clear_drop_record) | drop_valid;
        end
    end

    always @(posedge settings_clock) begin
        if (drop_valid & (~drop_record_valid | clear_drop_record)) begin
            drop_record_cause <= drop_cause;
            drop_record_key <= drop_key;
        end
    end

    // Count events
    wire counter_clock;
    wire [2:0] hit_gain = count_ones(hit_event);
    wire [2:0] corrected_gain = count_ones(ecc_corrected);
    wire [2:0] uncorrectable_gain = count_ones(ecc_uncorrectable);
    wire       fault_gain = drop_valid & ((drop_cause == 3'd1) | (drop_cause == 3'd2));
    wire [1:0] axi_error_gain = {1'b0, axi_read_error} + {1'b0, axi_write_error};
    wire       counter_enable = reset | lookup_accepted | (|hit_event) | miss_event | (|ecc_corrected) | ecc_event
                              | drop_valid | axi_read_error | axi_write_error;

    itc_clock_gate u_gate_counters (
        .clk       (clk),
        .enable    (counter_enable),
        .scan_en   (scan_en),
        .gated_clk (counter_clock)
    );

    reg [31:0] lookups;
    reg [31:0] hits;
    reg [31:0] misses;
    reg [31:0] corrected;
    reg [31:0] uncorrectable;
    reg [31:0] dropped;
    reg [31:0] faults;
    reg [31:0] axi_errors;

    always @(posedge counter_clock) begin
        if (reset) begin
            lookups <= 32'd0;
            hits <= 32'd0;
            misses <= 32'd0;
            corrected <= 32'd0;
            uncorrectable <= 32'd0;
            dropped <= 32'd0;
            faults <= 32'd0;
            axi_errors <= 32'd0;
        end else begin
            lookups <= lookups + {31'd0, lookup_accepted};
            hits <= hits + {29'd0, hit_gain};
            misses <= misses + {31'd0, miss_event};
            corrected <= corrected + {29'd0, corrected_gain};
            uncorrectable <= uncorrectable + {29'd0, uncorrectable_gain};
            dropped <= dropped + {31'd0, drop_valid};
            faults <= faults + {31'd0, fault_gain};
            axi_errors <= axi_errors + {30'd0, axi_error_gain};
        end
    end

    // Select read data
    reg [31:0] read_value;

    always @(*) begin
        case (held_address)
            ADDRESS_ID: read_value = BLOCK_ID;
            ADDRESS_STATUS: read_value = {29'd0, miss_busy, cmd_busy, walk_busy};
            ADDRESS_TABLE_BASE_LO: read_value = {table_base_low, 4'd0};
            ADDRESS_TABLE_BASE_HI: read_value = {16'd0, table_base_high};
            ADDRESS_TABLE_SIZE: read_value = {19'd0, event_bits, 3'd0, device_bits};
            ADDRESS_WAY_LOCK: read_value = {28'd0, way_lock};
            ADDRESS_ECC_INJECT: read_value = {inject_armed, 9'd0, inject_bank, 2'd0, inject_second_flip, inject_first_flip,
                                              2'd0, inject_second_bit, 2'd0, inject_first_bit};
            ADDRESS_LOOKUPS: read_value = lookups;
            ADDRESS_HITS: read_value = hits;
            ADDRESS_MISSES: read_value = misses;
            ADDRESS_ECC_CORRECTED: read_value = corrected;
            ADDRESS_ECC_UNCORRECTABLE: read_value = uncorrectable;
            ADDRESS_DROPPED: read_value = dropped;
            ADDRESS_FAULTS: read_value = faults;
            ADDRESS_AXI_ERRORS: read_value = axi_errors;
            ADDRESS_ECC_RECORD: read_value = {32{ecc_record_valid}} & {1'b1, 1'b0, ecc_record_bank, ecc_record_set,
                                                                       ecc_record_way, 1'b0, ecc_record_dirty, 16'd0};
            ADDRESS_DROP_KEY_LO: read_value = {32{drop_record_valid}} & drop_record_key[31:0];
            ADDRESS_DROP_CAUSE: read_value = {32{drop_record_valid}} & {1'b1, 19'd0, drop_record_key[35:32], 5'd0,
                                                                        drop_record_cause};
            default: read_value = 32'd0;
        endcase
    end

    always @(posedge settings_clock) begin
        if (perform & ~held_write) begin
            core_rdata <= read_value;
        end
    end

endmodule
