// Cache bank

module itc_bank #(
  parameter BANK = 0
) (
  input              clk,
  input              gclk,
  output             clock_enable,
  input              reset,

  input              issue_valid,
  input      [35:0]  issue_key,
  input              issue_fault,
  input              issue_epoch,
  input              hold_grant,
  input              op_grant,
  output reg         hold_req,
  output             op_req,
  output reg [1:0]   hold_free,

  input              lock_valid,
  input      [7:0]   lock_set,

  input              fop_valid,
  output             fop_ready,
  input              fop_write,
  input      [7:0]   fop_set,
  input      [25:0]  fop_tag,
  input      [1:0]   fop_way,
  input      [56:0]  fop_data,
  input              fop_plru,

  input              cop_valid,
  output             cop_ready,
  input              cop_write,
  input      [7:0]   cop_set,
  input      [25:0]  cop_tag,
  input      [1:0]   cop_way,
  input      [56:0]  cop_data,
  input              cop_plru,

  output reg         op_rsp_valid,
  output reg         op_rsp_owner,
  output reg         op_rsp_write,
  output reg [227:0] op_rsp_data,
  output reg [3:0]   op_rsp_match,
  output reg [3:0]   op_rsp_valid_way,
  output reg [3:0]   op_rsp_ue,
  output reg [2:0]   op_rsp_plru,

  output reg         c_hit,
  output reg         c_miss,
  output reg         c_fault,
  output reg [35:0]  c_key,
  output reg         c_epoch,
  output reg [15:0]  c_lpi,
  output reg [5:0]   c_collection,

  output reg         ecc_corrected,
  output reg         ecc_uncorrectable,
  output     [7:0]   ecc_set,
  output reg [1:0]   ecc_way,
  output reg         ecc_dirty,

  input              ecc_inject_valid,
  input      [63:0]  ecc_inject_flip,
  output reg         ecc_inject_done,

  output reg         walk_busy
);

  localparam [1:0] BANK_INDEX = BANK[1:0];

  genvar way;

  // Copy the lock
  reg       lock_copy_valid;
  reg [7:0] lock_copy_set;

  always @(posedge clk) begin
    if (reset)
      lock_copy_valid <= 1'b0;
    else
      lock_copy_valid <= lock_valid;
  end

  always @(posedge clk) begin
    lock_copy_set <= lock_set;
  end

  // Op input registers
  reg        fill_op_full;
  reg        fill_op_write;
  reg [7:0]  fill_op_set;
  reg [25:0] fill_op_tag;
  reg [1:0]  fill_op_way;
  reg [56:0] fill_op_data;
  reg        fill_op_plru;

  reg        command_op_full;
  reg        command_op_write;
  reg [7:0]  command_op_set;
  reg [25:0] command_op_tag;
  reg [1:0]  command_op_way;
  reg [56:0] command_op_data;
  reg        command_op_plru;

  wire take_command_op = op_grant && command_op_full;
  wire take_fill_op = op_grant && !command_op_full;

  assign fop_ready = !fill_op_full;
  assign cop_ready = !command_op_full;
  assign op_req = fill_op_full || command_op_full;

  always @(posedge gclk) begin
    if (reset)
      fill_op_full <= 1'b0;
    else if (fop_valid && !fill_op_full)
      fill_op_full <= 1'b1;
    else if (take_fill_op)
      fill_op_full <= 1'b0;
  end

  always @(posedge gclk) begin
    if (fop_valid && !fill_op_full) begin
      fill_op_write <= fop_write;
      fill_op_set <= fop_set;
      fill_op_tag <= fop_tag;
      fill_op_way <= fop_way;
      fill_op_data <= fop_data;
      fill_op_plru <= fop_plru;
    end
  end

  always @(posedge gclk) begin
    if (reset)
      command_op_full <= 1'b0;
    else if (cop_valid && !command_op_full)
      command_op_full <= 1'b1;
    else if (take_command_op)
      command_op_full <= 1'b0;
  end

  always @(posedge gclk) begin
    if (cop_valid && !command_op_full) begin
      command_op_write <= cop_write;
      command_op_set <= cop_set;
      command_op_tag <= cop_tag;
      command_op_way <= cop_way;
      command_op_data <= cop_data;
      command_op_plru <= cop_plru;
    end
  end

  // Hold queue
  reg [34:0] hold_entry [0:1];
  reg        hold_read_pointer;
  reg        hold_write_pointer;

  wire [34:0] hold_head = hold_entry[hold_read_pointer];
  wire [7:0]  hold_head_set = hold_head[7:0];
  wire [25:0] hold_head_tag = hold_head[33:8];
  wire        hold_head_epoch = hold_head[34];
  wire        hold_empty = hold_free == 2'd2;
  wire        hold_head_locked = lock_copy_valid && hold_head_set == lock_copy_set;

  // Request register
  reg        request_lookup;
  reg        request_op;
  reg        request_fault;
  reg        request_epoch;
  reg [7:0]  request_set;
  reg [25:0] request_tag;
  reg        request_owner;
  reg        request_write;
  reg [1:0]  request_way;
  reg [56:0] request_data;
  reg        request_plru;

  wire [7:0] issue_set = issue_key[35:28] ^ issue_key[25:18] ^ issue_key[9:2];

  always @(posedge clk) begin
    if (reset) begin
      request_lookup <= 1'b0;
      request_op <= 1'b0;
    end else begin
      request_lookup <= issue_valid || hold_grant;
      request_op <= op_grant;
    end
  end

  always @(posedge clk) begin
    if (take_command_op) begin
      request_set <= command_op_set;
      request_tag <= command_op_tag;
    end else if (take_fill_op) begin
      request_set <= fill_op_set;
      request_tag <= fill_op_tag;
    end else if (hold_grant) begin
      request_set <= hold_head_set;
      request_tag <= hold_head_tag;
      request_epoch <= hold_head_epoch;
      request_fault <= 1'b0;
    end else if (issue_valid) begin
      request_set <= issue_set;
      request_tag <= {issue_key[35:16], issue_key[15:10]};
      request_epoch <= issue_epoch;
      request_fault <= issue_fault;
    end
  end

  always @(posedge clk) begin
    if (take_command_op) begin
      request_owner <= 1'b1;
      request_write <= command_op_write;
      request_way <= command_op_way;
      request_data <= command_op_data;
      request_plru <= command_op_plru;
    end else if (take_fill_op) begin
      request_owner <= 1'b0;
      request_write <= fill_op_write;
      request_way <= fill_op_way;
      request_data <= fill_op_data;
      request_plru <= fill_op_plru;
    end
  end

  // Check the lock
  wire request_locked = lock_copy_valid && request_set == lock_copy_set;
  wire lookup_read = request_lookup && !request_fault && !request_locked;
  wire lookup_hold = request_lookup && !request_fault && request_locked;
  wire op_read = request_op && !request_write;
  wire op_write = request_op && request_write;

  // Queue locked lookups
  always @(posedge gclk) begin
    if (lookup_hold)
      hold_entry[hold_write_pointer] <= {request_epoch, request_tag, request_set};
  end

  always @(posedge gclk) begin
    if (reset) begin
      hold_read_pointer <= 1'b0;
      hold_write_pointer <= 1'b0;
      hold_free <= 2'd2;
      hold_req <= 1'b0;
    end else begin
      if (hold_grant)
        hold_read_pointer <= !hold_read_pointer;
      if (lookup_hold)
        hold_write_pointer <= !hold_write_pointer;
      if (hold_grant && !lookup_hold)
        hold_free <= hold_free + 2'd1;
      else if (lookup_hold && !hold_grant)
        hold_free <= hold_free - 2'd1;
      hold_req <= !hold_empty && !hold_grant && !hold_head_locked;
    end
  end

  // Arm injection from a local flop, so that the register file's path ends here and not at the macro pins.
  // Inject once per arming, because the register clears only after the done pulse.
  reg  injection_armed;
  reg  injection_used;
  wire injection_apply = op_write && injection_armed;

  always @(posedge clk) begin
    if (reset)
      injection_armed <= 1'b0;
    else
      injection_armed <= ecc_inject_valid && !injection_used && !injection_apply;
  end

  always @(posedge clk) begin
    if (reset)
      injection_used <= 1'b0;
    else if (injection_apply)
      injection_used <= 1'b1;
    else if (!ecc_inject_valid)
      injection_used <= 1'b0;
  end

  always @(posedge clk) begin
    if (reset)
      ecc_inject_done <= 1'b0;
    else
      ecc_inject_done <= injection_apply;
  end

  // Encode the write word
  wire [63:0] encoded_word;

  itc_ecc_encode u_encode (
    .data (request_data),
    .word (encoded_word)
  );

  // Clear every set after reset
  reg [7:0] walk_set;

  always @(posedge gclk) begin
    if (reset) begin
      walk_busy <= 1'b1;
      walk_set <= 8'd0;
    end else if (walk_busy) begin
      walk_set <= walk_set + 8'd1;
      if (walk_set == 8'd255)
        walk_busy <= 1'b0;
    end
  end

  // Drive the way macros
  wire [7:0]   way_address = walk_busy ? walk_set : request_set;
  wire         way_write = walk_busy || op_write;
  wire [63:0]  way_write_data = walk_busy ? 64'd0 : encoded_word ^ ({64{injection_apply}} & ecc_inject_flip);
  wire [255:0] way_read_data;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_way
      wire enable = walk_busy || lookup_read || op_read || (op_write && request_way == way);

      itc_way_ram u_way (
        .clk        (gclk),
        .enable     (enable),
        .write      (way_write),
        .address    (way_address),
        .write_data (way_write_data),
        .read_data  (way_read_data[64*way+63:64*way])
      );
    end
  endgenerate

  // Drive the PLRU macro
  reg        plru_update;
  reg [1:0]  plru_way;
  reg [7:0]  c_set;

  wire [2:0]  plru_node_mask = {plru_way[1], !plru_way[1], 1'b1};
  wire [2:0]  plru_node_bits = {!plru_way[0], !plru_way[0], !plru_way[1]};
  wire [23:0] plru_update_mask = {21'd0, plru_node_mask} << (3 * c_set[2:0]);
  wire [23:0] plru_update_bits = {21'd0, plru_node_bits} << (3 * c_set[2:0]);

  wire        plru_write = walk_busy || plru_update;
  wire [4:0]  plru_write_address = walk_busy ? walk_set[4:0] : c_set[7:3];
  wire [23:0] plru_write_mask = walk_busy ? 24'hffffff : plru_update_mask;
  wire [23:0] plru_write_bits = walk_busy ? 24'd0 : plru_update_bits;

  // Bits 45:24 of a PLRU row are never written or read.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [45:0] plru_read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  itc_plru_ram u_plru (
    .clk           (gclk),
    .read_enable   (op_read && request_plru),
    .read_address  (request_set[7:3]),
    .read_data     (plru_read_row),
    .write_enable  (plru_write),
    .write_address (plru_write_address),
    .write_data    ({22'd0, plru_write_bits}),
    .write_mask    ({22'd0, plru_write_mask})
  );

  // Stage R pipeline
  reg        read_lookup;
  reg        read_fault;
  reg        read_op_read;
  reg        read_op_write;
  reg        read_owner;
  reg        read_plru;
  reg        read_epoch;
  reg [1:0]  read_way;
  reg [7:0]  read_set;
  reg [25:0] read_tag;

  always @(posedge gclk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_fault <= 1'b0;
      read_op_read <= 1'b0;
      read_op_write <= 1'b0;
    end else begin
      read_lookup <= lookup_read;
      read_fault <= request_lookup && request_fault;
      read_op_read <= op_read;
      read_op_write <= op_write;
    end
  end

  always @(posedge gclk) begin
    if (request_lookup || request_op) begin
      read_owner <= request_owner;
      read_plru <= request_plru;
      read_epoch <= request_epoch;
      read_way <= request_way;
      read_set <= request_set;
      read_tag <= request_tag;
    end
  end

  // Form syndromes
  wire          read_any = read_lookup || read_op_read;
  wire [227:0]  read_data;
  wire [23:0]   read_syndrome;
  wire [3:0]    read_parity;
  wire [2:0]    plru_read_bits = plru_read_row[3*read_set[2:0]+:3];

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_check
      itc_ecc_check u_check (
        .word     (way_read_data[64*way+63:64*way]),
        .data     (read_data[57*way+56:57*way]),
        .syndrome (read_syndrome[6*way+5:6*way]),
        .parity   (read_parity[way])
      );
    end
  endgenerate

  // ECC registers
  reg         check_lookup;
  reg         check_fault;
  reg         check_op_read;
  reg         check_op_write;
  reg         check_owner;
  reg         check_plru;
  reg         check_epoch;
  reg [1:0]   check_way;
  reg [7:0]   check_set;
  reg [25:0]  check_tag;
  reg [2:0]   check_plru_bits;
  reg [227:0] check_data;
  reg [23:0]  check_syndrome;
  reg [3:0]   check_parity;

  always @(posedge gclk) begin
    if (reset) begin
      check_lookup <= 1'b0;
      check_fault <= 1'b0;
      check_op_read <= 1'b0;
      check_op_write <= 1'b0;
    end else begin
      check_lookup <= read_lookup;
      check_fault <= read_fault;
      check_op_read <= read_op_read;
      check_op_write <= read_op_write;
    end
  end

  always @(posedge gclk) begin
    if (read_lookup || read_fault || read_op_read || read_op_write) begin
      check_owner <= read_owner;
      check_plru <= read_plru;
      check_epoch <= read_epoch;
      check_way <= read_way;
      check_set <= read_set;
      check_tag <= read_tag;
    end
  end

  always @(posedge gclk) begin
    if (read_any) begin
      check_data <= read_data;
      check_syndrome <= read_syndrome;
      check_parity <= read_parity;
    end
  end

  always @(posedge gclk) begin
    if (read_op_read && read_plru)
      check_plru_bits <= plru_read_bits;
  end

  // Correct and compare tags
  wire         check_any = check_lookup || check_op_read;
  wire [227:0] corrected_data;
  wire [3:0]   single_error;
  wire [3:0]   double_error;
  wire [3:0]   way_valid;
  wire [3:0]   way_match;

  generate
    for (way = 0; way < 4; way = way + 1) begin : g_correct
      itc_ecc_correct u_correct (
        .data         (check_data[57*way+56:57*way]),
        .syndrome     (check_syndrome[6*way+5:6*way]),
        .parity       (check_parity[way]),
        .corrected    (corrected_data[57*way+56:57*way]),
        .single_error (single_error[way]),
        .double_error (double_error[way])
      );

      assign way_valid[way] = corrected_data[57*way+48] && !double_error[way];
      assign way_match[way] = way_valid[way] && corrected_data[57*way+25:57*way] == check_tag;
    end
  endgenerate

  // Select the hit way
  wire       check_hit = check_lookup && way_match != 4'd0;
  wire [1:0] hit_way = way_match[0] ? 2'd0 : way_match[1] ? 2'd1 : way_match[2] ? 2'd2 : 2'd3;
  wire [1:0] error_way = double_error[0] ? 2'd0 : double_error[1] ? 2'd1 : double_error[2] ? 2'd2 : 2'd3;
  wire [2:0]  error_dirty = check_data[57*error_way+49+:3];

  // Select the mapping with the match vector itself. It is one-hot, because a fill never installs a key
  // that the set already holds.
  wire [21:0] hit_mapping = ({22{way_match[0]}} & corrected_data[47:26])
                          | ({22{way_match[1]}} & corrected_data[104:83])
                          | ({22{way_match[2]}} & corrected_data[161:140])
                          | ({22{way_match[3]}} & corrected_data[218:197]);

  // Rebuild the key
  wire [19:0] check_device = check_tag[25:6];
  wire [9:0]  check_event = {check_set, BANK_INDEX} ^ check_device[9:0] ^ check_device[19:10];

  // C register
  always @(posedge gclk) begin
    if (reset) begin
      c_hit <= 1'b0;
      c_miss <= 1'b0;
      c_fault <= 1'b0;
      op_rsp_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
      plru_update <= 1'b0;
    end else begin
      c_hit <= check_hit;
      c_miss <= check_lookup && way_match == 4'd0;
      c_fault <= check_fault;
      op_rsp_valid <= check_op_read || check_op_write;
      ecc_corrected <= check_any && single_error != 4'd0;
      ecc_uncorrectable <= check_any && double_error != 4'd0;
      plru_update <= check_hit || (check_op_write && check_plru);
    end
  end

  always @(posedge gclk) begin
    if (check_lookup || check_fault) begin
      c_key <= {check_device, check_tag[5:0], check_event};
      c_epoch <= check_epoch;
      c_lpi <= hit_mapping[15:0];
      c_collection <= hit_mapping[21:16];
    end
  end

  always @(posedge gclk) begin
    if (check_any || check_fault || check_op_write) begin
      c_set <= check_set;
      plru_way <= check_op_write ? check_way : hit_way;
      op_rsp_owner <= check_owner;
      op_rsp_write <= check_op_write;
      ecc_way <= error_way;
      ecc_dirty <= error_dirty != 3'd0;
    end
  end

  always @(posedge gclk) begin
    if (check_op_read) begin
      op_rsp_data <= corrected_data;
      op_rsp_match <= way_match;
      op_rsp_valid_way <= way_valid;
      op_rsp_ue <= double_error;
      op_rsp_plru <= check_plru_bits;
    end
  end

  assign ecc_set = c_set;

  // Enable the bank clock
  assign clock_enable = reset || walk_busy || fop_valid || cop_valid || fill_op_full || command_op_full
                      || !hold_empty || request_lookup || request_op
                      || read_lookup || read_fault || read_op_read || read_op_write
                      || check_lookup || check_fault || check_op_read || check_op_write
                      || c_hit || c_miss || c_fault || op_rsp_valid;

  // Check grant and queue invariants
  always @(posedge clk) begin
    if (!reset) begin
      assert (issue_valid + hold_grant + op_grant <= 1);
      assert (!op_grant || op_req);
      assert (!hold_grant || hold_req);
      assert (!lookup_hold || hold_free != 2'd0 || hold_grant);
      assert (!issue_valid || (issue_key[27:26] ^ issue_key[17:16] ^ issue_key[1:0]) == BANK_INDEX);
      assert (!check_any || (way_match & (way_match - 4'd1)) == 4'd0);
    end
  end

endmodule
