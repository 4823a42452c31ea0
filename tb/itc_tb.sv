// Top-level testbench

`timescale 1ns/1ps

module itc_tb;

  import itc_ref_pkg::*;

  // Must equal the default of the RTL, because the bench may not override parameters
  localparam int MISS_DEPTH = 24;

  localparam real MGMT_PERIOD_NS = 10.0;
  localparam int WALK_LIMIT = 270;
  localparam int RESET_GRACE = 3;
  localparam real ACK_CROSSING_NS = 30.0;
  localparam int HIT_LATENCY = 7;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW = 3;

  // Clocks and resets
  real period_ns;
  logic clk = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b0;
  logic rst_mgmt_n = 1'b0;

  // Ports
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [19:0]  in_device_id = '0;
  logic [15:0]  in_event_id = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [255:0] cmd_data = '0;
  logic         cmd_done;
  logic         cmd_error;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [15:0]  out_lpi;
  logic [15:0]  out_rdist;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [4:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [11:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic [31:0]  mgmt_rdata;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  itc dut (.*);

  itc_axi_mem #(.ID_LIMIT(MISS_DEPTH)) mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp)
  );

  itc_ref model = new();

  // Run state
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_cycles = 400000;
  int failures;

  // Clock generation
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    forever begin
      #(MGMT_PERIOD_NS / 2.0);
      clk_mgmt = ~clk_mgmt;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run %s still going after %0d cycles", test_name, cycle);
      $fatal(1, "watchdog");
    end
  end

  // Bench random numbers, the same in every simulator
  bit [63:0] random_state = 64'h1234_5678_9abc_def1;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  function void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // With +keep_going a run reports up to 20 failures before it stops
  bit keep_going = $test$plusargs("keep_going");

  function void fail(string message);
    failures++;
    $display("BENCH FAIL at cycle %0d in %s: %s", cycle, test_name, message);
    if (!keep_going)
      $error("check failed");
    if (failures >= 20)
      $fatal(1, "too many failures");
  endfunction

  function void expect_equal(string what, longint seen, longint expected);
    if (seen != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, seen, seen, expected, expected));
  endfunction

  function void expect_range(string what, longint seen, longint low, longint high);
    if (seen < low || seen > high)
      fail($sformatf("%s is %0d, expected %0d to %0d", what, seen, low, high));
  endfunction

  //--------------------------------------------------------------------------
  // Reset monitor and port rules

  bit in_reset;
  bit walking;
  bit core_up;
  int reset_edges;
  longint walk_end_cycle;
  realtime walk_end_ns;
  realtime reset_fall_ns;
  realtime reset_rise_ns;
  realtime last_ack_ns;
  bit late_ready_reported;
  longint first_in_ready = -1;
  longint first_cmd_ready = -1;
  longint first_in_accept = -1;
  longint first_cmd_accept = -1;
  longint last_ack_cycle;
  int walk_cycles;
  int walk_cycles_max;
  bit walk_failed;
  bit reset_rules_failed;
  longint core_resets;

  // Scoreboard state, cleared by a core reset
  typedef struct {
    key_t   key;
    longint floor_seq;
    longint accepted;
    bit     out_of_range;
  } pending_t;

  typedef struct {
    longint   seq;
    bit [7:0] opcode;
    int       expected_error;
    key_t     key;
    bit       check_memory;
    mapping_t mapping;
  } command_record_t;

  pending_t pending[$];
  bit [15:0] rdist_of[64];
  command_record_t commands_open[$];
  longint accepted_since_reset;
  longint drops_since_reset;
  int axi_errors_at_reset;
  int last_low_at_reset;
  longint sync_done_cycle = -1;
  longint previous_sync_seq;
  longint outputs_total;
  longint accepted_total;
  longint commands_queued_total;
  longint commands_done_total;
  longint command_seq;
  int latency_max;
  int latency_last;

  function void on_core_reset();
    mapping_t mapping;
    note($sformatf("core reset: %0d interrupts and %0d commands in flight are lost", pending.size(),
                   commands_open.size()));
    pending.delete();
    commands_done_total += commands_open.size();
    commands_open.delete();
    foreach (model.history[key]) begin
      mapping = entry_mapping(mem.peek(model.address(key)));
      model.load(key, mapping);
    end
    model.reset_core(cycle);
    accepted_since_reset = 0;
    drops_since_reset = 0;
    axi_errors_at_reset = mem.error_responses;
    last_low_at_reset = mem.last_low_responses;
    previous_sync_seq = 0;
    core_resets++;
  endfunction

  always @(negedge rst_n)
    reset_fall_ns = $realtime;

  always @(posedge rst_n)
    reset_rise_ns = $realtime;

  // Time from the release of rst_n to the edge at which a ready output rose, seen one edge later
  function automatic real ready_delay_cycles();
    return ($realtime - period_ns - reset_rise_ns) / period_ns;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        reset_rules_failed = 1'b0;
        first_in_ready = -1;
        first_cmd_ready = -1;
        first_in_accept = -1;
        first_cmd_accept = -1;
        if (core_up || walking)
          on_core_reset();
      end
      reset_edges++;
      walking = 1'b0;
      core_up = 1'b0;
    end else if (in_reset) begin
      in_reset = 1'b0;
      walking = 1'b1;
      walk_cycles = 0;
      walk_failed = 1'b0;
      late_ready_reported = 1'b0;
    end

    if (rst_n && first_in_ready < 0 && in_ready === 1'b1)
      first_in_ready = cycle;
    if (rst_n && first_cmd_ready < 0 && cmd_ready === 1'b1)
      first_cmd_ready = cycle;

    if (walking) begin
      walk_cycles++;
      if (in_ready === 1'b1 || cmd_ready === 1'b1) begin
        walking = 1'b0;
        core_up = 1'b1;
        walk_end_cycle = cycle;
        walk_end_ns = $realtime;
        if (walk_cycles > walk_cycles_max)
          walk_cycles_max = walk_cycles;
      end else if (walk_cycles > WALK_LIMIT + 50 && !walk_failed) begin
        walk_failed = 1'b1;
        fail($sformatf("in_ready and cmd_ready still low %0d cycles after rst_n", walk_cycles));
      end
    end

    // Check both ready outputs against the walk limit
    if (rst_n && (core_up || walking) && !late_ready_reported &&
        (first_in_ready < 0 || first_cmd_ready < 0) && ready_delay_cycles() > WALK_LIMIT) begin
      late_ready_reported = 1'b1;
      fail($sformatf("in_ready %b and cmd_ready %b are not both high %0d cycles after rst_n rose", in_ready,
                     cmd_ready, WALK_LIMIT));
    end

    // The response readies may still be low in the first cycles of the walk, while the reset synchronizer clears
    if (((in_reset && reset_edges > RESET_GRACE) || walking) && !reset_rules_failed) begin
      reset_rules_failed = 1'b1;
      if (in_ready !== 1'b0 || cmd_ready !== 1'b0 || out_valid !== 1'b0 || cmd_done !== 1'b0)
        fail($sformatf("core port active in reset: in_ready %b cmd_ready %b out_valid %b cmd_done %b",
                       in_ready, cmd_ready, out_valid, cmd_done));
      else if (axi_arvalid !== 1'b0 || axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0)
        fail($sformatf("AXI port active in reset: arvalid %b awvalid %b wvalid %b", axi_arvalid, axi_awvalid,
                       axi_wvalid));
      else if (in_reset && (axi_rready !== 1'b0 || axi_bready !== 1'b0))
        fail($sformatf("rready %b and bready %b must be low while rst_n is asserted", axi_rready, axi_bready));
      else if (walking && walk_cycles > RESET_GRACE && (axi_rready !== 1'b1 || axi_bready !== 1'b1))
        fail($sformatf("rready %b and bready %b must be high in walk cycle %0d", axi_rready, axi_bready,
                       walk_cycles));
      else
        reset_rules_failed = 1'b0;
    end

    if (core_up && rst_n) begin
      if (axi_rready !== 1'b1 || axi_bready !== 1'b1)
        fail($sformatf("rready %b and bready %b must be high out of reset", axi_rready, axi_bready));
      if ($isunknown({in_ready, cmd_ready, cmd_done, out_valid, axi_arvalid, axi_awvalid, axi_wvalid}))
        fail("a control output is unknown after reset");
      if (cmd_done === 1'b1 && $isunknown(cmd_error))
        fail("cmd_error is unknown with cmd_done");
      if (scan_out !== 8'h00)
        fail($sformatf("scan_out is 0x%02h in functional operation", scan_out));
    end
  end

  bit mgmt_in_reset;
  int mgmt_reset_edges;

  always @(posedge clk_mgmt) begin
    if (!rst_mgmt_n) begin
      if (!mgmt_in_reset)
        mgmt_reset_edges = 0;
      mgmt_in_reset = 1'b1;
      mgmt_reset_edges++;
      if (mgmt_reset_edges > RESET_GRACE && mgmt_ack !== 1'b0)
        fail("mgmt_ack is not low while rst_mgmt_n is asserted");
    end else begin
      mgmt_in_reset = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Ingress driver

  key_t ingress_queue[$];
  int ingress_percent = 100;
  key_t offered_key;

  function void record_accept(key_t key);
    pending_t entry;
    if (!model.history.exists(key))
      model.load(key, entry_mapping(mem.peek(model.address(key))));
    entry.key = key;

    // An interrupt taken on the edge of a SYNC's cmd_done counts as taken before it
    entry.floor_seq = (sync_done_cycle == cycle) ? previous_sync_seq : model.sync_seq;
    entry.accepted = cycle;
    entry.out_of_range = !model.in_range(key);
    pending.push_back(entry);
    if (first_in_accept < 0)
      first_in_accept = cycle;
    accepted_since_reset++;
    accepted_total++;
  endfunction

  always @(posedge clk) begin
    if (in_valid && in_ready === 1'b1 && rst_n && (core_up || walking))
      record_accept(offered_key);
    if (!in_valid || in_ready === 1'b1) begin
      if (ingress_queue.size() > 0 && chance(ingress_percent)) begin
        offered_key = ingress_queue.pop_front();
        in_valid <= 1'b1;
        in_device_id <= key_device(offered_key);
        in_event_id <= key_event(offered_key);
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Output sink and scoreboard

  int out_ready_mode = READY_ALWAYS;
  int out_ready_percent = 60;
  bit out_held;
  bit [31:0] out_held_value;

  // Name the keys that ever had an LPI, for failure messages
  function string describe_lpi(bit [15:0] lpi);
    string text;
    int waiting;
    text = "";
    foreach (model.history[key])
      for (int i = 0; i < model.history[key].size(); i++)
        if (model.history[key][i].mapping.lpi == lpi && model.history[key][i].mapping.valid) begin
          waiting = 0;
          foreach (pending[p])
            if (pending[p].key == key)
              waiting++;
          text = {text, $sformatf("; key 0x%09h version %0d of %0d has coll %0d (rdist 0x%04h), %0d waiting",
                                  key, i, model.history[key].size(), model.history[key][i].mapping.coll,
                                  rdist_of[model.history[key][i].mapping.coll], waiting)};
        end
    return text;
  endfunction

  function void check_output(bit [15:0] lpi, bit [15:0] rdist);
    int best;
    best = -1;
    foreach (pending[i])
      if (!pending[i].out_of_range &&
          model.output_allowed(pending[i].key, pending[i].floor_seq, pending[i].accepted, cycle, lpi, rdist))
        if (best < 0 || pending[i].floor_seq > pending[best].floor_seq)
          best = i;
    if (best < 0) begin
      fail($sformatf("output lpi 0x%04h rdist 0x%04h matches no accepted interrupt (%0d waiting)%s", lpi, rdist,
                     pending.size(), describe_lpi(lpi)));
      return;
    end
    latency_last = int'(cycle - pending[best].accepted);
    if (latency_last > latency_max)
      latency_max = latency_last;
    pending.delete(best);
    outputs_total++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && core_up) begin
      if (out_held && (out_valid !== 1'b1 || {out_lpi, out_rdist} !== out_held_value))
        fail("out_valid or its data changed before the transfer");
      if (out_valid === 1'b1 && out_ready)
        check_output(out_lpi, out_rdist);
      out_held = (out_valid === 1'b1) && !out_ready;
      out_held_value = {out_lpi, out_rdist};
      if (out_valid === 1'b1 && $isunknown({out_lpi, out_rdist}))
        fail("out_lpi or out_rdist is unknown with out_valid");
    end else begin
      out_held = 1'b0;
    end
    case (out_ready_mode)
      READY_TOGGLE: out_ready <= !out_ready;
      READY_RANDOM: out_ready <= chance(out_ready_percent);
      READY_LOW: out_ready <= 1'b0;
      default: out_ready <= 1'b1;
    endcase
  end

  //--------------------------------------------------------------------------
  // Command driver and completion monitor

  typedef struct {
    bit [255:0] data;
    int         forced_error;
  } command_request_t;

  command_request_t command_queue[$];
  command_request_t offered_command;

  function void record_command(command_request_t request);
    command_record_t record;
    command_t command;
    command = decode_command(request.data);
    command_seq++;
    record.seq = command_seq;
    record.opcode = command.opcode;
    record.key = make_key(command.device, command.event_id);
    record.expected_error = model.accept_command(request.data, command_seq, cycle, request.forced_error);
    record.mapping = model.current(record.key);
    record.check_memory = 1'b0;
    if (record.expected_error == 0 && !command.reserved_set)
      case (command.opcode)
        OP_MAPTI, OP_DISCARD: record.check_memory = 1'b1;
        OP_MOVI: record.check_memory = (model.way_lock == 4'hF);
        default: ;
      endcase
    commands_open.push_back(record);
    if (first_cmd_accept < 0)
      first_cmd_accept = cycle;
  endfunction

  function void complete_command();
    command_record_t record;
    mapping_t stored;
    if (commands_open.size() == 0) begin
      fail("cmd_done with no command outstanding");
      return;
    end
    record = commands_open.pop_front();
    if (record.expected_error != 2 && cmd_error !== record.expected_error[0])
      fail($sformatf("%s (command %0d) completed with cmd_error %b, expected %0d", opcode_name(record.opcode),
                     record.seq, cmd_error, record.expected_error));
    if (record.opcode == OP_SYNC) begin
      previous_sync_seq = model.sync_seq;
      sync_done_cycle = cycle;
    end
    model.complete_command(record.opcode, record.seq, cycle);
    if (record.check_memory) begin
      stored = entry_mapping(mem.peek(model.address(record.key)));
      if (record.opcode == OP_DISCARD && mem.peek(model.address(record.key)) != '0)
        fail($sformatf("DISCARD of key 0x%09h left table entry 0x%032h", record.key,
                       mem.peek(model.address(record.key))));
      else if (record.opcode != OP_DISCARD && stored != record.mapping)
        fail($sformatf("%s of key 0x%09h done but the table holds valid %b lpi 0x%04h coll %0d",
                       opcode_name(record.opcode), record.key, stored.valid, stored.lpi, stored.coll));
    end
    commands_done_total++;
  endfunction

  always @(posedge clk) begin
    if (rst_n && core_up && cmd_done === 1'b1)
      complete_command();
    if (cmd_valid && cmd_ready === 1'b1 && rst_n && (core_up || walking))
      record_command(offered_command);
    if (!cmd_valid || cmd_ready === 1'b1) begin
      if (command_queue.size() > 0) begin
        offered_command = command_queue.pop_front();
        cmd_valid <= 1'b1;
        cmd_data <= offered_command.data;
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  //--------------------------------------------------------------------------
  // Register port host

  bit mgmt_abandoned;
  realtime ack_rise_ns;

  // Time the acknowledge at the port, one clk_mgmt cycle before the host samples it
  always @(posedge mgmt_ack)
    ack_rise_ns = $realtime;

  task automatic register_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                                 output bit [31:0] rdata, output bit done);
    int waited;
    done = 1'b0;
    rdata = '0;
    @(posedge clk_mgmt);
    if (!rst_mgmt_n)
      return;
    mgmt_we <= write;
    mgmt_addr <= addr;
    mgmt_wdata <= wdata;
    mgmt_req <= 1'b1;

    // Wait for the acknowledge
    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited++;
      if (!rst_mgmt_n) begin
        mgmt_req <= 1'b0;
        return;
      end
      if (waited > 300) begin
        fail($sformatf("no mgmt_ack for the access to 0x%03h", addr));
        mgmt_req <= 1'b0;
        return;
      end
    end while (mgmt_ack !== 1'b1);
    last_ack_cycle = cycle;
    last_ack_ns = ack_rise_ns;
    rdata = mgmt_rdata;
    if (!write && $isunknown(mgmt_rdata))
      fail($sformatf("mgmt_rdata of 0x%03h is unknown", addr));
    mgmt_req <= 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk_mgmt);
      waited++;
      if (!rst_mgmt_n)
        return;
      if (waited > 300) begin
        fail($sformatf("mgmt_ack of the access to 0x%03h stays high", addr));
        return;
      end
    end while (mgmt_ack !== 1'b0);
    done = 1'b1;
  endtask

  // Run every access through one host process, so that the handshake code exists once
  bit host_busy;
  bit host_write;
  bit [11:0] host_addr;
  bit [31:0] host_wdata;
  bit [31:0] host_rdata;
  bit host_complete;

  initial begin
    forever begin
      wait (host_busy);
      register_access(host_write, host_addr, host_wdata, host_rdata, host_complete);
      host_busy = 1'b0;
    end
  end


  // Stimulus helpers

  bit [15:0] next_lpi = 16'h0100;
  bit used_keys[key_t];
  int mapped_collections = 56;

  // Build a key of a given bank and set within the programmed table size
  key_t key_candidate;
  bit key_found;

  // Keep the search in module variables, because Verilator 5.046 loses a local assigned in this loop
  function automatic key_t key_at(int bank, int set);
    bit [19:0] device;
    bit [15:0] event_id;
    bit [9:0] wanted;
    wanted = {set[7:0], bank[1:0]};
    key_found = 1'b0;
    while (!key_found) begin
      device = 20'(random_word()) & 20'((64'd1 << model.device_bits) - 1);
      event_id[15:10] = 6'(random_word());
      event_id[9:0] = wanted ^ device[9:0] ^ device[19:10];
      event_id = event_id & 16'((64'd1 << model.event_bits) - 1);
      key_candidate = make_key(device, event_id);
      key_found = !used_keys.exists(key_candidate) && key_index(key_candidate) == wanted &&
                  model.in_range(key_candidate);
    end
    used_keys[key_candidate] = 1'b1;
    return key_candidate;
  endfunction

  // Let every stimulus finish, then settle the interrupts that never left as drops
  bit drain_busy;
  string drain_what;
  int drain_limit;

  initial begin
    forever begin
      wait (drain_busy);
      settle(drain_what, drain_limit);
      drain_busy = 1'b0;
    end
  end

  task automatic drain(string what, int limit = 60000);
    drain_what = what;
    drain_limit = limit;
    drain_busy = 1'b1;
    wait (!drain_busy);
  endtask

  task automatic settle(string what, int limit);
    int waited;
    int quiet;
    bit settled;
    waited = 0;
    quiet = 0;
    settled = 1'b0;
    while (!settled) begin
      @(posedge clk);
      waited++;
      if (ingress_queue.size() == 0 && !in_valid && command_queue.size() == 0 && !cmd_valid &&
          commands_open.size() == 0 && mem.outstanding() == 0 && out_valid !== 1'b1)
        quiet++;
      else
        quiet = 0;
      if ((pending.size() == 0 && quiet > 4) || quiet > 300)
        settled = 1'b1;
      if (waited > limit) begin
        fail($sformatf("%s: traffic did not settle in %0d cycles (%0d interrupts, %0d commands open)", what,
                       limit, pending.size(), commands_open.size() + command_queue.size()));
        settled = 1'b1;
      end
    end
    foreach (pending[i])
      if (!pending[i].out_of_range &&
          !model.drop_possible(pending[i].key, pending[i].floor_seq, pending[i].accepted, cycle))
        fail($sformatf("%s: interrupt of key 0x%09h accepted at cycle %0d never left", what, pending[i].key,
                       pending[i].accepted));
    drops_since_reset += pending.size();
    pending.delete();
  endtask


  // Bench procedures, kept out of line so that the simulator compiles them as separate functions
  class bench;

    static task host_access(bit write, bit [11:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                               output bit done);
      host_write = write;
      host_addr = addr;
      host_wdata = wdata;
      host_busy = 1'b1;
      wait (!host_busy);
      rdata = host_rdata;
      done = host_complete;
    endtask

    static task reg_write(bit [11:0] addr, bit [31:0] data);
      bit [31:0] unused;
      bit done;
      host_access(1'b1, addr, data, unused, done);
      if (done)
        model.write_register(addr, data);
      else
        mgmt_abandoned = 1'b1;
    endtask

    static task reg_read(bit [11:0] addr, output bit [31:0] data);
      bit done;
      host_access(1'b0, addr, '0, data, done);
      if (!done)
        mgmt_abandoned = 1'b1;
    endtask

    static task reg_expect(bit [11:0] addr, bit [31:0] expected, string what);
      bit [31:0] data;
      reg_read(addr, data);
      if (data !== expected)
        fail($sformatf("register %s (0x%03h) reads 0x%08h, expected 0x%08h", what, addr, data, expected));
    endtask

    static task reg_expect_model(bit [11:0] addr, string what);
      reg_expect(addr, model.register_value(addr), what);
    endtask

    static task reg_delta(bit [11:0] addr, inout bit [31:0] last, input longint low, input longint high,
                             input string what);
      bit [31:0] data;
      reg_read(addr, data);
      expect_range($sformatf("%s increase", what), longint'(data - last), low, high);
      last = data;
    endtask

    //--------------------------------------------------------------------------
    static function int random_collection();
      return random_range(0, mapped_collections - 1);
    endfunction

    // Write a table entry with junk in the reserved bits, which a read must ignore
    static function void table_put(key_t key, bit valid, bit [5:0] coll, bit [15:0] lpi);
      mapping_t mapping;
      bit [127:0] data;
      mapping.valid = valid;
      mapping.coll = coll;
      mapping.lpi = lpi;
      data = entry_data(mapping);
      data[127:48] = {random_word(), random_word(), random_word()};
      data[31:22] = 10'(random_word());
      data[15:1] = 15'(random_word());
      mem.poke(model.address(key), data);
      model.load(key, mapping);
    endfunction

    static function key_t new_key(int bank, int set);
      key_t key;
      key = key_at(bank, set);
      table_put(key, 1'b1, 6'(random_collection()), next_lpi);
      next_lpi++;
      return key;
    endfunction

    static function void offer(key_t key);
      ingress_queue.push_back(key);
    endfunction

    static function void send_command(bit [255:0] data, int forced_error = -1);
      command_request_t request;
      request.data = data;
      request.forced_error = forced_error;
      command_queue.push_back(request);
      commands_queued_total++;
    endfunction

    static function void mapti(key_t key, bit [5:0] coll, bit [15:0] lpi, int forced_error = -1);
      send_command(command_data(OP_MAPTI, key, lpi, coll, 16'h0, 1'b0), forced_error);
    endfunction

    static function void mapc(bit [5:0] coll, bit [15:0] rdist, bit valid);
      send_command(command_data(OP_MAPC, '0, 16'h0, coll, rdist, valid));
    endfunction

    static function void movi(key_t key, bit [5:0] coll, int forced_error = -1);
      send_command(command_data(OP_MOVI, key, 16'h0, coll, 16'h0, 1'b0), forced_error);
    endfunction

    static function void discard(key_t key, int forced_error = -1);
      send_command(command_data(OP_DISCARD, key, 16'h0, 6'd0, 16'h0, 1'b0), forced_error);
    endfunction

    static function void inv(key_t key, int forced_error = -1);
      send_command(command_data(OP_INV, key, 16'h0, 6'd0, 16'h0, 1'b0), forced_error);
    endfunction

    static function void invall(int forced_error = -1);
      send_command(command_data(OP_INVALL, '0, 16'h0, 6'd0, 16'h0, 1'b0), forced_error);
    endfunction

    static function void sync();
      send_command(command_data(OP_SYNC, '0, 16'h0, 6'd0, 16'h0, 1'b0));
    endfunction

    // Withdraw stimulus not yet offered
    static function void flush_stimulus();
      commands_queued_total -= command_queue.size();
      command_queue.delete();
      ingress_queue.delete();
    endfunction

    static task wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    static task wait_commands(string what, int limit = 40000);
      int waited;
      waited = 0;
      while (commands_done_total < commands_queued_total) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: %0d commands still open after %0d cycles", what,
                         commands_queued_total - commands_done_total, limit));
          return;
        end
      end
    endtask

    static task wait_outputs(longint count, string what, int limit = 40000);
      int waited;
      waited = 0;
      while (outputs_total < count) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("%s: output %0d not seen after %0d cycles", what, count, limit));
          return;
        end
      end
    endtask

    static task wait_ready(string what);
      int waited;
      waited = 0;
      while (!core_up) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("%s: the core does not come out of reset", what));
          return;
        end
      end
    endtask

    // Every response other than OKAY, and every read with rlast low, counts once
    static function bit [31:0] axi_errors_expected();
      return 32'(mem.error_responses - axi_errors_at_reset + mem.last_low_responses - last_low_at_reset);
    endfunction

    static task check_counters(string what);
      note($sformatf("%s: counters", what));
      reg_expect(REG_LOOKUPS, 32'(accepted_since_reset), "LOOKUPS");
      reg_expect(REG_DROPPED, 32'(drops_since_reset), "DROPPED");
      reg_expect(REG_AXI_ERRORS, axi_errors_expected(), "AXI_ERRORS");
    endtask

    // Compare the table in memory with the model, after every dirty entry has been written back
    static task check_table(string what);
      mapping_t stored;
      mapping_t expected;
      int compared;
      compared = 0;
      foreach (model.history[key]) begin
        if (model.uncertain.exists(key) || !model.in_range(key))
          continue;
        stored = entry_mapping(mem.peek(model.address(key)));
        expected = model.current(key);
        if (!expected.valid)
          expected = '0;
        if (!stored.valid)
          stored = '0;
        if (stored != expected)
          fail($sformatf("%s: table entry of key 0x%09h holds valid %b lpi 0x%04h coll %0d, expected %b 0x%04h %0d",
                         what, key, stored.valid, stored.lpi, stored.coll, expected.valid, expected.lpi,
                         expected.coll));
        compared++;
      end
      note($sformatf("%s: %0d table entries match", what, compared));
    endtask

    static task flush_and_check(string what);
      sync();
      invall();
      sync();
      wait_commands(what);
      drain(what);
      check_table(what);
      check_counters(what);
    endtask

    //--------------------------------------------------------------------------
    // Resets and setup

    static task core_reset(int cycles);
      @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
    endtask

    static task power_on();
      rst_n = 1'b0;
      rst_mgmt_n = 1'b0;
      repeat (4) @(posedge clk_mgmt);
      #1.3;
      rst_mgmt_n = 1'b1;
      repeat (3) @(posedge clk);
      #(period_ns / 4.0);
      rst_n = 1'b1;
      wait_ready("power-on");
      note($sformatf("out of reset after a walk of %0d cycles", walk_cycles));
    endtask

    static task map_collections();
      for (int c = 0; c < 64; c++) begin
        rdist_of[c] = 16'(random_word());
        mapc(6'(c), rdist_of[c], c < mapped_collections);
      end
      sync();
      wait_commands("collection setup");
    endtask

    static task setup(bit [47:0] base, bit [31:0] table_size);
      reg_write(REG_TABLE_BASE_LO, base[31:0]);
      reg_write(REG_TABLE_BASE_HI, {16'b0, base[47:32]});
      reg_write(REG_TABLE_SIZE, table_size);
      map_collections();
    endtask

    //--------------------------------------------------------------------------
    // Runs

    `include "itc_tests.svh"
    `include "review_cases.svh"
    `include "model_cases.svh"

  endclass

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'hdead_beef_0bad_f00d ^ (64'(seed) << 17);
    void'(random_word());
    mem.seed(seed);
    $display("[0] %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    bench::power_on();
    case (test_name)
      "workload": bench::run_workload();
      "misses": bench::run_misses();
      "commands": bench::run_commands();
      "ecc": bench::run_ecc();
      "faults": bench::run_faults();
      "locks": bench::run_locks();
      "backpressure": bench::run_backpressure();
      "resets": bench::run_resets();
      "pipeline": bench::run_pipeline();
      "random": bench::run_random();
      default: fail($sformatf("no run named %s", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (failures > 0 || mem.failures > 0) begin
      $display("BENCH FAIL %0d checks failed", failures + mem.failures);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
