// Register file against the overflow flop without its reset

`define OUTPUTS(unit) {unit.mgmt_ack, unit.mgmt_rdata, unit.table_base, unit.device_bits, unit.event_bits, \
    unit.way_lock, unit.ecc_inject_valid, unit.ecc_inject_flip}

`define REGISTERS(unit) {unit.request_seen, unit.state, unit.replay, unit.held_write, unit.held_address, \
    unit.held_data, unit.core_rdata, unit.acknowledge_age, unit.core_request, unit.core_armed, \
    unit.core_acknowledge, unit.core_not_ready, unit.table_base_low, unit.table_base_high, unit.inject_first_bit, \
    unit.inject_second_bit, unit.inject_first_flip, unit.inject_second_flip, unit.inject_bank, unit.inject_armed, \
    unit.ecc_record_valid, unit.ecc_record_bank, unit.ecc_record_set, unit.ecc_record_way, unit.ecc_record_dirty, \
    unit.drop_record_valid, unit.drop_record_cause, unit.drop_record_key, unit.lookups, unit.hits, unit.misses, \
    unit.corrected, unit.uncorrectable, unit.dropped, unit.faults, unit.axi_errors, unit.u_mgmt_reset_sync.stage, \
    unit.u_request_sync.stage, unit.u_acknowledge_sync.stage, unit.u_not_ready_sync.stage, \
    unit.u_gate_settings.u_cell.enable_latch, unit.u_gate_counters.u_cell.enable_latch}

module drop_overflow_reset (
    input  wire         clk,
    input  wire         reset,
    input  wire         clk_mgmt,
    input  wire         rst_mgmt_n,
    input  wire         scan_en,
    input  wire         mgmt_req,
    input  wire         mgmt_we,
    input  wire [11:0]  mgmt_addr,
    input  wire [31:0]  mgmt_wdata,
    input  wire         walk_busy,
    input  wire         cmd_busy,
    input  wire         miss_busy,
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

    localparam [11:0] ADDRESS_DROP_CAUSE = 12'h068;

    // Start both units from the same state
    // Any equal state is allowed, which includes every state after a reset. Both clocks, both resets and scan are
    // free at every step, so the proof needs no assumption about reset.
    reg first = 1'b1;

    always @(posedge clk) first <= 1'b0;

    always_comb if (first) assume (`REGISTERS(original) == `REGISTERS(mutant)
                                   && original.drop_record_overflow == mutant.drop_record_overflow
                                   && `OUTPUTS(original) == `OUTPUTS(mutant));

    // Drive both units from the same inputs
    itc_regs original (
        .*,
        .mgmt_ack (), .mgmt_rdata (), .table_base (), .device_bits (), .event_bits (), .way_lock (),
        .ecc_inject_valid (), .ecc_inject_flip ()
    );

    itc_regs_mutant mutant (
        .*,
        .mgmt_ack (), .mgmt_rdata (), .table_base (), .device_bits (), .event_bits (), .way_lock (),
        .ecc_inject_valid (), .ecc_inject_flip ()
    );

    // Compare every output
    always_comb assert (`OUTPUTS(original) == `OUTPUTS(mutant));

    // Hold every other register equal
    always_comb assert (`REGISTERS(original) == `REGISTERS(mutant));

    // Let the overflow flags differ only while the drop record is empty
    always_comb assert (original.drop_record_overflow == mutant.drop_record_overflow
                        || !original.drop_record_valid);

    // Reach a difference, a read of DROP_CAUSE during one, and a new record after one
    wire overflow_differs = original.drop_record_overflow != mutant.drop_record_overflow;
    reg  overflow_differed = 1'b0;

    always @(posedge clk) if (overflow_differs) overflow_differed <= 1'b1;

    always_comb cover (overflow_differs);
    always_comb cover (overflow_differs && original.perform && !original.held_write
                       && original.held_address == ADDRESS_DROP_CAUSE);
    always_comb cover (overflow_differed && !overflow_differs && original.drop_record_valid);

endmodule
