// Command processor against mutant 106

`define OUTPUTS(unit) {unit.clock_enable, unit.cmd_ready, unit.cmd_done, unit.cmd_error, unit.lock_valid, \
    unit.lock_set, unit.cop_valid, unit.cop_write, unit.cop_set, unit.cop_tag, unit.cop_way, unit.cop_data, \
    unit.cop_plru, unit.cfill_req, unit.cfill_valid, unit.cfill_key, unit.cwr_valid, unit.cwr_key, \
    unit.cwr_entry_valid, unit.cwr_lpi, unit.cwr_collection, unit.ctab_write, unit.ctab_index, unit.ctab_valid, \
    unit.ctab_rdist, unit.epoch_flip, unit.cmd_busy}

`define REGISTERS(unit) {unit.command, unit.command_reserved, unit.command_full, unit.state, unit.lock_wait_count, \
    unit.set, unit.way, unit.pending, unit.filled, unit.failed, unit.outstanding_writes, unit.captured_tag, \
    unit.captured_lpi, unit.captured_collection, unit.captured_dirty, unit.write_dirty, unit.write_entry}

module cmd_bank_reset (
    input  wire         clk,
    input  wire         gate_enable,
    input  wire         reset,
    input  wire         walk_busy,
    input  wire         cmd_valid,
    input  wire [255:0] cmd_data,
    input  wire [4:0]   device_bits,
    input  wire [4:0]   event_bits,
    input  wire [3:0]   lock_busy,
    input  wire [3:0]   cop_ready,
    input  wire [3:0]   op_rsp_valid,
    input  wire [3:0]   op_rsp_owner,
    input  wire [3:0]   op_rsp_write,
    input  wire [911:0] op_rsp_data,
    input  wire [15:0]  op_rsp_match,
    input  wire [15:0]  op_rsp_valid_way,
    input  wire [15:0]  op_rsp_ue,
    input  wire [11:0]  op_rsp_plru,
    input  wire         cfill_grant,
    input  wire         cfill_done,
    input  wire         cfill_ok,
    input  wire         cfill_installed,
    input  wire [15:0]  cfill_lpi,
    input  wire [2:0]   cfill_cause,
    input  wire [5:0]   cfill_collection,
    input  wire         cwr_ready,
    input  wire         cwr_done,
    input  wire         cwr_error,
    input  wire         epoch_old_empty
);

    localparam [3:0] STATE_IDLE = 4'd0;
    localparam [3:0] STATE_MAPC = 4'd11;
    localparam [3:0] STATE_SYNC_FLIP = 4'd12;
    localparam [3:0] STATE_SYNC_WAIT = 4'd13;

    // Gate the clock of both units in any pattern
    wire gclk;

    ICGx1_ASAP7_75t_R gate (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (1'b0),
        .GCLK (gclk)
    );

    // Start both units from the same state
    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;

    always_comb if (first) assume (`REGISTERS(original) == `REGISTERS(mutant) && original.bank == mutant.bank
                                   && `OUTPUTS(original) == `OUTPUTS(mutant));

    // Drive both units from the same inputs
    itc_cmd original (
        .*,
        .clock_enable (), .cmd_ready (), .cmd_done (), .cmd_error (), .lock_valid (), .lock_set (), .cop_valid (),
        .cop_write (), .cop_set (), .cop_tag (), .cop_way (), .cop_data (), .cop_plru (), .cfill_req (),
        .cfill_valid (), .cfill_key (), .cwr_valid (), .cwr_key (), .cwr_entry_valid (), .cwr_lpi (),
        .cwr_collection (), .ctab_write (), .ctab_index (), .ctab_valid (), .ctab_rdist (), .epoch_flip (),
        .cmd_busy ()
    );

    itc_cmd_mutant mutant (
        .*,
        .clock_enable (), .cmd_ready (), .cmd_done (), .cmd_error (), .lock_valid (), .lock_set (), .cop_valid (),
        .cop_write (), .cop_set (), .cop_tag (), .cop_way (), .cop_data (), .cop_plru (), .cfill_req (),
        .cfill_valid (), .cfill_key (), .cwr_valid (), .cwr_key (), .cwr_entry_valid (), .cwr_lpi (),
        .cwr_collection (), .ctab_write (), .ctab_index (), .ctab_valid (), .ctab_rdist (), .epoch_flip (),
        .cmd_busy ()
    );

    // Compare every output
    always_comb assert (`OUTPUTS(original) == `OUTPUTS(mutant));

    // Hold every other register equal
    always_comb assert (`REGISTERS(original) == `REGISTERS(mutant));

    // Let the bank counters differ only where no state reads them
    always_comb assert (original.bank == mutant.bank || original.state == STATE_IDLE || original.state == STATE_MAPC
                        || original.state == STATE_SYNC_FLIP || original.state == STATE_SYNC_WAIT);

    // Reach the mutant's counter value, and a command that sets both counters after it
    reg counters_differed = 1'b0;

    always @(posedge clk) if (original.bank != mutant.bank) counters_differed <= 1'b1;

    always_comb cover (original.bank != mutant.bank);
    always_comb cover (counters_differed && original.bank == mutant.bank && original.state != STATE_IDLE);

endmodule
