// Miss and writeback engine

module itc_miss #(
    parameter MISS_DEPTH = 16
) (
    input  wire         clk,
    input  wire         gclk,
    output wire         clock_enable,
    input  wire         reset,

    input  wire [3:0]   c_miss,
    input  wire [143:0] c_key,
    input  wire [3:0]   c_epoch,

    input  wire [47:4]  table_base,
    // The steering checks the key range, so device_bits is not needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [4:0]   device_bits,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [4:0]   event_bits,
    input  wire [3:0]   way_lock,

    output reg          dlv_req,
    input  wire         dlv_grant,
    output reg          dlv_valid,
    output reg          dlv_drop,
    output reg  [2:0]   dlv_cause,
    output reg  [35:0]  dlv_key,
    output reg          dlv_epoch,
    output reg  [15:0]  dlv_lpi,
    output reg  [5:0]   dlv_collection,

    output reg          credit_merge,
    output reg          credit_free,

    output reg  [3:0]   fop_valid,
    input  wire [3:0]   fop_ready,
    output reg          fop_write,
    output reg  [7:0]   fop_set,
    output reg  [25:0]  fop_tag,
    output reg  [1:0]   fop_way,
    output wire [56:0]  fop_data,
    output wire         fop_plru,

    input  wire [3:0]   op_rsp_valid,
    input  wire [3:0]   op_rsp_owner,
    input  wire [3:0]   op_rsp_write,
    input  wire [911:0] op_rsp_data,
    input  wire [15:0]  op_rsp_match,
    input  wire [15:0]  op_rsp_valid_way,
    input  wire [15:0]  op_rsp_ue,
    input  wire [11:0]  op_rsp_plru,

    input  wire         cfill_valid,
    input  wire [35:0]  cfill_key,
    output reg          cfill_done,
    output reg          cfill_ok,
    output reg  [2:0]   cfill_cause,
    output reg          cfill_installed,
    output reg  [15:0]  cfill_lpi,
    output reg  [5:0]   cfill_collection,

    input  wire         cwr_valid,
    output wire         cwr_ready,
    input  wire [35:0]  cwr_key,
    input  wire         cwr_entry_valid,
    input  wire [15:0]  cwr_lpi,
    input  wire [5:0]   cwr_collection,
    output reg          cwr_done,
    output reg          cwr_error,

    input  wire [3:0]   lock_valid,
    input  wire [31:0]  lock_set,
    output reg  [3:0]   lock_busy,

    output reg          miss_busy,
    output reg          miss_event,
    output reg          axi_read_error,
    output reg          axi_write_error,

    output reg          axi_arvalid,
    input  wire         axi_arready,
    output reg  [4:0]   axi_arid,
    output wire [47:0]  axi_araddr,
    output wire [7:0]   axi_arlen,
    output wire [2:0]   axi_arsize,
    output wire [1:0]   axi_arburst,
    input  wire         axi_rvalid,
    output reg          axi_rready,
    input  wire [4:0]   axi_rid,
    // Only the valid bit, LPI and collection of a table entry are read.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0] axi_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    output reg          axi_awvalid,
    input  wire         axi_awready,
    output reg  [4:0]   axi_awid,
    output wire [47:0]  axi_awaddr,
    output wire [7:0]   axi_awlen,
    output wire [2:0]   axi_awsize,
    output wire [1:0]   axi_awburst,
    output reg          axi_wvalid,
    input  wire         axi_wready,
    output wire [127:0] axi_wdata,
    output wire [15:0]  axi_wstrb,
    output wire         axi_wlast,
    input  wire         axi_bvalid,
    output reg          axi_bready,
    input  wire [4:0]   axi_bid,
    input  wire [1:0]   axi_bresp
);

    localparam DEPTH = MISS_DEPTH;

    // Set and bank of a key
    function automatic [9:0] key_index;
        input [19:0] device;
        input [9:0]  event_low;
        begin
            key_index = device[19:10] ^ device[9:0] ^ event_low;
        end
    endfunction

    // One-hot selects of entry and slot fields
    function automatic [35:0] pick_key;
        input [36*DEPTH-1:0] keys;
        input [DEPTH-1:0]    select;
        integer position;
        begin
            pick_key = 36'd0;
            for (position = 0; position < DEPTH; position = position + 1) begin
                pick_key = pick_key | (keys[36*position +: 36] & {36{select[position]}});
            end
        end
    endfunction

    function automatic [15:0] pick_lpi;
        input [16*DEPTH-1:0] lpis;
        input [DEPTH-1:0]    select;
        integer position;
        begin
            pick_lpi = 16'd0;
            for (position = 0; position < DEPTH; position = position + 1) begin
                pick_lpi = pick_lpi | (lpis[16*position +: 16] & {16{select[position]}});
            end
        end
    endfunction

    function automatic [5:0] pick_collection;
        input [6*DEPTH-1:0] collections;
        input [DEPTH-1:0]   select;
        integer position;
        begin
            pick_collection = 6'd0;
            for (position = 0; position < DEPTH; position = position + 1) begin
                pick_collection = pick_collection | (collections[6*position +: 6] & {6{select[position]}});
            end
        end
    endfunction

    function automatic [4:0] encode;
        input [DEPTH-1:0] select;
        integer position;
        begin
            encode = 5'd0;
            for (position = 0; position < DEPTH; position = position + 1) begin
                if (select[position]) begin
                    encode = encode | position[4:0];
                end
            end
        end
    endfunction

    // Entry state
    wire [DEPTH-1:0]       entry_free;
    wire [DEPTH-1:0]       entry_match;
    wire [DEPTH-1:0]       entry_read_waiting;
    wire [DEPTH-1:0]       entry_fill_waiting;
    wire [DEPTH-1:0]       entry_deliverable;
    wire [DEPTH-1:0]       entry_deliverable_two;
    wire [DEPTH-1:0]       entry_even_waiting;
    wire [DEPTH-1:0]       entry_drained;
    wire [36*DEPTH-1:0]    entry_key;
    wire [16*DEPTH-1:0]    entry_lpi;
    wire [6*DEPTH-1:0]     entry_collection;
    wire [DEPTH-1:0]       entry_fault;
    wire [DEPTH-1:0]       entry_error;

    // Slot state
    wire [DEPTH-1:0]       slot_free;
    wire [DEPTH-1:0]       slot_ready;
    wire [DEPTH-1:0]       slot_write_conflict;
    wire [DEPTH-1:0]       slot_entry_conflict;
    wire [36*DEPTH-1:0]    slot_key;
    wire [DEPTH-1:0]       slot_command;
    wire [DEPTH-1:0]       slot_entry_valid;
    wire [16*DEPTH-1:0]    slot_lpi;
    wire [6*DEPTH-1:0]     slot_collection;

    // Select the missing lookup
    reg  [35:0] miss_key;
    reg         miss_epoch;

    genvar position;

    always @(*) begin : merge_misses
        integer bank;
        miss_key = 36'd0;
        miss_epoch = 1'b0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            miss_key = miss_key | (c_key[36*bank +: 36] & {36{c_miss[bank]}});
            miss_epoch = miss_epoch | (c_epoch[bank] & c_miss[bank]);
        end
    end

    wire miss_any = |c_miss;
    wire merge = miss_any & (|entry_match);

    reg        command_fill_pending;
    reg [35:0] command_fill_key;

    // Allocate the lowest free entry
    // The key goes into the free entry on every miss, so that the late merge decision only sets the state.
    wire [DEPTH-1:0] free_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_free (
        .request (entry_free),
        .grant   (free_grant)
    );

    wire        allocate_lookup = miss_any & ~(|entry_match);
    wire        allocate_command = command_fill_pending & ~miss_any;
    wire        allocate = allocate_lookup | allocate_command;
    wire        allocate_load = miss_any | command_fill_pending;
    wire [35:0] allocate_key = miss_key | (command_fill_key & {36{~miss_any}});

    // Wait for the newest pending write of the key
    wire       allocate_blocked = |slot_entry_conflict;
    wire [4:0] allocate_slot = encode(slot_entry_conflict);

    // Hold a command fill until the allocation port is free
    always @(posedge gclk) begin
        if (reset) begin
            command_fill_pending <= 1'b0;
        end else if (cfill_valid) begin
            command_fill_pending <= 1'b1;
        end else if (allocate_command) begin
            command_fill_pending <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (cfill_valid) begin
            command_fill_key <= cfill_key;
        end
    end

    // Track the command fill entry
    reg        command_fill_active;
    reg [4:0]  command_fill_entry;
    wire       command_fill_report;

    always @(posedge gclk) begin
        if (reset) begin
            command_fill_active <= 1'b0;
        end else if (allocate_command) begin
            command_fill_active <= 1'b1;
        end else if (command_fill_report) begin
            command_fill_active <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (allocate_command) begin
            command_fill_entry <= encode(free_grant);
        end
    end

    // Land write responses
    reg       write_response_valid;
    reg [4:0] write_response_id;
    reg [1:0] write_response_code;

    always @(posedge gclk) begin
        if (reset) begin
            write_response_valid <= 1'b0;
        end else begin
            write_response_valid <= axi_bvalid & axi_bready;
        end
    end

    always @(posedge gclk) begin
        if (axi_bvalid) begin
            write_response_id <= axi_bid;
            write_response_code <= axi_bresp;
        end
    end

    wire [DEPTH-1:0] write_select = {{(DEPTH-1){1'b0}}, write_response_valid} << write_response_id;

    // Land read data
    reg        read_response_valid;
    reg [4:0]  read_response_id;
    reg [1:0]  read_response_code;
    reg        read_response_last;
    reg        read_response_entry_valid;
    reg [15:0] read_response_lpi;
    reg [5:0]  read_response_collection;

    always @(posedge gclk) begin
        if (reset) begin
            read_response_valid <= 1'b0;
        end else begin
            read_response_valid <= axi_rvalid & axi_rready;
        end
    end

    always @(posedge gclk) begin
        if (axi_rvalid) begin
            read_response_id <= axi_rid;
            read_response_code <= axi_rresp;
            read_response_last <= axi_rlast;
            read_response_entry_valid <= axi_rdata[0];
            read_response_lpi <= axi_rdata[47:32];
            read_response_collection <= axi_rdata[21:16];
        end
    end

    wire        read_error = read_response_code != 2'd0 || !read_response_last;
    wire        read_fault = read_error || !read_response_entry_valid;
    // Decode the read ID
    // Compare rather than shift, so that the unknown ID before the first read decodes to nothing.
    wire [DEPTH-1:0] read_select;

    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_read_select
            assign read_select[position] = read_response_valid && read_response_id == position;
        end
    endgenerate

    // Stage the next table read
    wire [DEPTH-1:0] read_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_read (
        .request (entry_read_waiting),
        .grant   (read_grant)
    );

    reg        staged_read_valid;
    reg [4:0]  staged_read_entry;
    reg [35:0] staged_read_key;

    // Start a new entry's read at its allocation
    // When no older read waits, the new read goes straight to the address register if the stage is empty, else
    // into the stage. The stage refills in the cycle that it hands its read on, so reads can leave one a cycle.
    wire address_read_open = !axi_arvalid || axi_arready;
    wire read_stage_open = !staged_read_valid || address_read_open;
    wire read_waiting_any = entry_read_waiting != {DEPTH{1'b0}};
    wire read_pick = read_stage_open && read_waiting_any;
    wire read_start = read_stage_open && !read_waiting_any && allocate && !allocate_blocked;
    wire read_bypass = read_start && !staged_read_valid && address_read_open;
    wire read_direct = read_start && !read_bypass;

    always @(posedge gclk) begin
        if (reset) begin
            staged_read_valid <= 1'b0;
        end else if (read_pick || read_direct) begin
            staged_read_valid <= 1'b1;
        end else if (address_read_open) begin
            staged_read_valid <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (read_pick) begin
            staged_read_entry <= encode(read_grant);
            staged_read_key <= pick_key(entry_key, read_grant);
        end else if (read_direct) begin
            staged_read_entry <= encode(free_grant);
            staged_read_key <= allocate_key;
        end
    end

    // Present the read address
    wire [35:0] read_key = staged_read_valid ? staged_read_key : allocate_key;
    wire [47:4] read_address;
    reg  [47:4] read_address_held;

    itc_miss_address u_read_address (
        .key        (read_key),
        .table_base (table_base),
        .event_bits (event_bits),
        .address    (read_address)
    );

    always @(posedge gclk) begin
        if (reset) begin
            axi_arvalid <= 1'b0;
        end else if (address_read_open) begin
            axi_arvalid <= staged_read_valid || read_bypass;
        end
    end

    always @(posedge gclk) begin
        if (address_read_open && staged_read_valid) begin
            axi_arid <= staged_read_entry;
            read_address_held <= read_address;
        end else if (read_bypass) begin
            axi_arid <= encode(free_grant);
            read_address_held <= read_address;
        end
    end

    assign axi_araddr = {read_address_held, 4'd0};
    assign axi_arlen = 8'd0;
    assign axi_arsize = 3'd4;
    assign axi_arburst = 2'd1;

    // Find the bank and the fill of each entry
    wire [2*DEPTH-1:0] entry_bank;
    wire [DEPTH-1:0]   entry_startable;
    wire [DEPTH-1:0]   fill_end_select;
    wire [3:0]         fill_idle;
    wire [3:0]         fill_finish;
    wire [19:0]        fill_entry;

    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_bank_of
            assign entry_bank[2*position +: 2] = entry_key[36*position+26 +: 2] ^ entry_key[36*position+16 +: 2]
                                               ^ entry_key[36*position +: 2];
            assign entry_startable[position] = (entry_fill_waiting[position] | (read_select[position] & !read_fault))
                                               & fill_idle[entry_bank[2*position +: 2]];
            assign fill_end_select[position] = (fill_finish[0] && fill_entry[4:0] == position)
                                             || (fill_finish[1] && fill_entry[9:5] == position)
                                             || (fill_finish[2] && fill_entry[14:10] == position)
                                             || (fill_finish[3] && fill_entry[19:15] == position);
        end
    endgenerate

    // Start one fill a cycle, in a bank with no fill running
    // The op port carries one op a cycle, and a waiting fill write goes ahead of a new fill read.
    wire [3:0]  fill_write_request;
    wire        write_any = fill_write_request != 4'd0;
    wire [DEPTH-1:0] fill_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_fill (
        .request (entry_startable),
        .grant   (fill_grant)
    );

    wire        fill_begin = !write_any && entry_startable != {DEPTH{1'b0}};
    wire [35:0] fill_key = pick_key(entry_key, fill_grant);
    wire [9:0]  fill_key_index = key_index(fill_key[35:16], fill_key[9:0]);
    wire [3:0]  fill_start = {3'd0, fill_begin} << fill_key_index[1:0];
    wire [4:0]  fill_start_entry = encode(fill_grant);

    // Take the table entry from the read data
    // A fill can start in the cycle that its read data lands, before the entry holds the data.
    wire        fill_on_data = (fill_grant & read_select) != {DEPTH{1'b0}};
    wire [15:0] fill_start_lpi = fill_on_data ? read_response_lpi : pick_lpi(entry_lpi, fill_grant);
    wire [5:0]  fill_start_collection = fill_on_data ? read_response_collection
                                                     : pick_collection(entry_collection, fill_grant);

    // Give one waiting victim a slot
    wire [3:0] fill_slot_request;
    wire [3:0] victim_first;

    itc_miss_first #(
        .WIDTH (4)
    ) u_victim_slot (
        .request (fill_slot_request),
        .grant   (victim_first)
    );

    wire       slot_free_any = slot_free != {DEPTH{1'b0}};
    wire       command_take;
    wire [3:0] victim_grant = victim_first & {4{slot_free_any && !command_take}};
    wire       victim_take = victim_grant != 4'd0;

    // Give the op port to one fill write
    wire [3:0] write_grant;

    itc_miss_first #(
        .WIDTH (4)
    ) u_write (
        .request (fill_write_request),
        .grant   (write_grant)
    );

    // Build the bank fills
    wire [3:0]   fill_present;
    wire [3:0]   fill_install;
    wire [31:0]  fill_set;
    wire [103:0] fill_tag;
    wire [63:0]  fill_lpi;
    wire [23:0]  fill_collection;
    wire [7:0]   fill_way;
    wire [143:0] fill_victim_key;
    wire [63:0]  fill_victim_lpi;
    wire [23:0]  fill_victim_collection;

    generate
        for (position = 0; position < 4; position = position + 1) begin : g_fill
            itc_miss_fill #(
                .BANK (position)
            ) u_fill (
                .clk                (gclk),
                .reset              (reset),
                .start              (fill_start[position]),
                .start_entry        (fill_start_entry),
                .start_set          (fill_key_index[9:2]),
                .start_tag          (fill_key[35:10]),
                .start_lpi          (fill_start_lpi),
                .start_collection   (fill_start_collection),
                .response           (op_rsp_valid[position] & ~op_rsp_owner[position]),
                .response_write     (op_rsp_write[position]),
                .response_data      (op_rsp_data[228*position +: 228]),
                .response_match     (op_rsp_match[4*position +: 4]),
                .response_valid_way (op_rsp_valid_way[4*position +: 4]),
                .response_ue        (op_rsp_ue[4*position +: 4]),
                .response_plru      (op_rsp_plru[3*position +: 3]),
                .way_lock           (way_lock),
                .slot_grant         (victim_grant[position]),
                .write_grant        (write_grant[position]),
                .idle               (fill_idle[position]),
                .slot_request       (fill_slot_request[position]),
                .write_request      (fill_write_request[position]),
                .finish             (fill_finish[position]),
                .entry              (fill_entry[5*position +: 5]),
                .set                (fill_set[8*position +: 8]),
                .tag                (fill_tag[26*position +: 26]),
                .lpi                (fill_lpi[16*position +: 16]),
                .collection         (fill_collection[6*position +: 6]),
                .way                (fill_way[2*position +: 2]),
                .present            (fill_present[position]),
                .install            (fill_install[position]),
                .victim_key         (fill_victim_key[36*position +: 36]),
                .victim_lpi         (fill_victim_lpi[16*position +: 16]),
                .victim_collection  (fill_victim_collection[6*position +: 6])
            );
        end
    endgenerate

    // Select the fill that owns the op port or the slot
    reg [7:0]  port_set;
    reg [25:0] port_tag;
    reg [1:0]  port_way;
    reg [15:0] port_lpi;
    reg [5:0]  port_collection;
    reg [35:0] victim_key;
    reg [15:0] victim_lpi;
    reg [5:0]  victim_collection;
    reg [3:0]  command_fill_match;
    reg [15:0] command_fill_lpi;
    reg [5:0]  command_fill_collection;

    always @(*) begin : port_select
        integer bank;
        port_set = 8'd0;
        port_tag = 26'd0;
        port_way = 2'd0;
        port_lpi = 16'd0;
        port_collection = 6'd0;
        victim_key = 36'd0;
        victim_lpi = 16'd0;
        victim_collection = 6'd0;
        command_fill_lpi = 16'd0;
        command_fill_collection = 6'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            port_set = port_set | (fill_set[8*bank +: 8] & {8{write_grant[bank]}});
            port_tag = port_tag | (fill_tag[26*bank +: 26] & {26{write_grant[bank]}});
            port_way = port_way | (fill_way[2*bank +: 2] & {2{write_grant[bank]}});
            port_lpi = port_lpi | (fill_lpi[16*bank +: 16] & {16{write_grant[bank]}});
            port_collection = port_collection | (fill_collection[6*bank +: 6] & {6{write_grant[bank]}});
            victim_key = victim_key | (fill_victim_key[36*bank +: 36] & {36{victim_grant[bank]}});
            victim_lpi = victim_lpi | (fill_victim_lpi[16*bank +: 16] & {16{victim_grant[bank]}});
            victim_collection = victim_collection | (fill_victim_collection[6*bank +: 6] & {6{victim_grant[bank]}});
            command_fill_match[bank] = fill_finish[bank] && fill_entry[5*bank +: 5] == command_fill_entry;
            command_fill_lpi = command_fill_lpi | (fill_lpi[16*bank +: 16] & {16{command_fill_match[bank]}});
            command_fill_collection = command_fill_collection | (fill_collection[6*bank +: 6] & {6{command_fill_match[bank]}});
        end
    end

    // Drive the op port for one cycle per op
    always @(posedge gclk) begin
        if (reset) begin
            fop_valid <= 4'd0;
        end else if (write_any) begin
            fop_valid <= write_grant;
        end else begin
            fop_valid <= fill_start;
        end
    end

    always @(posedge gclk) begin
        if (write_any) begin
            fop_write <= 1'b1;
            fop_set <= port_set;
            fop_tag <= port_tag;
        end else if (fill_begin) begin
            fop_write <= 1'b0;
            fop_set <= fill_key_index[9:2];
            fop_tag <= fill_key[35:10];
        end
    end

    reg [15:0] fop_lpi;
    reg [5:0]  fop_collection;

    always @(posedge gclk) begin
        if (write_any) begin
            fop_way <= port_way;
            fop_lpi <= port_lpi;
            fop_collection <= port_collection;
        end
    end

    assign fop_data = {8'd0, 1'b1, fop_collection, fop_lpi, fop_tag};
    assign fop_plru = 1'b1;

    // Report the command fill
    wire command_fill_fault = read_response_valid && read_fault && command_fill_active
                              && read_response_id == command_fill_entry;
    wire command_fill_finish = command_fill_active && command_fill_match != 4'd0;

    assign command_fill_report = command_fill_fault || command_fill_finish;

    always @(posedge gclk) begin
        if (reset) begin
            cfill_done <= 1'b0;
        end else begin
            cfill_done <= command_fill_report;
        end
    end

    always @(posedge gclk) begin
        if (command_fill_report) begin
            cfill_ok <= !command_fill_fault;
            cfill_cause <= command_fill_fault ? {2'b01, read_error} : 3'd0;
            cfill_installed <= command_fill_finish && (command_fill_match & (fill_present | fill_install)) != 4'd0;
            cfill_lpi <= command_fill_lpi;
            cfill_collection <= command_fill_collection;
        end
    end

    // Deliver one waiter per grant
    // While a grant is still on its way to the entries, dlv_req asks for a second waiter, so the steering never
    // grants a delivery that has no waiter behind it. The request also rests for two cycles after an entry is
    // freed, because a delivery takes the steering's issue slot and would hold back the lookup that waits for
    // that credit.
    wire [DEPTH-1:0] deliver_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_deliver (
        .request (entry_deliverable),
        .grant   (deliver_grant)
    );

    reg             credit_recent;
    reg             delivery_granted;
    reg             delivery_pending;
    reg [DEPTH-1:0] delivery_select;
    reg             delivery_epoch;

    wire deliverable_any = entry_deliverable != {DEPTH{1'b0}};
    wire deliverable_several = entry_deliverable_two != {DEPTH{1'b0}}
                             || (entry_deliverable & ~deliver_grant) != {DEPTH{1'b0}};

    always @(posedge gclk) begin
        if (reset) begin
            credit_recent <= 1'b0;
            delivery_granted <= 1'b0;
            delivery_pending <= 1'b0;
            dlv_valid <= 1'b0;
            dlv_req <= 1'b0;
        end else begin
            credit_recent <= credit_free;
            delivery_granted <= dlv_grant;
            delivery_pending <= delivery_granted;
            dlv_valid <= delivery_pending;
            dlv_req <= !credit_free && !credit_recent
                       && ((dlv_grant || delivery_granted) ? deliverable_several : deliverable_any);
        end
    end

    always @(posedge gclk) begin
        if (delivery_granted) begin
            delivery_select <= deliver_grant;
            delivery_epoch <= (entry_even_waiting & deliver_grant) == {DEPTH{1'b0}};
        end
    end

    always @(posedge gclk) begin
        if (delivery_pending) begin
            dlv_drop <= (entry_fault & delivery_select) != {DEPTH{1'b0}};
            dlv_cause <= {2'b01, (entry_error & delivery_select) != {DEPTH{1'b0}}};
            dlv_key <= pick_key(entry_key, delivery_select);
            dlv_epoch <= delivery_epoch;
            dlv_lpi <= pick_lpi(entry_lpi, delivery_select);
            dlv_collection <= pick_collection(entry_collection, delivery_select);
        end
    end

    // Retire one drained entry a cycle
    wire [DEPTH-1:0] retire_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_retire (
        .request (entry_drained),
        .grant   (retire_grant)
    );

    // Build the entries
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_entry
            itc_miss_entry u_entry (
                .clk              (gclk),
                .reset            (reset),
                .load_key         (allocate_load & free_grant[position]),
                .allocate         (allocate & free_grant[position]),
                .allocate_key     (allocate_key),
                .allocate_lookup  (allocate_lookup),
                .allocate_epoch   (miss_epoch),
                .allocate_blocked (allocate_blocked),
                .allocate_slot    (allocate_slot),
                .search           (miss_any),
                .search_key       (miss_key),
                .search_epoch     (miss_epoch),
                .match            (entry_match[position]),
                .write_done       (write_response_valid),
                .write_slot       (write_response_id),
                .read_issue       ((read_pick & read_grant[position]) | (read_start & free_grant[position])),
                .read_return      (read_select[position]),
                .read_fault       (read_fault),
                .read_error       (read_error),
                .read_lpi         (read_response_lpi),
                .read_collection  (read_response_collection),
                .fill_start       (fill_begin & fill_grant[position]),
                .fill_end         (fill_end_select[position]),
                .deliver          (delivery_granted & deliver_grant[position]),
                .retire           (retire_grant[position]),
                .free             (entry_free[position]),
                .read_waiting     (entry_read_waiting[position]),
                .fill_waiting     (entry_fill_waiting[position]),
                .deliverable      (entry_deliverable[position]),
                .deliverable_two  (entry_deliverable_two[position]),
                .even_waiting     (entry_even_waiting[position]),
                .drained          (entry_drained[position]),
                .key              (entry_key[36*position +: 36]),
                .lpi              (entry_lpi[16*position +: 16]),
                .collection       (entry_collection[6*position +: 6]),
                .fault            (entry_fault[position]),
                .error            (entry_error[position])
            );
        end
    endgenerate

    // Allocate the lowest free slot to a victim, else to a command write
    wire [DEPTH-1:0] slot_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_slot (
        .request (slot_free),
        .grant   (slot_grant)
    );

    // Alternate the slots between victims and a waiting command write
    // Four bank fills can keep a victim waiting at every free slot, so a command write takes the next one after a
    // victim that went ahead of it.
    reg command_turn;

    always @(posedge gclk) begin
        if (reset) begin
            command_turn <= 1'b0;
        end else if (command_take) begin
            command_turn <= 1'b0;
        end else if (victim_take && cwr_valid) begin
            command_turn <= 1'b1;
        end
    end

    assign cwr_ready = slot_free_any && (fill_slot_request == 4'd0 || command_turn);
    assign command_take = cwr_valid && cwr_ready;

    wire        write_allocate = victim_take || command_take;
    wire [35:0] write_key = victim_take ? victim_key : cwr_key;
    wire        write_entry_valid = victim_take || cwr_entry_valid;
    wire [15:0] write_lpi = victim_take ? victim_lpi : cwr_lpi;
    wire [5:0]  write_collection = victim_take ? victim_collection : cwr_collection;

    // Order writes of one key behind the newest one pending
    wire       write_blocked = |slot_write_conflict;
    wire [4:0] write_predecessor = encode(slot_write_conflict);

    // Stage the next write
    wire [DEPTH-1:0] issue_grant;

    itc_miss_first #(
        .WIDTH (DEPTH)
    ) u_issue (
        .request (slot_ready),
        .grant   (issue_grant)
    );

    reg        staged_write_valid;
    reg [4:0]  staged_write_slot;
    reg [35:0] staged_write_key;
    reg        staged_write_entry_valid;
    reg [15:0] staged_write_lpi;
    reg [5:0]  staged_write_collection;
    reg        staged_address_sent;
    reg        staged_data_sent;

    wire address_write_open = !axi_awvalid || axi_awready;
    wire data_write_open = !axi_wvalid || axi_wready;
    wire address_write_take = address_write_open && staged_write_valid && !staged_address_sent;
    wire data_write_take = data_write_open && staged_write_valid && !staged_data_sent;
    wire address_done = staged_address_sent || address_write_take;
    wire data_done = staged_data_sent || data_write_take;
    wire write_pick = (!staged_write_valid || (address_done && data_done)) && slot_ready != {DEPTH{1'b0}};

    always @(posedge gclk) begin
        if (reset) begin
            staged_write_valid <= 1'b0;
        end else if (write_pick) begin
            staged_write_valid <= 1'b1;
        end else if (address_done && data_done) begin
            staged_write_valid <= 1'b0;
        end
    end

    always @(posedge gclk) begin
        if (write_pick) begin
            staged_address_sent <= 1'b0;
            staged_data_sent <= 1'b0;
        end else begin
            staged_address_sent <= address_done;
            staged_data_sent <= data_done;
        end
    end

    always @(posedge gclk) begin
        if (write_pick) begin
            staged_write_slot <= encode(issue_grant);
            staged_write_key <= pick_key(slot_key, issue_grant);
            staged_write_entry_valid <= (slot_entry_valid & issue_grant) != {DEPTH{1'b0}};
            staged_write_lpi <= pick_lpi(slot_lpi, issue_grant);
            staged_write_collection <= pick_collection(slot_collection, issue_grant);
        end
    end

    // Present the write address
    wire [47:4] write_address;
    reg  [47:4] write_address_held;

    itc_miss_address u_write_address (
        .key        (staged_write_key),
        .table_base (table_base),
        .event_bits (event_bits),
        .address    (write_address)
    );

    always @(posedge gclk) begin
        if (reset) begin
            axi_awvalid <= 1'b0;
        end else if (address_write_open) begin
            axi_awvalid <= address_write_take;
        end
    end

    always @(posedge gclk) begin
        if (address_write_take) begin
            axi_awid <= staged_write_slot;
            write_address_held <= write_address;
        end
    end

    assign axi_awaddr = {write_address_held, 4'd0};
    assign axi_awlen = 8'd0;
    assign axi_awsize = 3'd4;
    assign axi_awburst = 2'd1;

    // Present the table entry
    // An invalid entry is written as all zero, which is how DISCARD clears it.
    reg        write_data_valid;
    reg [15:0] write_data_lpi;
    reg [5:0]  write_data_collection;

    always @(posedge gclk) begin
        if (reset) begin
            axi_wvalid <= 1'b0;
        end else if (data_write_open) begin
            axi_wvalid <= data_write_take;
        end
    end

    always @(posedge gclk) begin
        if (data_write_take) begin
            write_data_valid <= staged_write_entry_valid;
            write_data_lpi <= staged_write_lpi & {16{staged_write_entry_valid}};
            write_data_collection <= staged_write_collection & {6{staged_write_entry_valid}};
        end
    end

    assign axi_wdata = {80'd0, write_data_lpi, 10'd0, write_data_collection, 15'd0, write_data_valid};
    assign axi_wstrb = 16'hffff;
    assign axi_wlast = 1'b1;

    // Build the slots
    generate
        for (position = 0; position < DEPTH; position = position + 1) begin : g_slot
            itc_miss_slot u_slot (
                .clk                 (gclk),
                .reset               (reset),
                .allocate            (write_allocate & slot_grant[position]),
                .allocate_key        (write_key),
                .allocate_command    (command_take),
                .allocate_valid      (write_entry_valid),
                .allocate_lpi        (write_lpi),
                .allocate_collection (write_collection),
                .allocate_blocked    (write_blocked),
                .allocate_slot       (write_predecessor),
                .write_allocate      (write_allocate),
                .write_key           (write_key),
                .write_conflict      (slot_write_conflict[position]),
                .entry_key           (allocate_key),
                .entry_conflict      (slot_entry_conflict[position]),
                .issue               (write_pick & issue_grant[position]),
                .complete            (write_select[position]),
                .write_done          (write_response_valid),
                .write_slot          (write_response_id),
                .free                (slot_free[position]),
                .ready               (slot_ready[position]),
                .key                 (slot_key[36*position +: 36]),
                .command             (slot_command[position]),
                .entry_valid         (slot_entry_valid[position]),
                .lpi                 (slot_lpi[16*position +: 16]),
                .collection          (slot_collection[6*position +: 6])
            );
        end
    endgenerate

    // Report write responses
    always @(posedge gclk) begin
        if (reset) begin
            cwr_done <= 1'b0;
            axi_write_error <= 1'b0;
        end else begin
            cwr_done <= write_response_valid && (slot_command & write_select) != {DEPTH{1'b0}};
            axi_write_error <= write_response_valid && write_response_code != 2'd0;
        end
    end

    always @(posedge gclk) begin
        if (write_response_valid) begin
            cwr_error <= write_response_code != 2'd0;
        end
    end

    // Report credits and events
    wire read_for_lookup = !(command_fill_active && encode(read_grant) == command_fill_entry);

    always @(posedge gclk) begin
        if (reset) begin
            credit_merge <= 1'b0;
            credit_free <= 1'b0;
            miss_event <= 1'b0;
            axi_read_error <= 1'b0;
        end else begin
            credit_merge <= merge;
            credit_free <= entry_drained != {DEPTH{1'b0}};
            miss_event <= (read_pick && read_for_lookup) || (read_start && allocate_lookup);
            axi_read_error <= read_response_valid && read_error;
        end
    end

    // Find entries and writes in locked sets
    reg [3:0] entry_locked;
    reg [3:0] slot_locked;
    reg [3:0] miss_locked;
    reg [9:0] entry_index;
    reg [9:0] slot_index_bits;
    reg [9:0] miss_index;

    integer item;

    always @(*) begin : set_lock_match
        integer bank;
        entry_locked = 4'd0;
        slot_locked = 4'd0;
        for (item = 0; item < DEPTH; item = item + 1) begin
            entry_index = key_index(entry_key[36*item+16 +: 20], entry_key[36*item +: 10]);
            slot_index_bits = key_index(slot_key[36*item+16 +: 20], slot_key[36*item +: 10]);
            for (bank = 0; bank < 4; bank = bank + 1) begin
                entry_locked[bank] = entry_locked[bank] | (!entry_free[item] && entry_index[1:0] == bank[1:0]
                                     && entry_index[9:2] == lock_set[8*bank +: 8]);
                slot_locked[bank] = slot_locked[bank] | (!slot_free[item] && slot_index_bits[1:0] == bank[1:0]
                                    && slot_index_bits[9:2] == lock_set[8*bank +: 8]);
            end
        end
    end

    always @(*) begin : arrival_lock_match
        integer bank;
        miss_locked = 4'd0;
        for (bank = 0; bank < 4; bank = bank + 1) begin
            miss_index = key_index(c_key[36*bank+16 +: 20], c_key[36*bank +: 10]);
            miss_locked[bank] = c_miss[bank] && miss_index == {lock_set[8*bank +: 8], bank[1:0]};
        end
    end

    always @(posedge gclk) begin
        if (reset) begin
            lock_busy <= 4'd0;
            miss_busy <= 1'b0;
        end else begin
            lock_busy <= lock_valid & (entry_locked | slot_locked | miss_locked);
            miss_busy <= ~&entry_free || ~&slot_free || command_fill_pending;
        end
    end

    // Answer every response from a flop that leaves reset high
    always @(posedge clk) begin
        if (reset) begin
            axi_rready <= 1'b0;
            axi_bready <= 1'b0;
        end else begin
            axi_rready <= 1'b1;
            axi_bready <= 1'b1;
        end
    end

    // Run the clock while anything is pending or arriving
    wire engine_active = ~&entry_free || ~&slot_free || command_fill_pending || fill_idle != 4'hf
                       || staged_read_valid || staged_write_valid || axi_arvalid || axi_awvalid || axi_wvalid
                       || read_response_valid || write_response_valid
                       || delivery_granted || delivery_pending || dlv_valid || dlv_req
                       || credit_merge || credit_free || miss_event || cfill_done || cwr_done
                       || axi_read_error || axi_write_error || miss_busy || lock_busy != 4'd0;

    assign clock_enable = miss_any || cfill_valid || cwr_valid || dlv_grant || engine_active;

    // Check the credit and ordering invariants
    always @(posedge gclk) begin
        if (!reset) begin
            assert ($onehot0(c_miss));
            assert ((fop_valid & ~fop_ready) == 4'd0);
            assert (!allocate || entry_free != {DEPTH{1'b0}});
            assert (!write_allocate || slot_free_any);
            assert (!delivery_granted || deliverable_any);
            assert ($onehot0(slot_entry_conflict));
            assert ($onehot0(slot_write_conflict));
            assert (!(cfill_valid && command_fill_pending));
        end
    end

endmodule
