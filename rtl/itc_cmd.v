// Command processor

module itc_cmd (
    input  wire         clk,
    input  wire         gclk,
    output wire         clock_enable,
    input  wire         reset,
    input  wire         walk_busy,

    input  wire         cmd_valid,
    output reg          cmd_ready,
    input  wire [255:0] cmd_data,
    output reg          cmd_done,
    output reg          cmd_error,

    input  wire [4:0]   device_bits,
    input  wire [4:0]   event_bits,

    output reg  [3:0]   lock_valid,
    output wire [31:0]  lock_set,
    input  wire [3:0]   lock_busy,

    output reg  [3:0]   cop_valid,
    input  wire [3:0]   cop_ready,
    output reg          cop_write,
    output wire [7:0]   cop_set,
    output wire [25:0]  cop_tag,
    output wire [1:0]   cop_way,
    output wire [56:0]  cop_data,
    output wire         cop_plru,

    input  wire [3:0]   op_rsp_valid,
    input  wire [3:0]   op_rsp_owner,
    input  wire [3:0]   op_rsp_write,
    input  wire [911:0] op_rsp_data,
    input  wire [15:0]  op_rsp_match,
    input  wire [15:0]  op_rsp_valid_way,
    input  wire [15:0]  op_rsp_ue,
    // Command reads leave the PLRU alone.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  op_rsp_plru,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          cfill_req,
    input  wire         cfill_grant,
    output reg          cfill_valid,
    output wire [35:0]  cfill_key,
    input  wire         cfill_done,
    input  wire         cfill_ok,
    input  wire         cfill_installed,
    input  wire [15:0]  cfill_lpi,
    // MOVI replaces the collection, and a failed fill needs no cause.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]   cfill_cause,
    input  wire [5:0]   cfill_collection,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg          cwr_valid,
    input  wire         cwr_ready,
    output reg  [35:0]  cwr_key,
    output reg          cwr_entry_valid,
    output reg  [15:0]  cwr_lpi,
    output reg  [5:0]   cwr_collection,
    input  wire         cwr_done,
    input  wire         cwr_error,

    output reg          ctab_write,
    output wire [5:0]   ctab_index,
    output wire         ctab_valid,
    output wire [15:0]  ctab_rdist,

    output reg          epoch_flip,
    input  wire         epoch_old_empty,

    output wire         cmd_busy
);

    localparam [7:0] OPCODE_MAPTI = 8'h01;
    localparam [7:0] OPCODE_MAPC = 8'h02;
    localparam [7:0] OPCODE_MOVI = 8'h03;
    localparam [7:0] OPCODE_DISCARD = 8'h04;
    localparam [7:0] OPCODE_INV = 8'h05;
    localparam [7:0] OPCODE_INVALL = 8'h06;
    localparam [7:0] OPCODE_SYNC = 8'h07;

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_LOCK_WAIT = 4'd1;
    localparam [3:0] STATE_DRAIN = 4'd2;
    localparam [3:0] STATE_READ = 4'd3;
    localparam [3:0] STATE_DECIDE = 4'd4;
    localparam [3:0] STATE_SELECT = 4'd5;
    localparam [3:0] STATE_HANDOFF = 4'd6;
    localparam [3:0] STATE_WRITE = 4'd7;
    localparam [3:0] STATE_FILL_REQUEST = 4'd8;
    localparam [3:0] STATE_FILL = 4'd9;
    localparam [3:0] STATE_RETIRE = 4'd10;
    localparam [3:0] STATE_MAPC = 4'd11;
    localparam [3:0] STATE_SYNC_FLIP = 4'd12;
    localparam [3:0] STATE_SYNC_WAIT = 4'd13;

    // Lookups that passed stage A before the bank copied the lock leave stage C and reach the miss buffer
    // within this many cycles, so lock_busy is read only after them.
    localparam [2:0] LOCK_WAIT_CYCLES = 3'd5;

    reg  [3:0] state;
    reg  [3:0] state_next;
    reg        finish;

    // Input register
    reg [82:0] command;
    reg        command_reserved;
    reg        command_full;

    wire accept = cmd_valid & cmd_ready;
    wire command_full_next = accept | (command_full & ~finish);

    always @(posedge clk) begin
        if (accept) begin
            command <= cmd_data[82:0];
            command_reserved <= |cmd_data[255:83];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            command_full <= 1'b0;
            cmd_ready <= 1'b0;
        end else begin
            command_full <= command_full_next;
            cmd_ready <= ~walk_busy & ~command_full_next;
        end
    end

    assign cmd_busy = command_full;
    assign clock_enable = command_full | cmd_done;

    // Command fields
    wire [7:0]  command_opcode = command[7:0];
    wire [19:0] command_device = command[27:8];
    wire [15:0] command_event = command[43:28];
    wire [15:0] command_lpi = command[59:44];
    wire [5:0]  command_collection = command[65:60];

    wire [35:0] command_key = {command_device, command_event};
    wire [9:0]  command_index = command_device[9:0] ^ command_device[19:10] ^ command_event[9:0];
    wire [1:0]  command_bank = command_index[1:0];
    wire [7:0]  command_set = command_index[9:2];
    wire [25:0] command_tag = {command_device, command_event[15:10]};

    wire [19:0] device_outside = {20{1'b1}} << device_bits;
    wire [15:0] event_outside = {16{1'b1}} << event_bits;
    wire        command_outside = (|(command_device & device_outside)) | (|(command_event & event_outside));

    // Decode
    wire is_mapti = command_opcode == OPCODE_MAPTI;
    wire is_mapc = command_opcode == OPCODE_MAPC;
    wire is_movi = command_opcode == OPCODE_MOVI;
    wire is_discard = command_opcode == OPCODE_DISCARD;
    wire is_inv = command_opcode == OPCODE_INV;
    wire is_invall = command_opcode == OPCODE_INVALL;
    wire is_sync = command_opcode == OPCODE_SYNC;
    wire is_known = is_mapti | is_mapc | is_movi | is_discard | is_inv | is_invall | is_sync;
    wire is_invalidate = is_inv | is_invall;

    assign cfill_key = command_key;
    assign ctab_index = command_collection;
    assign ctab_valid = command[82];
    assign ctab_rdist = command[81:66];

    // Engine registers
    reg [2:0]  lock_wait_count;
    reg [1:0]  bank;
    reg [7:0]  set;
    reg [1:0]  way;
    reg [3:0]  pending;
    reg        filled;
    reg        failed;
    reg [4:0]  outstanding_writes;

    reg [103:0] captured_tag;
    reg [63:0]  captured_lpi;
    reg [23:0]  captured_collection;
    reg [3:0]   captured_dirty;

    assign lock_set = {4{set}};
    assign cop_set = set;
    assign cop_tag = command_tag;
    assign cop_way = way;
    assign cop_plru = 1'b0;

    // Select the bank's response
    wire         response = op_rsp_valid[bank] & op_rsp_owner[bank];
    wire [227:0] response_data = op_rsp_data[228*bank +: 228];
    wire [3:0]   response_match = op_rsp_match[4*bank +: 4];
    wire [3:0]   response_valid = op_rsp_valid_way[4*bank +: 4];
    wire [3:0]   response_ue = op_rsp_ue[4*bank +: 4];

    // Pick the next way
    wire [1:0] first_way = pending[0] ? 2'd0 : pending[1] ? 2'd1 : pending[2] ? 2'd2 : 2'd3;

    wire [25:0] selected_tag = captured_tag[26*first_way +: 26];
    wire [15:0] selected_lpi = captured_lpi[16*first_way +: 16];
    wire [5:0]  selected_collection = captured_collection[6*first_way +: 6];
    wire        selected_dirty = captured_dirty[first_way];

    // Rebuild the victim key
    wire [19:0] selected_device = selected_tag[25:6];
    wire [9:0]  selected_event_low = {set, bank} ^ selected_device[9:0] ^ selected_device[19:10];
    wire [35:0] selected_key = {selected_device, selected_tag[5:0], selected_event_low};

    // Step the engine
    reg lock_start;
    reg lock_wait_start;
    reg read_start;
    reg handoff_start;
    reg write_start;
    reg fill_start;
    reg bank_advance;
    reg set_advance;
    reg reject;

    wire any_match = pending != 4'd0;
    wire write_through = is_mapti | is_discard | (is_movi & filled & ~any_match);

    always @(*) begin
        state_next = state;
        finish = 1'b0;
        reject = 1'b0;
        lock_start = 1'b0;
        lock_wait_start = 1'b0;
        read_start = 1'b0;
        handoff_start = 1'b0;
        write_start = 1'b0;
        fill_start = 1'b0;
        bank_advance = 1'b0;
        set_advance = 1'b0;

        case (state)
            STATE_IDLE: begin
                if (command_full) begin
                    if (command_reserved | ~is_known) begin
                        reject = 1'b1;
                        finish = 1'b1;
                    end else if (is_mapc) begin
                        state_next = STATE_MAPC;
                    end else if (is_sync) begin
                        state_next = STATE_SYNC_FLIP;
                    end else if (command_outside & ~is_invall) begin
                        reject = ~is_inv;
                        finish = 1'b1;
                    end else begin
                        lock_start = 1'b1;
                        lock_wait_start = 1'b1;
                        state_next = STATE_LOCK_WAIT;
                    end
                end
            end

            STATE_LOCK_WAIT: begin
                if (lock_wait_count == 3'd0) begin
                    state_next = STATE_DRAIN;
                end
            end

            STATE_DRAIN: begin
                if ((lock_busy & lock_valid) == 4'd0) begin
                    read_start = 1'b1;
                    state_next = STATE_READ;
                end
            end

            STATE_READ: begin
                if (response) begin
                    state_next = STATE_DECIDE;
                end
            end

            STATE_DECIDE: begin
                if (write_through) begin
                    handoff_start = 1'b1;
                    state_next = STATE_HANDOFF;
                end else if (is_movi & ~any_match) begin
                    fill_start = 1'b1;
                    state_next = STATE_FILL_REQUEST;
                end else begin
                    state_next = STATE_SELECT;
                end
            end

            STATE_SELECT: begin
                if (pending == 4'd0) begin
                    if (is_invall & (bank != 2'd3)) begin
                        bank_advance = 1'b1;
                        read_start = 1'b1;
                        state_next = STATE_READ;
                    end else begin
                        state_next = STATE_RETIRE;
                    end
                end else if (is_invalidate & selected_dirty) begin
                    handoff_start = 1'b1;
                    state_next = STATE_HANDOFF;
                end else begin
                    write_start = 1'b1;
                    state_next = STATE_WRITE;
                end
            end

            STATE_HANDOFF: begin
                if (cwr_ready) begin
                    if (is_invalidate) begin
                        write_start = 1'b1;
                        state_next = STATE_WRITE;
                    end else begin
                        state_next = STATE_SELECT;
                    end
                end
            end

            STATE_WRITE: begin
                if (response) begin
                    state_next = STATE_SELECT;
                end
            end

            STATE_FILL_REQUEST: begin
                if (cfill_grant) begin
                    state_next = STATE_FILL;
                end
            end

            STATE_FILL: begin
                if (cfill_done) begin
                    if (~cfill_ok) begin
                        state_next = STATE_RETIRE;
                    end else if (cfill_installed) begin
                        lock_wait_start = 1'b1;
                        state_next = STATE_LOCK_WAIT;
                    end else begin
                        handoff_start = 1'b1;
                        state_next = STATE_HANDOFF;
                    end
                end
            end

            STATE_RETIRE: begin
                if (outstanding_writes == 5'd0) begin
                    if (is_invall & (set != 8'd255)) begin
                        set_advance = 1'b1;
                        lock_wait_start = 1'b1;
                        state_next = STATE_LOCK_WAIT;
                    end else begin
                        finish = 1'b1;
                    end
                end
            end

            STATE_MAPC: begin
                finish = 1'b1;
            end

            STATE_SYNC_FLIP: begin
                state_next = STATE_SYNC_WAIT;
            end

            STATE_SYNC_WAIT: begin
                if (epoch_old_empty) begin
                    finish = 1'b1;
                end
            end

            default: begin
                state_next = STATE_IDLE;
            end
        endcase

        if (finish) begin
            state_next = STATE_IDLE;
        end
    end

    always @(posedge gclk) begin
        if (reset) begin
            state <= STATE_IDLE;
        end else begin
            state <= state_next;
        end
    end

    // Lock the set
    always @(posedge gclk) begin
        if (reset) begin
            lock_valid <= 4'd0;
        end else if (lock_start) begin
            lock_valid <= is_invall ? 4'b1111 : 4'b0001 << command_bank;
        end else if (finish) begin
            lock_valid <= 4'd0;
        end
    end

    always @(posedge gclk) begin
        if (lock_start) begin
            set <= is_invall ? 8'd0 : command_set;
        end else if (set_advance) begin
            set <= set + 8'd1;
        end
    end

    always @(posedge gclk) begin
        if (reset) begin
            bank <= 2'd0;
        end else if (lock_start) begin
            bank <= is_invall ? 2'd0 : command_bank;
        end else if (set_advance) begin
            bank <= 2'd0;
        end else if (bank_advance) begin
            bank <= bank + 2'd1;
        end
    end

    always @(posedge gclk) begin
        if (lock_wait_start) begin
            lock_wait_count <= LOCK_WAIT_CYCLES - 3'd1;
        end else if (lock_wait_count != 3'd0) begin
            lock_wait_count <= lock_wait_count - 3'd1;
        end
    end

    // Issue bank operations
    wire [1:0] read_bank = bank + {1'b0, bank_advance};

    always @(posedge gclk) begin
        if (reset) begin
            cop_valid <= 4'd0;
        end else if (read_start) begin
            cop_valid <= 4'b0001 << read_bank;
        end else if (write_start) begin
            cop_valid <= 4'b0001 << bank;
        end else begin
            cop_valid <= cop_valid & ~cop_ready;
        end
    end

    always @(posedge gclk) begin
        if (read_start) begin
            cop_write <= 1'b0;
        end else if (write_start) begin
            cop_write <= 1'b1;
        end
    end

    // Form the way word
    reg        write_dirty;
    reg [48:0] write_entry;

    assign cop_data = {5'd0, {3{write_dirty}}, write_entry};

    always @(posedge gclk) begin
        if (write_start) begin
            way <= first_way;
            write_dirty <= is_movi;
            if (is_mapti) begin
                write_entry <= {1'b1, command_collection, command_lpi, command_tag};
            end else if (is_movi) begin
                write_entry <= {1'b1, command_collection, selected_lpi, command_tag};
            end else begin
                write_entry <= 49'd0;
            end
        end
    end

    // Capture the set
    integer index;

    always @(posedge gclk) begin
        if (state == STATE_READ && response) begin
            for (index = 0; index < 4; index = index + 1) begin
                captured_tag[26*index +: 26] <= response_data[57*index +: 26];
                captured_lpi[16*index +: 16] <= response_data[57*index+26 +: 16];
                captured_collection[6*index +: 6] <= response_data[57*index+42 +: 6];
                captured_dirty[index] <= response_valid[index]
                    & ((response_data[57*index+49] & response_data[57*index+50])
                     | (response_data[57*index+49] & response_data[57*index+51])
                     | (response_data[57*index+50] & response_data[57*index+51]));
            end
        end
    end

    // Track ways to write
    // INVALL also clears ways with an uncorrectable error, which a lookup can never hit.
    always @(posedge gclk) begin
        if (state == STATE_READ && response) begin
            pending <= is_invall ? response_valid | response_ue : response_match;
        end else if (state == STATE_WRITE && response) begin
            pending <= pending & ~(4'b0001 << way);
        end
    end

    // Hand over writes
    always @(posedge gclk) begin
        if (reset) begin
            cwr_valid <= 1'b0;
        end else if (handoff_start) begin
            cwr_valid <= 1'b1;
        end else if (cwr_ready) begin
            cwr_valid <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (handoff_start) begin
            cwr_key <= is_invall ? selected_key : command_key;
            cwr_entry_valid <= ~is_discard;
            cwr_collection <= is_discard ? 6'd0 : is_invalidate ? selected_collection : command_collection;
        end
    end

    // Keep the LPI that the fill read, because MOVI writes it through when no way could take the key.
    always @(posedge gclk) begin
        if (cfill_done) begin
            cwr_lpi <= cfill_lpi;
        end else if (handoff_start & ~is_movi) begin
            cwr_lpi <= is_discard ? 16'd0 : is_invalidate ? selected_lpi : command_lpi;
        end
    end

    // Count writes until their responses
    wire [4:0] writes_issued = {4'd0, cwr_valid & cwr_ready};
    wire [4:0] writes_retired = {4'd0, cwr_done};

    always @(posedge gclk) begin
        if (reset) begin
            outstanding_writes <= 5'd0;
        end else begin
            outstanding_writes <= outstanding_writes + writes_issued - writes_retired;
        end
    end

    // Fill an uncached key for MOVI
    always @(posedge gclk) begin
        if (reset) begin
            cfill_req <= 1'b0;
            cfill_valid <= 1'b0;
        end else begin
            cfill_req <= fill_start | (cfill_req & ~cfill_grant);
            cfill_valid <= cfill_req & cfill_grant;
        end
    end

    always @(posedge gclk) begin
        if (lock_start) begin
            filled <= 1'b0;
        end else if (cfill_done) begin
            filled <= 1'b1;
        end
    end

    // Collect errors
    always @(posedge gclk) begin
        if (reset | finish) begin
            failed <= 1'b0;
        end else if ((cwr_done & cwr_error) | (cfill_done & ~cfill_ok)) begin
            failed <= 1'b1;
        end
    end

    // Start MAPC and SYNC
    always @(posedge gclk) begin
        if (reset) begin
            ctab_write <= 1'b0;
            epoch_flip <= 1'b0;
        end else begin
            ctab_write <= state_next == STATE_MAPC;
            epoch_flip <= state_next == STATE_SYNC_FLIP;
        end
    end

    // Complete in order
    always @(posedge gclk) begin
        if (reset) begin
            cmd_done <= 1'b0;
            cmd_error <= 1'b0;
        end else begin
            cmd_done <= finish;
            cmd_error <= finish & (failed | reject);
        end
    end

    // Check the handshakes
    always @(posedge gclk) begin
        if (!reset) begin
            assert (!accept || !command_full);
            assert (!cwr_done || outstanding_writes != 5'd0 || (cwr_valid && cwr_ready));
            assert ((op_rsp_valid & op_rsp_owner & ~(4'b0001 << bank)) == 4'd0);
            assert (!response || state == STATE_READ || state == STATE_WRITE);
            assert (!response || op_rsp_write[bank] == (state == STATE_WRITE));
            assert (!cfill_done || state == STATE_FILL);
            assert (!cfill_grant || state == STATE_FILL_REQUEST);
        end
    end

endmodule
