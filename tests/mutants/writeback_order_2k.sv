// Writeback slots never wait, release 3.0

`define MISS(path) dut.u_miss.path
`define COMMAND(path) dut.u_cmd.path
`define FILL(bank, path) dut.u_miss.g_fill[bank].u_fill.path
`define BANK(bank, path) dut.g_bank[bank].u_bank.path

module writeback_order_2k (
    input  wire         rst_n,
    input  wire         clk_mgmt,
    input  wire         rst_mgmt_n,
    input  wire         in_valid,
    input  wire [19:0]  in_device_id,
    input  wire [15:0]  in_event_id,
    input  wire         cmd_valid,
    input  wire [255:0] cmd_data,
    input  wire         out_ready,
    input  wire         axi_arready,
    input  wire         read_offer,
    input  wire [4:0]   read_offer_id,
    input  wire [127:0] axi_rdata,
    input  wire [1:0]   axi_rresp,
    input  wire         axi_rlast,
    input  wire         axi_awready,
    input  wire         axi_wready,
    input  wire         write_offer,
    input  wire [4:0]   write_offer_id,
    input  wire [1:0]   axi_bresp,
    input  wire         mgmt_req,
    input  wire         mgmt_we,
    input  wire [11:0]  mgmt_addr,
    input  wire [31:0]  mgmt_wdata,
    input  wire [7:0]   scan_in
);

    localparam DEPTH = 24;

    localparam [1:0] SLOT_FREE = 2'd0;
    localparam [1:0] SLOT_BLOCKED = 2'd1;
    localparam [1:0] SLOT_ISSUED = 2'd3;

    localparam [2:0] ENTRY_FREE = 3'd0;
    localparam [2:0] ENTRY_READING = 3'd3;
    localparam [2:0] ENTRY_FILLING = 3'd5;
    localparam [2:0] ENTRY_DRAINING = 3'd6;

    localparam [2:0] FILL_IDLE = 3'd0;
    localparam [2:0] FILL_READ = 3'd1;
    localparam [2:0] FILL_CHOSEN = 3'd2;
    localparam [2:0] FILL_QUEUED = 3'd3;
    localparam [2:0] FILL_WRITE = 3'd4;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] LOCK_WAIT = 4'd1;
    localparam [3:0] DRAIN = 4'd2;
    localparam [3:0] READ = 4'd3;
    localparam [3:0] DECIDE = 4'd4;
    localparam [3:0] SELECT = 4'd5;
    localparam [3:0] HANDOFF = 4'd6;
    localparam [3:0] WRITE = 4'd7;
    localparam [3:0] FILL_REQUEST = 4'd8;
    localparam [3:0] FILL = 4'd9;
    localparam [3:0] RETIRE = 4'd10;

    function automatic [8:0] index_of(input [35:0] key);
        index_of = key[34:26] ^ key[24:16] ^ key[8:0];
    endfunction

    function automatic majority(input [2:0] copies);
        majority = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);
    endfunction

    function automatic at_most_one(input [31:0] bits);
        reg seen;
        reg twice;
        begin
            seen = 1'b0;
            twice = 1'b0;
            for (int position = 0; position < 32; position++) begin
                twice = twice | (seen & bits[position]);
                seen = seen | bits[position];
            end
            at_most_one = !twice;
        end
    endfunction

    // Run the core clock on every step and hold scan off
    wire clk;
    wire scan_en = 1'b0;

    clock_step u_clock (
        .clk (clk)
    );

    // Answer only reads and writes that are outstanding, once each
    wire        axi_rvalid;
    wire [4:0]  axi_rid = read_offer_id;
    wire        axi_bvalid;
    wire [4:0]  axi_bid = write_offer_id;

    itc dut (
        .*,
        .in_ready (), .cmd_ready (), .cmd_done (), .cmd_error (), .out_valid (), .out_lpi (), .out_rdist (),
        .axi_arvalid (), .axi_arid (), .axi_araddr (), .axi_arlen (), .axi_arsize (), .axi_arburst (), .axi_rready (),
        .axi_awvalid (), .axi_awid (), .axi_awaddr (), .axi_awlen (), .axi_awsize (), .axi_awburst (), .axi_wvalid (),
        .axi_wdata (), .axi_wstrb (), .axi_wlast (), .axi_bready (), .mgmt_ack (), .mgmt_rdata (), .scan_out ()
    );

    // Watch one key, chosen freely and held
    (* anyconst *) wire [35:0] watched_key;

    wire [8:0]  watched_index = index_of(watched_key);
    wire [1:0]  watched_bank = watched_index[1:0];
    wire [6:0]  watched_set = watched_index[8:2];
    wire [26:0] watched_tag = watched_key[35:9];

    // Collect the slots and entries
    wire [DEPTH-1:0] slot_busy;
    wire [DEPTH-1:0] slot_watched;
    wire [DEPTH-1:0] slot_in_set;
    wire [DEPTH-1:0] slot_command;
    wire [DEPTH-1:0] slot_issued;
    wire [DEPTH-1:0] entry_busy;
    wire [DEPTH-1:0] entry_in_set;
    wire [DEPTH-1:0] entry_reading;
    wire [DEPTH-1:0] entry_draining;
    wire [DEPTH-1:0] entry_filling;
    wire [35:0]      entry_key [DEPTH];
    wire [4:0]       command_slot_count [DEPTH+1];

    assign command_slot_count[0] = 5'd0;

    for (genvar item = 0; item < DEPTH; item++) begin : g_item
        wire [1:0]  state = `MISS(g_slot[item].u_slot.state);
        wire [35:0] key = `MISS(g_slot[item].u_slot.key);
        wire [2:0]  entry_state = `MISS(g_entry[item].u_entry.state);

        assign slot_busy[item] = state != SLOT_FREE;
        assign slot_watched[item] = slot_busy[item] && key == watched_key;
        assign slot_in_set[item] = slot_busy[item] && index_of(key) == watched_index;
        assign slot_command[item] = slot_busy[item] && `MISS(g_slot[item].u_slot.command);
        assign slot_issued[item] = state == SLOT_ISSUED;
        assign command_slot_count[item+1] = command_slot_count[item] + {4'd0, slot_command[item]};

        assign entry_key[item] = `MISS(g_entry[item].u_entry.key);
        assign entry_busy[item] = entry_state != ENTRY_FREE;
        assign entry_in_set[item] = entry_busy[item] && index_of(entry_key[item]) == watched_index;
        assign entry_reading[item] = entry_state == ENTRY_READING;
        assign entry_draining[item] = entry_state == ENTRY_DRAINING;
        assign entry_filling[item] = entry_state == ENTRY_FILLING;
    end

    assign axi_rvalid = read_offer && read_offer_id < DEPTH && entry_reading[read_offer_id]
                        && !(`MISS(read_response_valid) && `MISS(read_response_id) == read_offer_id);
    assign axi_bvalid = write_offer && write_offer_id < DEPTH && slot_issued[write_offer_id]
                        && !(`MISS(write_response_valid) && `MISS(write_response_id) == write_offer_id);

    // Take the fill and the bank of the watched key
    wire [2:0]   fill_state_of [4];
    wire [6:0]   fill_set_of [4];
    wire [26:0]  fill_tag_of [4];
    wire [1:0]   fill_way_of [4];
    wire         fill_dirty_of [4];
    wire         fill_install_of [4];
    wire         fill_present_of [4];
    wire [26:0]  fill_victim_tag_of [4];
    wire [4:0]   fill_entry_of [4];
    wire [15:0]  fill_lpi_of [4];
    wire [5:0]   fill_collection_of [4];
    wire [63:0]  word_of [4][4];
    wire [63:0]  read_word_of [4][4];
    wire         fop_valid_of [4];
    wire         cop_valid_of [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank_of
        assign fill_state_of[bank] = `FILL(bank, state);
        assign fill_set_of[bank] = `FILL(bank, set);
        assign fill_tag_of[bank] = `FILL(bank, tag);
        assign fill_way_of[bank] = `FILL(bank, way);
        assign fill_dirty_of[bank] = `FILL(bank, dirty);
        assign fill_install_of[bank] = `FILL(bank, install);
        assign fill_present_of[bank] = `FILL(bank, present);
        assign fill_victim_tag_of[bank] = `FILL(bank, victim_key[35:9]);
        assign fill_entry_of[bank] = `FILL(bank, entry);
        assign fill_lpi_of[bank] = `FILL(bank, lpi);
        assign fill_collection_of[bank] = `FILL(bank, collection);
        assign fop_valid_of[bank] = `MISS(fop_valid[bank]);
        assign cop_valid_of[bank] = `COMMAND(cop_valid[bank]);

        for (genvar way = 0; way < 4; way++) begin : g_way_of
            assign word_of[bank][way] = `BANK(bank, g_way[way].u_way.g_macro.u_macro.watched_word);
            assign read_word_of[bank][way] = `BANK(bank, g_way[way].u_way.g_macro.u_macro.rd_out);
        end
    end

    wire [2:0]  fill_state = fill_state_of[watched_bank];
    wire [6:0]  fill_set = fill_set_of[watched_bank];
    wire [26:0] fill_tag = fill_tag_of[watched_bank];
    wire [1:0]  fill_way = fill_way_of[watched_bank];
    wire        fill_dirty = fill_dirty_of[watched_bank];
    wire        fill_install = fill_install_of[watched_bank];
    wire        fill_present = fill_present_of[watched_bank];
    wire [26:0] fill_victim_tag = fill_victim_tag_of[watched_bank];
    wire [4:0]  fill_entry = fill_entry_of[watched_bank];
    wire [56:0] fill_word = {4'd0, fill_tag[0], 3'd0, 1'b1, fill_collection_of[watched_bank], fill_lpi_of[watched_bank],
                             fill_tag[26:1]};
    wire        fill_on_set = fill_state != FILL_IDLE && fill_set == watched_set;

    // Bank pipeline of the watched bank
    wire           fill_op_full;
    wire           fill_op_write;
    wire [6:0]     fill_op_set;
    wire [26:0]    fill_op_tag;
    wire [1:0]     fill_op_way;
    wire [56:0]    fill_op_data;
    wire           command_op_full;
    wire           command_op_write;
    wire [6:0]     command_op_set;
    wire [26:0]    command_op_tag;
    wire [1:0]     command_op_way;
    wire [56:0]    command_op_data;
    wire           request_lookup;
    wire           request_fault;
    wire           request_op;
    wire           request_owner;
    wire           request_write;
    wire [6:0]     request_set;
    wire [26:0]    request_tag;
    wire [1:0]     request_way;
    wire [56:0]    request_data;
    wire           lock_copy_valid;
    wire [6:0]     lock_copy_set;
    wire           read_lookup;
    wire           read_op_read;
    wire           read_op_write;
    wire           read_owner;
    wire [6:0]     read_set;
    wire [26:0]    read_tag;
    wire [1:0]     read_way;
    wire           check_lookup;
    wire           check_op_read;
    wire           check_op_write;
    wire           check_owner;
    wire [6:0]     check_set;
    wire [26:0]    check_tag;
    wire [1:0]     check_way;
    wire [227:0]   check_data;
    wire [23:0]    check_syndrome;
    wire [3:0]     check_parity;
    wire           response_valid;
    wire           response_owner;
    wire           response_write;
    wire [6:0]     response_set;
    wire [227:0]   response_data;
    wire [3:0]     response_match;
    wire [3:0]     response_valid_way;
    wire [3:0]     response_broken;
    wire           c_miss;
    wire [35:0]    c_key;

    `define PIPELINE(bank) {`BANK(bank, fill_op_full), `BANK(bank, fill_op_write), `BANK(bank, fill_op_set), \
        `BANK(bank, fill_op_tag), `BANK(bank, fill_op_way), `BANK(bank, fill_op_data), `BANK(bank, command_op_full), \
        `BANK(bank, command_op_write), `BANK(bank, command_op_set), `BANK(bank, command_op_tag), \
        `BANK(bank, command_op_way), `BANK(bank, command_op_data), `BANK(bank, request_lookup), \
        `BANK(bank, request_fault), `BANK(bank, request_op), `BANK(bank, request_owner), `BANK(bank, request_write), \
        `BANK(bank, request_set), `BANK(bank, request_tag), `BANK(bank, request_way), `BANK(bank, request_data), \
        `BANK(bank, lock_copy_valid), `BANK(bank, lock_copy_set), `BANK(bank, read_lookup), \
        `BANK(bank, read_op_read), `BANK(bank, read_op_write), `BANK(bank, read_owner), `BANK(bank, read_set), \
        `BANK(bank, read_tag), `BANK(bank, read_way), `BANK(bank, check_lookup), `BANK(bank, check_op_read), \
        `BANK(bank, check_op_write), `BANK(bank, check_owner), `BANK(bank, check_set), `BANK(bank, check_tag), \
        `BANK(bank, check_way), `BANK(bank, check_data), `BANK(bank, check_syndrome), `BANK(bank, check_parity), \
        `BANK(bank, op_rsp_valid), `BANK(bank, op_rsp_owner), `BANK(bank, op_rsp_write), `BANK(bank, c_set), \
        `BANK(bank, op_rsp_data), `BANK(bank, op_rsp_match), `BANK(bank, op_rsp_valid_way), `BANK(bank, op_rsp_ue), \
        `BANK(bank, c_miss), `BANK(bank, c_key)}

    wire [$bits({fill_op_full, fill_op_write, fill_op_set, fill_op_tag, fill_op_way, fill_op_data, command_op_full,
        command_op_write, command_op_set, command_op_tag, command_op_way, command_op_data, request_lookup,
        request_fault, request_op, request_owner, request_write, request_set, request_tag, request_way,
        request_data, lock_copy_valid, lock_copy_set, read_lookup, read_op_read, read_op_write, read_owner,
        read_set, read_tag, read_way, check_lookup, check_op_read, check_op_write, check_owner, check_set,
        check_tag, check_way, check_data, check_syndrome, check_parity, response_valid, response_owner,
        response_write, response_set, response_data, response_match, response_valid_way, response_broken,
        c_miss, c_key})-1:0] pipeline_of [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_pipeline_of
        assign pipeline_of[bank] = `PIPELINE(bank);
    end

    assign {fill_op_full, fill_op_write, fill_op_set, fill_op_tag, fill_op_way, fill_op_data, command_op_full,
        command_op_write, command_op_set, command_op_tag, command_op_way, command_op_data, request_lookup,
        request_fault, request_op, request_owner, request_write, request_set, request_tag, request_way,
        request_data, lock_copy_valid, lock_copy_set, read_lookup, read_op_read, read_op_write, read_owner,
        read_set, read_tag, read_way, check_lookup, check_op_read, check_op_write, check_owner, check_set,
        check_tag, check_way, check_data, check_syndrome, check_parity, response_valid, response_owner,
        response_write, response_set, response_data, response_match, response_valid_way, response_broken,
        c_miss, c_key} = pipeline_of[watched_bank];

    // Decode the watched words
    wire [56:0] word_data [4];
    wire [5:0]  word_syndrome [4];
    wire        word_parity [4];
    wire [56:0] stored [4];
    wire [26:0] stored_tag [4];
    wire [3:0]  stored_broken;
    wire [3:0]  stored_valid;
    wire [3:0]  stored_dirty;
    wire [3:0]  stored_watched;
    wire [3:0]  stored_watched_dirty;
    wire [3:0]  stored_fill_tag;
    wire [3:0]  stored_command_tag;
    wire [3:0]  rd_equal;
    wire [3:0]  check_equal;
    wire [3:0]  response_equal;

    for (genvar way = 0; way < 4; way++) begin : g_word
        wire single;

        itc_ecc_check u_check (
            .word     (word_of[watched_bank][way]),
            .data     (word_data[way]),
            .syndrome (word_syndrome[way]),
            .parity   (word_parity[way])
        );

        itc_ecc_correct u_correct (
            .data         (word_data[way]),
            .syndrome     (word_syndrome[way]),
            .parity       (word_parity[way]),
            .corrected    (stored[way]),
            .single_error (single),
            .double_error (stored_broken[way])
        );

        // Take tag bit 0 (event bit 9) from data bit 52, as the bank does
        assign stored_tag[way] = {stored[way][25:0], stored[way][52]};
        assign stored_valid[way] = stored[way][48] && !stored_broken[way];
        assign stored_dirty[way] = stored_valid[way] && majority(stored[way][51:49]);
        assign stored_watched[way] = stored_valid[way] && stored_tag[way] == watched_tag;
        assign stored_watched_dirty[way] = stored_watched[way] && stored_dirty[way];
        assign stored_fill_tag[way] = stored_valid[way] && stored_tag[way] == fill_tag;
        assign stored_command_tag[way] = stored_valid[way] && stored_tag[way] == `COMMAND(command_tag);

        assign rd_equal[way] = read_word_of[watched_bank][way] == word_of[watched_bank][way];
        assign check_equal[way] = check_data[57*way +: 57] == word_data[way]
                                  && check_syndrome[6*way +: 6] == word_syndrome[way]
                                  && check_parity[way] == word_parity[way];
        assign response_equal[way] = response_data[57*way +: 57] == stored[way]
                                     && response_valid_way[way] == stored_valid[way]
                                     && response_broken[way] == stored_broken[way];
    end

    // A way holds a written word, or a word that an injection made uncorrectable
    function automatic holds(input [56:0] word, input [56:0] data, input broken);
        holds = broken || word == data;
    endfunction

    // Command processor
    wire [3:0]  command_state = `COMMAND(state);
    wire [1:0]  command_bank = `COMMAND(bank);
    wire [6:0]  command_set = `COMMAND(set);
    wire [1:0]  command_way = `COMMAND(way);
    wire [3:0]  pending = `COMMAND(pending);
    wire [3:0]  lock_valid = `COMMAND(lock_valid);
    wire [2:0]  lock_wait_count = `COMMAND(lock_wait_count);
    wire [4:0]  outstanding_writes = `COMMAND(outstanding_writes);
    wire        is_invall = `COMMAND(is_invall);
    wire        is_invalidate = `COMMAND(is_invalidate);
    wire        is_movi = `COMMAND(is_movi);
    wire [56:0] command_word = `COMMAND(cop_data);
    wire [1:0]  first_way = `COMMAND(first_way);

    wire locked_state = command_state == LOCK_WAIT || command_state == DRAIN || command_state == READ
                        || command_state == DECIDE || command_state == SELECT || command_state == HANDOFF
                        || command_state == WRITE || command_state == FILL_REQUEST || command_state == FILL
                        || command_state == RETIRE;
    wire drained_state = locked_state && command_state != LOCK_WAIT && command_state != DRAIN;
    wire captured_state = drained_state && command_state != READ && command_state != FILL_REQUEST
                          && command_state != FILL;
    wire locks_watched = lock_valid[watched_bank] && command_set == watched_set;
    wire on_watched = command_bank == watched_bank && command_set == watched_set;
    wire lock_copied = lock_copy_valid == lock_valid[watched_bank] && lock_copy_set == command_set;
    wire concerns_watched = is_invall || `COMMAND(command_key) == watched_key;

    // Locate the fill op and the command op in the watched bank
    wire [5:0] fill_at;
    wire [5:0] command_at;

    assign fill_at[0] = fop_valid_of[watched_bank];
    assign fill_at[1] = fill_op_full;
    assign fill_at[2] = request_op && !request_owner;
    assign fill_at[3] = (read_op_read || read_op_write) && !read_owner;
    assign fill_at[4] = (check_op_read || check_op_write) && !check_owner;
    assign fill_at[5] = response_valid && !response_owner;

    assign command_at[0] = cop_valid_of[watched_bank];
    assign command_at[1] = command_op_full;
    assign command_at[2] = request_op && request_owner;
    assign command_at[3] = (read_op_read || read_op_write) && read_owner;
    assign command_at[4] = (check_op_read || check_op_write) && check_owner;
    assign command_at[5] = response_valid && response_owner;

    wire fill_op_landed = fill_at[3] || fill_at[4] || fill_at[5];
    wire command_op_landed = command_at[3] || command_at[4] || command_at[5];

    // Describe the op at each place by its write flag, set and tag
    wire [5:0] at_write = {response_write, check_op_write, read_op_write, request_write, 1'b0, 1'b0};
    wire [5:0] at_watched_set = {response_set == watched_set, check_set == watched_set, read_set == watched_set,
                                 request_set == watched_set, 1'b0, 1'b0};

    // Block state beyond the watched bank
    wire [3:0]  quiet_of;
    wire [3:0]  request_lookup_of;
    wire [3:0]  read_lookup_of;
    wire [3:0]  check_lookup_of;
    wire [3:0]  c_miss_of;
    wire [3:0]  c_key_bank_of;
    wire [3:0]  fill_idle_of;
    wire [3:0]  fill_known_of;
    wire [3:0]  request_single_of;
    wire [6:0]  walk_set_of [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_quiet
        assign request_lookup_of[bank] = `BANK(bank, request_lookup);
        assign read_lookup_of[bank] = `BANK(bank, read_lookup) || `BANK(bank, read_fault);
        assign check_lookup_of[bank] = `BANK(bank, check_lookup) || `BANK(bank, check_fault);
        assign c_miss_of[bank] = `BANK(bank, c_miss);
        assign c_key_bank_of[bank] = !`BANK(bank, c_miss)
                                     || index_of(`BANK(bank, c_key)) == {`BANK(bank, c_set), 2'(bank)};
        assign walk_set_of[bank] = `BANK(bank, walk_set);
        assign fill_idle_of[bank] = fill_state_of[bank] == FILL_IDLE;
        assign fill_known_of[bank] = fill_state_of[bank] <= FILL_WRITE;
        assign request_single_of[bank] = !(`BANK(bank, request_lookup) && `BANK(bank, request_op))
                                         && at_most_one(32'({`BANK(bank, read_lookup), `BANK(bank, read_fault),
                                                              `BANK(bank, read_op_read), `BANK(bank, read_op_write)}))
                                         && at_most_one(32'({`BANK(bank, check_lookup), `BANK(bank, check_fault),
                                                              `BANK(bank, check_op_read),
                                                              `BANK(bank, check_op_write)}));
        assign quiet_of[bank] = !`BANK(bank, request_lookup) && !`BANK(bank, read_lookup)
                                && !`BANK(bank, check_lookup) && !`BANK(bank, c_miss)
                                && `BANK(bank, hold_free) == 2'd2 && !`BANK(bank, hold_req)
                                && !`BANK(bank, fill_op_full) && !`BANK(bank, command_op_full)
                                && !`BANK(bank, request_op) && !`BANK(bank, read_op_read)
                                && !`BANK(bank, read_op_write) && !`BANK(bank, check_op_read)
                                && !`BANK(bank, check_op_write) && !`BANK(bank, op_rsp_valid);
    end

    // Miss engine and command registers
    wire        fop_write = `MISS(fop_write);
    wire [6:0]  fop_set = `MISS(fop_set);
    wire [26:0] fop_tag = `MISS(fop_tag);
    wire [1:0]  fop_way = `MISS(fop_way);
    wire [56:0] fop_data = `MISS(fop_data);
    wire        fill_pending = `MISS(command_fill_pending);
    wire        fill_active = `MISS(command_fill_active);
    wire [4:0]  fill_entry_of_command = `MISS(command_fill_entry);
    wire        cfill_done = `MISS(cfill_done);
    wire        cfill_ok = `MISS(cfill_ok);
    wire        cfill_installed = `MISS(cfill_installed);
    wire        cwr_done = `MISS(cwr_done);
    wire        lock_busy = `MISS(lock_busy[watched_bank]);
    wire        write_response_valid = `MISS(write_response_valid);
    wire [4:0]  write_response_id = `MISS(write_response_id);
    wire        read_response_valid = `MISS(read_response_valid);
    wire [4:0]  read_response_id = `MISS(read_response_id);

    wire [35:0] command_key = `COMMAND(command_key);
    wire [26:0] command_tag = `COMMAND(command_tag);
    wire [107:0] captured_tag = `COMMAND(captured_tag);
    wire [3:0]  captured_dirty = `COMMAND(captured_dirty);
    wire        cwr_valid = `COMMAND(cwr_valid);
    wire [35:0] cwr_key = `COMMAND(cwr_key);
    wire        cop_write = `COMMAND(cop_write);

    wire walking = dut.bank_walk_busy != 4'd0;
    wire select_or_write = command_state == SELECT || command_state == HANDOFF || command_state == WRITE
                           || command_state == RETIRE;
    wire handing = command_state == SELECT || command_state == HANDOFF || command_state == WRITE;
    wire fill_moving = fill_state == FILL_QUEUED || fill_state == FILL_WRITE;

    // The property: no write of the watched key waits
    wire [DEPTH-1:0] slot_waiting;

    for (genvar item = 0; item < DEPTH; item++) begin : g_waiting
        assign slot_waiting[item] = slot_watched[item] && `MISS(g_slot[item].u_slot.state) == SLOT_BLOCKED;
    end

    // Keep the block idle during the walk
    // Keep every state machine in its own states
    wire [DEPTH-1:0] entry_known;

    for (genvar item = 0; item < DEPTH; item++) begin : g_known
        assign entry_known[item] = `MISS(g_entry[item].u_entry.state) <= ENTRY_DRAINING;
    end

    wire states_known = fill_known_of == 4'hf && entry_known == {DEPTH{1'b1}};

    wire walk_idle = !walking || (slot_busy == {DEPTH{1'b0}} && entry_busy == {DEPTH{1'b0}} && fill_idle_of == 4'hf
                                  && quiet_of == 4'hf && command_state == IDLE && !`COMMAND(command_full)
                                  && !`COMMAND(cmd_ready)
                                  && `MISS(fop_valid) == 4'd0 && `COMMAND(cop_valid) == 4'd0 && !cwr_valid
                                  && !`COMMAND(cfill_req) && !`COMMAND(cfill_valid) && !fill_pending && !fill_active
                                  && !cfill_done && !cwr_done && outstanding_writes == 5'd0 && lock_valid == 4'd0
                                  && !write_response_valid && !read_response_valid)
                     && (dut.bank_walk_busy == 4'd0 || dut.bank_walk_busy == 4'hf)
                     && walk_set_of[0] == walk_set_of[1] && walk_set_of[0] == walk_set_of[2]
                     && walk_set_of[0] == walk_set_of[3]
                     && (!walking || walk_set_of[watched_bank] <= watched_set
                         || {word_of[watched_bank][0], word_of[watched_bank][1], word_of[watched_bank][2],
                             word_of[watched_bank][3]} == 256'd0);

    // Pass one lookup a cycle through the banks, and never beside an op
    wire one_lookup = at_most_one(32'(request_lookup_of)) && at_most_one(32'(read_lookup_of))
                      && at_most_one(32'(check_lookup_of)) && at_most_one(32'({dut.c_hit, dut.c_miss, dut.c_fault}))
                      && request_single_of == 4'hf && c_key_bank_of == 4'hf;

    // Answer only what waits for an answer
    wire responses = (!write_response_valid || (write_response_id < DEPTH && slot_issued[write_response_id]))
                     && (!read_response_valid || (read_response_id < DEPTH && entry_reading[read_response_id]));

    // Follow the fill op of the watched bank
    wire [5:0] fill_read_at;
    wire [5:0] fill_write_at;

    assign fill_read_at[0] = !fop_write && fop_set == fill_set && fop_tag == fill_tag;
    assign fill_read_at[1] = !fill_op_write && fill_op_set == fill_set && fill_op_tag == fill_tag;
    assign fill_read_at[2] = !request_write && request_set == fill_set && request_tag == fill_tag;
    assign fill_read_at[3] = read_op_read && read_set == fill_set && read_tag == fill_tag;
    assign fill_read_at[4] = check_op_read && check_set == fill_set && check_tag == fill_tag;
    assign fill_read_at[5] = !response_write && response_set == fill_set;

    assign fill_write_at[0] = fop_write && fop_set == fill_set && fop_way == fill_way && fop_data == fill_word;
    assign fill_write_at[1] = fill_op_write && fill_op_set == fill_set && fill_op_way == fill_way
                              && fill_op_data == fill_word;
    assign fill_write_at[2] = request_write && request_set == fill_set && request_way == fill_way
                              && request_data == fill_word;
    assign fill_write_at[3] = read_op_write && read_set == fill_set && read_way == fill_way;
    assign fill_write_at[4] = check_op_write && check_set == fill_set && check_way == fill_way;
    assign fill_write_at[5] = response_write && response_set == fill_set;

    wire fill_ops = at_most_one(32'(fill_at))
                    && ((fill_state != FILL_IDLE && fill_state != FILL_CHOSEN && fill_state != FILL_QUEUED)
                        || fill_at == 6'd0)
                    && (fill_state != FILL_READ || (fill_at != 6'd0 && (fill_at & ~fill_read_at) == 6'd0))
                    && (fill_state != FILL_WRITE || (fill_at != 6'd0 && (fill_at & ~fill_write_at) == 6'd0))
                    && (!fill_moving || fill_install)
                    && (!(fill_state == FILL_CHOSEN || fill_moving) || !fill_install || !fill_present);

    // Follow the command op of the watched bank
    wire [5:0] command_read_at;
    wire [5:0] command_write_at;

    assign command_read_at[0] = !cop_write;
    assign command_read_at[1] = !command_op_write && command_op_set == command_set && command_op_tag == command_tag;
    assign command_read_at[2] = !request_write && request_set == command_set && request_tag == command_tag;
    assign command_read_at[3] = read_op_read && read_set == command_set && read_tag == command_tag;
    assign command_read_at[4] = check_op_read && check_set == command_set && check_tag == command_tag;
    assign command_read_at[5] = !response_write && response_set == command_set;

    assign command_write_at[0] = cop_write;
    assign command_write_at[1] = command_op_write && command_op_set == command_set && command_op_way == command_way
                                 && command_op_data == command_word;
    assign command_write_at[2] = request_write && request_set == command_set && request_way == command_way
                                 && request_data == command_word;
    assign command_write_at[3] = read_op_write && read_set == command_set && read_way == command_way;
    assign command_write_at[4] = check_op_write && check_set == command_set && check_way == command_way;
    assign command_write_at[5] = response_write && response_set == command_set;

    // Write the way word that the opcode asks for
    wire [48:0] write_entry = `COMMAND(write_entry);
    wire [56:0] expected_word = `COMMAND(is_mapti) ? {4'd0, command_tag[0], 3'd0, 1'b1, `COMMAND(command_collection),
                                                     `COMMAND(command_lpi), command_tag[26:1]}
                              : is_movi ? {4'd0, command_tag[0], 3'b111, 1'b1, `COMMAND(command_collection),
                                           write_entry[41:26], command_tag[26:1]}
                              : 57'd0;

    wire command_reads = command_state == READ && command_bank == watched_bank;
    wire command_writes = command_state == WRITE && command_bank == watched_bank;

    wire command_ops = at_most_one(32'(command_at))
                       && (command_reads || command_writes || command_at == 6'd0)
                       && (!command_reads || (command_at != 6'd0 && (command_at & ~command_read_at) == 6'd0))
                       && (!command_writes || (command_at != 6'd0 && (command_at & ~command_write_at) == 6'd0))
                       && (command_state != WRITE || pending[command_way])
                       && (command_state != WRITE || command_word == expected_word);

    // Keep the command's lock in step with its state
    wire command_lock = command_state <= 4'd13
                        && (!(command_state == FILL_REQUEST || command_state == FILL) || is_movi)
                        && (!locked_state || (!`COMMAND(command_reserved)
                                              && (`COMMAND(is_mapti) || is_movi || `COMMAND(is_discard)
                                                  || is_invalidate)))
                        && (command_state != LOCK_WAIT || lock_wait_count <= 3'd4)
                        && (command_state == IDLE || `COMMAND(command_full))
                        && !(`COMMAND(command_full) && `COMMAND(cmd_ready))
                        && (locked_state || lock_valid == 4'd0)
                        && (!locked_state || !is_invall || lock_valid == 4'hf)
                        && (!locked_state || is_invall
                            || (lock_valid == 4'b0001 << `COMMAND(command_bank)
                                && command_bank == `COMMAND(command_bank)
                                && command_set == `COMMAND(command_set)))
                        && (!((command_state == LOCK_WAIT && lock_wait_count <= 3'd3) || command_state == DRAIN
                              || drained_state) || lock_copied);

    // Hold back lookups of a set that the command has locked
    wire lookups_held = !(locked_state && locks_watched)
                        || ((!(read_lookup && read_set == watched_set)
                             || (command_state == LOCK_WAIT && lock_wait_count >= 3'd3))
                            && (!(check_lookup && check_set == watched_set)
                                || (command_state == LOCK_WAIT && lock_wait_count >= 3'd2))
                            && (!(c_miss && index_of(c_key) == watched_index)
                                || (command_state == LOCK_WAIT && lock_wait_count >= 3'd1))
                            && (!(request_lookup && !request_fault && request_set == watched_set
                                  && !(lock_copy_valid && lock_copy_set == watched_set))
                                || (command_state == LOCK_WAIT && lock_wait_count == 3'd4)));

    // Hold every miss credit as a lookup in flight, a waiting command fill or a busy entry
    wire [6:0] entry_count [DEPTH+1];
    wire [6:0] flight_of [4];

    assign entry_count[0] = 7'd0;

    for (genvar item = 0; item < DEPTH; item++) begin : g_entry_count
        assign entry_count[item+1] = entry_count[item] + {6'd0, entry_busy[item]};
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_flight
        assign flight_of[bank] = {6'd0, `BANK(bank, request_lookup)}
                                 + {6'd0, `BANK(bank, read_lookup) || `BANK(bank, read_fault)}
                                 + {6'd0, `BANK(bank, check_lookup) || `BANK(bank, check_fault)}
                                 + {6'd0, `BANK(bank, c_hit) || `BANK(bank, c_miss) || `BANK(bank, c_fault)}
                                 + {5'd0, 2'd2 - `BANK(bank, hold_free)};
    end

    wire [6:0] credits_held = {2'd0, dut.u_ingress.miss_credits} + flight_of[0] + flight_of[1] + flight_of[2]
                              + flight_of[3] + {6'd0, `MISS(credit_merge)} + {6'd0, `MISS(credit_free)}
                              + {6'd0, dut.cfill_grant} + {6'd0, `COMMAND(cfill_valid)} + {6'd0, fill_pending}
                              + entry_count[DEPTH];

    wire [3:0] hold_sane;

    for (genvar bank = 0; bank < 4; bank++) begin : g_hold_sane
        assign hold_sane[bank] = `BANK(bank, hold_free) <= 2'd2
                                 && (!`BANK(bank, hold_req) || `BANK(bank, hold_free) != 2'd2)
                                 && (!`BANK(bank, request_lookup) || `BANK(bank, hold_free) != 2'd0)
                                 && dut.u_ingress.bank_loaded[bank] == `BANK(bank, request_lookup);
    end

    wire credit_count = credits_held <= 7'(DEPTH);
    wire holds_sane = hold_sane == 4'hf;

    // Tie the command fill to its state
    wire command_fill = (`COMMAND(cfill_req) == (command_state == FILL_REQUEST))
                        && (!dut.cfill_grant || `COMMAND(cfill_req))
                        && at_most_one(32'({`COMMAND(cfill_valid), fill_pending, fill_active, cfill_done}))
                        && ((command_state == FILL)
                            == (`COMMAND(cfill_valid) || fill_pending || fill_active || cfill_done))
                        && (!fill_pending || `MISS(command_fill_key) == command_key)
                        && (!fill_active || (fill_entry_of_command < DEPTH && entry_busy[fill_entry_of_command]
                                             && !entry_draining[fill_entry_of_command]
                                             && entry_key[fill_entry_of_command] == command_key));

    // Tie every fill to its entry
    wire [3:0] fill_entry_of_bank;

    for (genvar bank = 0; bank < 4; bank++) begin : g_fill_entry
        wire [4:0] entry = fill_entry_of[bank];

        assign fill_entry_of_bank[bank] = fill_state_of[bank] == FILL_IDLE
                                          || (entry < DEPTH && entry_filling[entry]
                                              && index_of(entry_key[entry]) == {fill_set_of[bank], 2'(bank)}
                                              && entry_key[entry][35:9] == fill_tag_of[bank]);
    end

    wire fill_entry_held = fill_entry_of_bank == 4'hf;

    // Keep other entries and writes out of a drained set
    wire [DEPTH-1:0] entry_kept_out;
    wire [DEPTH-1:0] slot_kept_out;

    for (genvar item = 0; item < DEPTH; item++) begin : g_drained
        assign entry_kept_out[item] = !entry_in_set[item] || entry_draining[item]
                                      || (fill_active && fill_entry_of_command == item && command_state == FILL);
        assign slot_kept_out[item] = !slot_in_set[item] || slot_command[item]
                                     || (command_state == FILL
                                         && ((fill_moving && fill_set == watched_set && fill_install && fill_dirty)
                                             || (cfill_done && cfill_ok && cfill_installed)));
    end

    // Count the command's writes
    wire [DEPTH-1:0] slot_of_command;

    for (genvar item = 0; item < DEPTH; item++) begin : g_command_slot
        wire [8:0] index = index_of(`MISS(g_slot[item].u_slot.key));

        assign slot_of_command[item] = !slot_command[item]
                                       || (index[8:2] == command_set && index[1:0] <= command_bank
                                           && (index[1:0] != command_bank || select_or_write));
    end

    wire write_count = outstanding_writes == command_slot_count[DEPTH] + {4'd0, cwr_done};
    wire writes_after_select = (select_or_write || (is_invall && (command_state == READ || command_state == DECIDE)))
                               || (slot_command == {DEPTH{1'b0}} && !cwr_done);
    wire writes_in_set = slot_of_command == {DEPTH{1'b1}};
    wire handoff_valid = cwr_valid == (command_state == HANDOFF);
    wire handoff_key = command_state != HANDOFF
                       || (cwr_key == (is_invall ? `COMMAND(selected_key) : command_key)
                           && (!is_invalidate || (pending[first_way] && captured_dirty[first_way])));
    wire movi_writes = (!(is_movi && (command_state == SELECT || command_state == WRITE) && pending != 4'd0)
                        || (slot_command == {DEPTH{1'b0}} && !cwr_done))
                       && (!(is_movi && (command_state == FILL_REQUEST || command_state == FILL
                                         || command_state == HANDOFF)) || pending == 4'd0);

    // Hand each invalidated way of the watched key over once
    wire [3:0] way_handed;

    for (genvar way = 0; way < 4; way++) begin : g_handed
        assign way_handed[way] = !(pending[way] && captured_dirty[way] && captured_tag[27*way +: 27] == watched_tag)
                                 || (command_state == WRITE && command_way == way);
    end

    // Mirror the watched set in the reads of the watched bank
    wire fill_reads_watched = fill_state == FILL_READ && fill_set == watched_set;
    wire command_reads_watched = command_state == READ && on_watched;

    wire reads_mirrored = (!(fill_reads_watched && fill_at[3]) || rd_equal == 4'hf)
                          && (!(fill_reads_watched && fill_at[4]) || check_equal == 4'hf)
                          && (!(fill_reads_watched && fill_at[5])
                              || (response_equal == 4'hf && response_match == stored_fill_tag))
                          && (!(command_reads_watched && command_at[3]) || rd_equal == 4'hf)
                          && (!(command_reads_watched && command_at[4]) || check_equal == 4'hf)
                          && (!(command_reads_watched && command_at[5])
                              || (response_equal == 4'hf && response_match == stored_command_tag));

    // Mirror the watched set in the fill's choice
    wire fill_holds_choice = fill_set == watched_set
                             && (fill_state == FILL_CHOSEN || fill_state == FILL_QUEUED
                                 || (fill_state == FILL_WRITE && !fill_op_landed));
    wire [3:0] fill_other_way;

    for (genvar way = 0; way < 4; way++) begin : g_fill_other
        assign fill_other_way[way] = way == fill_way || !stored_fill_tag[way];
    end

    // Mirror the watched set in the command's capture
    wire [3:0] capture_kept;

    for (genvar way = 0; way < 4; way++) begin : g_capture
        assign capture_kept[way] = !pending[way] || (command_state == WRITE && command_way == way && command_op_landed)
                                   || (captured_tag[27*way +: 27] == stored_tag[way]
                                       && captured_dirty[way] == stored_dirty[way]
                                       && (is_invall || stored_command_tag[way]));
    end

    // Keep every tag in one way at most, once the walk has cleared the set
    wire [5:0] tag_clash;

    assign tag_clash[0] = stored_valid[0] && stored_valid[1] && stored_tag[0] == stored_tag[1];
    assign tag_clash[1] = stored_valid[0] && stored_valid[2] && stored_tag[0] == stored_tag[2];
    assign tag_clash[2] = stored_valid[0] && stored_valid[3] && stored_tag[0] == stored_tag[3];
    assign tag_clash[3] = stored_valid[1] && stored_valid[2] && stored_tag[1] == stored_tag[2];
    assign tag_clash[4] = stored_valid[1] && stored_valid[3] && stored_tag[1] == stored_tag[3];
    assign tag_clash[5] = stored_valid[2] && stored_valid[3] && stored_tag[2] == stored_tag[3];

    // Keep a dirty copy of the watched key only where its write is on its way to replace it
    wire [3:0] dirty_covered;

    for (genvar way = 0; way < 4; way++) begin : g_dirty
        assign dirty_covered[way] = !stored_watched_dirty[way]
                                    || (fill_moving && fill_set == watched_set && fill_dirty
                                        && fill_victim_tag == watched_tag && fill_way == way)
                                    || (captured_state && on_watched && locks_watched && handing && pending[way]);
    end

    wire victim_match = !(`MISS(victim_take) && `MISS(victim_key) == watched_key)
                        || (fill_state == FILL_CHOSEN && fill_set == watched_set && fill_install && fill_dirty
                            && fill_victim_tag == watched_tag);

    // Split the set, fill and command lemmas by way
    wire fill_landed = fill_set == watched_set && fill_state == FILL_WRITE && fill_op_landed;
    wire drained_fill = !(fill_on_set && drained_state && locks_watched)
                        || (command_state == FILL && fill_active && fill_entry_of_command == fill_entry);

    wire [3:0] fill_dirty_way;
    wire [3:0] fill_present_way;
    wire [3:0] fill_landed_way;
    wire [3:0] fill_other_kept;
    wire [3:0] capture_way;
    wire [3:0] command_only_way;
    wire [3:0] command_landed_way;
    wire [3:0] movi_clear_way;

    for (genvar way = 0; way < 4; way++) begin : g_way_lemma
        assign fill_dirty_way[way] = !(fill_holds_choice && fill_dirty && fill_way == way)
                                     || (stored_dirty[way] && stored_tag[way] == fill_victim_tag);
        assign fill_present_way[way] = !(fill_holds_choice && stored_fill_tag[way]) || fill_present;
        assign fill_landed_way[way] = !(fill_landed && fill_way == way)
                                      || holds(stored[way], fill_word, stored_broken[way]);
        assign fill_other_kept[way] = !fill_landed || fill_other_way[way];
        assign capture_way[way] = !(captured_state && on_watched) || capture_kept[way];
        assign command_only_way[way] = !(!is_invall && (command_state == DECIDE || command_state == HANDOFF)
                                         && on_watched) || !(stored_command_tag[way] && !pending[way]);
        assign command_landed_way[way] = !(command_state == WRITE && on_watched && command_op_landed
                                           && command_way == way)
                                         || holds(stored[way], command_word, stored_broken[way]);
        assign movi_clear_way[way] = !(is_movi && on_watched
                                       && ((command_state == FILL && cfill_done && cfill_ok && !cfill_installed)
                                           || command_state == HANDOFF))
                                     || !stored_command_tag[way];
    end

    // Follow the write of the watched key
    // The harness keeps the slot that holds the watched key, so that no lemma needs to search every slot for it.
    wire victim_watched = fill_state == FILL_CHOSEN && fill_set == watched_set && fill_install && fill_dirty
                          && fill_victim_tag == watched_tag;
    wire command_watched = command_state == HANDOFF && cwr_key == watched_key;
    wire allocation_watched = `MISS(write_allocate) && `MISS(write_key) == watched_key;

    wire [DEPTH-1:0] slot_grant = `MISS(slot_grant);
    wire [DEPTH-1:0] slot_complete = `MISS(write_select);
    reg  [4:0]       granted_slot;

    always @(*) begin
        granted_slot = 5'd0;
        for (int item = 0; item < DEPTH; item++)
            if (slot_grant[item])
                granted_slot = granted_slot | 5'(item);
    end

    reg       owner_valid;
    reg [4:0] owner;
    reg       owner_command;

    always @(posedge `MISS(gclk)) begin
        if (dut.reset) begin
            owner_valid <= 1'b0;
        end else if (allocation_watched) begin
            owner_valid <= 1'b1;
            owner <= granted_slot;
            owner_command <= `MISS(command_take);
        end else if (owner_valid && owner < DEPTH && slot_complete[owner] && slot_issued[owner]) begin
            owner_valid <= 1'b0;
        end
    end

    wire victim_alone = !victim_watched || !owner_valid;
    wire command_alone = !command_watched || !owner_valid;
    wire allocation_alone = !allocation_watched || !owner_valid;
    wire handed_once = !(captured_state && on_watched && is_invalidate && owner_valid && owner_command)
                       || way_handed == 4'hf;
    wire [3:0] dirty_alone = dirty_covered | {4{!owner_valid}};

    // Split the owner lemmas by slot
    // Each owner lemma follows in the same step from its slot copies and slot_owned. The solver could not close
    // them over the owner index in 300 s, while a copy for one slot closes alone.
    wire [DEPTH-1:0]   command_alone_slot;
    wire [4*DEPTH-1:0] dirty_alone_slot;

    for (genvar item = 0; item < DEPTH; item++) begin : g_slot_alone
        assign command_alone_slot[item] = !command_watched || !slot_watched[item];

        for (genvar way = 0; way < 4; way++) begin : g_way
            assign dirty_alone_slot[DEPTH*way+item] = dirty_covered[way] || !slot_watched[item];
        end
    end

    // Split the slot and entry lemmas by slot and entry
    wire [DEPTH-1:0] slot_owned;
    wire [DEPTH-1:0] slot_never_waits;
    wire [DEPTH-1:0] slot_allocation_clear;
    wire [DEPTH-1:0] entry_drained;
    wire [DEPTH-1:0] slot_drained;
    wire [DEPTH-1:0] entry_drain;
    wire [DEPTH-1:0] slot_drain;

    for (genvar item = 0; item < DEPTH; item++) begin : g_slot_lemma
        wire owns = owner_valid && owner == item;

        assign slot_owned[item] = slot_watched[item] == owns
                                  && (!owns || slot_command[item] == owner_command);
        assign slot_never_waits[item] = !slot_waiting[item];
        assign slot_allocation_clear[item] = !(allocation_watched && `MISS(slot_write_conflict[item]));
        assign entry_drained[item] = !(drained_state && locks_watched) || entry_kept_out[item];
        assign slot_drained[item] = !(drained_state && locks_watched) || slot_kept_out[item];
        assign entry_drain[item] = !(command_state == DRAIN && locks_watched && !lock_busy) || !entry_in_set[item];
        assign slot_drain[item] = !(command_state == DRAIN && locks_watched && !lock_busy) || !slot_in_set[item];
    end

    // Decode every way write of the watched bank
    wire [63:0] written_word_of [4];
    wire [56:0] written_data_of [4];
    wire        write_of [4];

    for (genvar bank = 0; bank < 4; bank++) begin : g_written
        assign written_word_of[bank] = `BANK(bank, way_write_data);
        assign written_data_of[bank] = `BANK(bank, request_data);
        assign write_of[bank] = `BANK(bank, op_write);
    end

    wire [56:0] written_raw;
    wire [5:0]  written_syndrome;
    wire        written_parity;
    wire [56:0] written;
    wire        written_single;
    wire        written_broken;

    itc_ecc_check u_written_check (
        .word     (written_word_of[watched_bank]),
        .data     (written_raw),
        .syndrome (written_syndrome),
        .parity   (written_parity)
    );

    itc_ecc_correct u_written_correct (
        .data         (written_raw),
        .syndrome     (written_syndrome),
        .parity       (written_parity),
        .corrected    (written),
        .single_error (written_single),
        .double_error (written_broken)
    );

    wire write_decodes = !write_of[watched_bank] || walking
                         || holds(written, written_data_of[watched_bank], written_broken);

    wire owner_known = !owner_valid || owner < DEPTH;

    localparam LEMMAS = 69 + 12 * DEPTH;

    wire [LEMMAS-1:0] lemma = {dirty_alone_slot, command_alone_slot,
                               owner_known, slot_drain, entry_drain, slot_drained, entry_drained, slot_allocation_clear,
                               slot_never_waits, slot_owned,
                               dirty_alone, ~tag_clash | {6{walking}},
                               movi_clear_way, command_landed_way, command_only_way, capture_way,
                               fill_other_kept, fill_landed_way, fill_present_way, fill_dirty_way,
                               handed_once, allocation_alone, command_alone, victim_alone, write_decodes,
                               victim_match, reads_mirrored, movi_writes, handoff_key, handoff_valid,
                               writes_in_set, writes_after_select, write_count, drained_fill, fill_entry_held,
                               command_fill, lookups_held, command_lock, command_ops, fill_ops, responses,
                               one_lookup, walk_idle, holds_sane, credit_count, states_known};

    // Check from the first reset edge on, which every gated flop also sees, because the gates open in reset
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (dut.reset)
            reset_seen <= 1'b1;
    end

    for (genvar index = 0; index < LEMMAS; index++) begin : g_lemma
        wire now = !reset_seen || lemma[index];
        wire earlier;

        step_hold u_earlier (
            .d (now),
            .q (earlier)
        );
    end

endmodule

// Way memory that keeps only the watched set

module fakeram7_128x64 (
    output reg  [63:0] rd_out,
    input  wire [6:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    wire [63:0] any_word;
    reg  [63:0] watched_word;

    wire watched = addr_in == writeback_order_2k.watched_set;

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= watched ? watched_word : any_word;
            if (we_in && watched)
                watched_word <= wd_in;
        end
    end

endmodule

// PLRU memory with free read data

module fakeregfile_32x46 (
    output wire [45:0] rdata_out,
    input  wire [4:0]  raddr_in,
    input  wire        ren_in,
    input  wire [45:0] wdata_in,
    input  wire [4:0]  waddr_in,
    input  wire        wen_in,
    input  wire [45:0] wmask_in,
    input  wire        rclk,
    input  wire        wclk
);
endmodule
