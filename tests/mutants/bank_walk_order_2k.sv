// Bank 0 of release 3.0 against its walk order mutant

`define OUTPUTS(unit) {unit.clock_enable, unit.hold_req, unit.op_req, unit.hold_free, unit.fop_ready, \
    unit.cop_ready, unit.op_rsp_valid, unit.op_rsp_owner, unit.op_rsp_write, unit.op_rsp_data, unit.op_rsp_match, \
    unit.op_rsp_valid_way, unit.op_rsp_ue, unit.op_rsp_plru, unit.c_hit, unit.c_miss, unit.c_fault, unit.c_key, \
    unit.c_epoch, unit.c_lpi, unit.c_collection, unit.ecc_corrected, unit.ecc_uncorrectable, unit.ecc_set, \
    unit.ecc_way, unit.ecc_dirty, unit.ecc_inject_done, unit.walk_busy}

`define REGISTERS(unit) {unit.lock_copy_valid, unit.lock_copy_set, unit.fill_op_full, unit.fill_op_write, \
    unit.fill_op_set, unit.fill_op_tag, unit.fill_op_way, unit.fill_op_data, unit.fill_op_plru, \
    unit.command_op_full, unit.command_op_write, unit.command_op_set, unit.command_op_tag, unit.command_op_way, \
    unit.command_op_data, unit.command_op_plru, unit.hold_entry[0], unit.hold_entry[1], unit.hold_read_pointer, \
    unit.hold_write_pointer, unit.request_lookup, unit.request_op, unit.request_fault, unit.request_epoch, \
    unit.request_set, unit.request_tag, unit.request_owner, unit.request_write, unit.request_way, \
    unit.request_data, unit.request_plru, unit.injection_armed, unit.injection_used, unit.plru_update, \
    unit.plru_way, unit.c_set, unit.read_lookup, unit.read_fault, unit.read_op_read, unit.read_op_write, \
    unit.read_owner, unit.read_plru, unit.read_epoch, unit.read_way, unit.read_set, unit.read_tag, \
    unit.check_lookup, unit.check_fault, unit.check_op_read, unit.check_op_write, unit.check_owner, \
    unit.check_plru, unit.check_epoch, unit.check_way, unit.check_set, unit.check_tag, unit.check_plru_bits, \
    unit.check_data, unit.check_syndrome, unit.check_parity, unit.u_plru.u_macro.rdata_out}

`define WAY(unit, index) unit.g_way[index].u_way.g_macro.u_macro

module bank_walk_order_2k (
    input  wire         clk,
    input  wire         gate_enable,
    input  wire         reset,
    input  wire         issue_valid,
    input  wire [35:0]  issue_key,
    input  wire         issue_fault,
    input  wire         issue_epoch,
    input  wire         hold_grant,
    input  wire         lock_valid,
    input  wire [6:0]   lock_set,
    input  wire         fop_valid,
    input  wire         fop_write,
    input  wire [6:0]   fop_set,
    input  wire [26:0]  fop_tag,
    input  wire [1:0]   fop_way,
    input  wire [56:0]  fop_data,
    input  wire         fop_plru,
    input  wire         cop_valid,
    input  wire         cop_write,
    input  wire [6:0]   cop_set,
    input  wire [26:0]  cop_tag,
    input  wire [1:0]   cop_way,
    input  wire [56:0]  cop_data,
    input  wire         cop_plru,
    input  wire         ecc_inject_valid,
    input  wire [63:0]  ecc_inject_flip
);

    // Gate the clock of both banks in any pattern
    wire gclk;

    ICGx1_ASAP7_75t_R gate (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (1'b0),
        .GCLK (gclk)
    );

    // Grant bank operations at once, as the ingress does
    wire op_grant = original.op_req;

    // Drive both banks from the same inputs
    itc_bank #(.BANK (0), .SET_BITS (7)) original (
        .*,
        .clock_enable (), .hold_req (), .op_req (), .hold_free (), .fop_ready (), .cop_ready (), .op_rsp_valid (),
        .op_rsp_owner (), .op_rsp_write (), .op_rsp_data (), .op_rsp_match (), .op_rsp_valid_way (), .op_rsp_ue (),
        .op_rsp_plru (), .c_hit (), .c_miss (), .c_fault (), .c_key (), .c_epoch (), .c_lpi (), .c_collection (),
        .ecc_corrected (), .ecc_uncorrectable (), .ecc_set (), .ecc_way (), .ecc_dirty (), .ecc_inject_done (),
        .walk_busy ()
    );

    itc_bank_mutant #(.BANK (0), .SET_BITS (7)) mutant (
        .*,
        .clock_enable (), .hold_req (), .op_req (), .hold_free (), .fop_ready (), .cop_ready (), .op_rsp_valid (),
        .op_rsp_owner (), .op_rsp_write (), .op_rsp_data (), .op_rsp_match (), .op_rsp_valid_way (), .op_rsp_ue (),
        .op_rsp_plru (), .c_hit (), .c_miss (), .c_fault (), .c_key (), .c_epoch (), .c_lpi (), .c_collection (),
        .ecc_corrected (), .ecc_uncorrectable (), .ecc_set (), .ecc_way (), .ecc_dirty (), .ecc_inject_done (),
        .walk_busy ()
    );

    // Take the rest of the block as it behaves
    // The harness walk_quiet_2k proves these assumptions and the grant of operations above over the whole block.
    // No lookup is issued and no bank operation is sent during the walk, and a held lookup resumes only where the
    // bank asks.
    always_comb assume (!original.walk_busy || !issue_valid);
    always_comb assume (!original.walk_busy || (!fop_valid && !cop_valid));
    always_comb assume (!hold_grant || (original.hold_req && !original.op_req));

    // Start both banks from the same state outside the walk
    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;

    always_comb if (first) assume (`OUTPUTS(original) == `OUTPUTS(mutant) && `REGISTERS(original) == `REGISTERS(mutant)
                                   && original.walk_set == mutant.walk_set && !original.walk_busy);

    // Compare every output
    always_comb assert (`OUTPUTS(original) == `OUTPUTS(mutant));

    // Hold every other register equal
    always_comb assert (`REGISTERS(original) == `REGISTERS(mutant));

    // Follow the mutant walk, which visits set n ^ {!n[0], 6'd0} in step n
    wire [6:0] step = original.walk_set;
    wire [6:0] mutant_set = step ^ {!step[0], 6'd0};

    always_comb assert (!original.walk_busy || mutant.walk_set == (mutant_set ^ 7'h40));

    // Keep every request out of the walk
    always_comb assert (!original.walk_busy || (!original.request_lookup && !original.request_op
                                                 && !original.fill_op_full && !original.command_op_full
                                                 && original.hold_free == 2'd2 && !original.hold_req));

    // Watch one set, chosen freely and held
    reg [6:0] watched_set;

    always @(posedge clk) watched_set <= watched_set;

    wire [6:0] mutant_watched_step = watched_set ^ (watched_set[0] ? 7'h00 : 7'h40);

    // Compare the word of every way at the watched set
    // A read returns equal words whenever the memories agree at its set, which the assertions below give for
    // every set, because the watched set is any set. Taking that as an assumption keeps the other sets out of
    // the proof, and a first difference would still be caught at the set where it starts. The way memories keep
    // only the watched word and return any word on a read.
    genvar way;

    for (way = 0; way < 4; way = way + 1) begin : g_way
        always_comb assume (!(original.read_lookup || original.read_op_read)
                            || `WAY(original, way).rd_out == `WAY(mutant, way).rd_out);

        always_comb if (first) assume (`WAY(original, way).watched_word == `WAY(mutant, way).watched_word);
        always_comb assert (original.walk_busy
                            || `WAY(original, way).watched_word == `WAY(mutant, way).watched_word);
        always_comb assert (!original.walk_busy || watched_set >= step
                            || `WAY(original, way).watched_word == 64'd0);
        always_comb assert (!original.walk_busy || mutant_watched_step >= step
                            || `WAY(mutant, way).watched_word == 64'd0);
    end

    // Reach a walk in which the watched words differ
    always_comb cover (original.walk_busy && `WAY(original, 0).watched_word != `WAY(mutant, 0).watched_word);

    // Compare the PLRU rows, which the walk clears in the same order
    genvar row;

    for (row = 0; row < 32; row = row + 1) begin : g_row
        always_comb if (first) assume (original.u_plru.u_macro.memory[row] == mutant.u_plru.u_macro.memory[row]);
        always_comb assert (original.u_plru.u_macro.memory[row] == mutant.u_plru.u_macro.memory[row]);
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

    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= any_word;
            if (we_in && addr_in == bank_walk_order_2k.watched_set)
                watched_word <= wd_in;
        end
    end

endmodule
