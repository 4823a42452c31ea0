// Translation table memory on AXI4

`timescale 1ns/1ps

module itc_axi_mem #(
  parameter int ID_LIMIT = 24
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,

  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,

  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp
);

  typedef struct {
    bit [4:0]  id;
    bit [47:0] addr;
    longint    due;
    bit [1:0]  resp;
    bit        last_low;
  } read_t;

  typedef struct {
    bit [4:0]  id;
    bit [47:0] addr;
  } address_t;

  typedef struct {
    bit [4:0]   id;
    bit [47:0]  addr;
    bit [127:0] data;
    longint     due;
    bit [1:0]   resp;
  } write_t;

  localparam int READY_ALWAYS = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;

  localparam int ERROR_SLVERR = 2;
  localparam int ERROR_DECERR = 3;
  localparam int ERROR_LAST = 4;

  localparam longint NEVER_DUE = 64'h7fff_ffff_ffff_ffff;

  // Contents by 16-byte entry
  bit [127:0] contents[bit [43:0]];

  // Settings
  int read_latency_min = 4;
  int read_latency_max = 24;
  int write_latency_min = 4;
  int write_latency_max = 24;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  int read_error[bit [43:0]];
  int write_error[bit [43:0]];
  int write_delay[bit [43:0]];

  // Statistics
  int reads_accepted;
  int writes_accepted;
  int error_responses;
  int last_low_responses;
  int transfers_dropped;
  int failures;
  int max_reads_outstanding;

  // Addresses of accepted requests, kept while a test asks for them
  bit log_addresses;
  bit [47:0] read_log[$];
  bit [47:0] write_log[$];

  read_t reads[$];
  address_t write_addresses[$];
  bit [127:0] write_beats[$];
  write_t writes[$];
  address_t writes_open[$];

  longint cycle;
  bit [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  bit held_ar;
  bit [52:0] held_ar_value;
  bit held_aw;
  bit [52:0] held_aw_value;
  bit held_w;
  bit [127:0] held_w_value;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic bit coin();
    bit [31:0] word;
    word = random_word();
    return word[0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function void seed(int value);
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(value);
    void'(random_word());
  endfunction

  bit keep_going = $test$plusargs("keep_going");

  function void fail(string message);
    failures++;
    $display("BENCH FAIL memory at cycle %0d: %s", cycle, message);
    if (!keep_going)
      $error("memory check failed");
    if (failures >= 20)
      $fatal(1, "too many memory failures");
  endfunction

  function void set_latency(int read_min, int read_max, int write_min, int write_max);
    read_latency_min = read_min;
    read_latency_max = read_max;
    write_latency_min = write_min;
    write_latency_max = write_max;
  endfunction

  function void error_next_read(bit [47:0] addr, int kind);
    read_error[addr[47:4]] = kind;
  endfunction

  function void error_next_write(bit [47:0] addr, int resp);
    write_error[addr[47:4]] = resp;
  endfunction

  function void delay_next_write(bit [47:0] addr, int cycles);
    write_delay[addr[47:4]] = cycles;
  endfunction

  function bit [127:0] peek(bit [47:0] addr);
    if (contents.exists(addr[47:4]))
      return contents[addr[47:4]];
    return '0;
  endfunction

  function void poke(bit [47:0] addr, bit [127:0] data);
    contents[addr[47:4]] = data;
  endfunction

  function int outstanding();
    return reads.size() + writes.size() + write_addresses.size() + write_beats.size();
  endfunction

  // Search without early exits, which Verilator 5.046 can compile wrongly in inlined functions
  function bit read_open(bit [47:0] addr, bit [4:0] id, bit by_id);
    bit found;
    found = 1'b0;
    foreach (reads[i])
      if (by_id ? (reads[i].id == id) : (reads[i].addr == addr))
        found = 1'b1;
    return found;
  endfunction

  function bit write_open(bit [47:0] addr, bit [4:0] id, bit by_id);
    bit found;
    found = 1'b0;
    foreach (writes_open[i])
      if (by_id ? (writes_open[i].id == id) : (writes_open[i].addr == addr))
        found = 1'b1;
    return found;
  endfunction

  function void close_write(bit [4:0] id);
    int slot;
    slot = -1;
    foreach (writes_open[i])
      if (writes_open[i].id == id && slot < 0)
        slot = i;
    if (slot >= 0)
      writes_open.delete(slot);
  endfunction

  function void check_beat(bit [47:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst, string channel);
    if (len != 8'd0 || size != 3'd4 || burst != 2'd1)
      fail($sformatf("%s at 0x%012h has len %0d size %0d burst %0d", channel, addr, len, size, burst));
    if (addr[3:0] != 4'd0)
      fail($sformatf("%s address 0x%012h is not aligned to 16 bytes", channel, addr));
  endfunction

  function void accept_read(bit [4:0] id, bit [47:0] addr);
    read_t read;
    check_beat(addr, arlen, arsize, arburst, "read");
    if (id >= ID_LIMIT)
      fail($sformatf("read ID %0d is not below %0d", id, ID_LIMIT));
    if (read_open(addr, id, 1'b1))
      fail($sformatf("read ID %0d reused while its read is outstanding", id));
    if (read_open(addr, id, 1'b0))
      fail($sformatf("second read of 0x%012h while one is outstanding", addr));
    if (write_open(addr, id, 1'b0))
      fail($sformatf("read of 0x%012h before an earlier write of it has its response", addr));
    read.id = id;
    read.addr = addr;
    read.due = cycle + random_range(read_latency_min, read_latency_max);
    read.resp = 2'b00;
    read.last_low = 1'b0;
    if (read_error.exists(addr[47:4])) begin
      if (read_error[addr[47:4]] == ERROR_LAST)
        read.last_low = 1'b1;
      else
        read.resp = 2'(read_error[addr[47:4]]);
      read_error.delete(addr[47:4]);
    end
    reads.push_back(read);
    reads_accepted++;
    if (log_addresses)
      read_log.push_back(addr);
    if (reads.size() > max_reads_outstanding)
      max_reads_outstanding = reads.size();
  endfunction

  function void accept_write_address(bit [4:0] id, bit [47:0] addr);
    address_t entry;
    check_beat(addr, awlen, awsize, awburst, "write");
    if (id >= ID_LIMIT)
      fail($sformatf("write ID %0d is not below %0d", id, ID_LIMIT));
    if (write_open(addr, id, 1'b1))
      fail($sformatf("write ID %0d reused while its write is outstanding", id));
    if (write_open(addr, id, 1'b0))
      fail($sformatf("write of 0x%012h before an earlier write of it has its response", addr));
    entry.id = id;
    entry.addr = addr;
    write_addresses.push_back(entry);
    writes_open.push_back(entry);
    writes_accepted++;
    if (log_addresses)
      write_log.push_back(addr);
  endfunction

  function void accept_write_data(bit [127:0] data);
    if (wstrb != 16'hffff || !wlast)
      fail($sformatf("write beat has strobes 0x%04h and last %0b", wstrb, wlast));
    if (data[127:48] != '0 || data[31:22] != '0 || data[15:1] != '0)
      fail($sformatf("write data 0x%032h has reserved bits set", data));
    if (!data[0] && data != '0)
      fail($sformatf("invalid entry 0x%032h is not written as all zero", data));
    write_beats.push_back(data);
  endfunction

  function void pair_writes();
    write_t write;
    while (write_addresses.size() > 0 && write_beats.size() > 0) begin
      write.id = write_addresses[0].id;
      write.addr = write_addresses[0].addr;
      write.data = write_beats[0];
      write.due = cycle + random_range(write_latency_min, write_latency_max);
      write.resp = 2'b00;
      if (write_delay.exists(write.addr[47:4])) begin
        write.due = cycle + write_delay[write.addr[47:4]];
        write_delay.delete(write.addr[47:4]);
      end
      if (write_error.exists(write.addr[47:4])) begin
        write.resp = 2'(write_error[write.addr[47:4]]);
        write_error.delete(write.addr[47:4]);
      end
      writes.push_back(write);
      void'(write_addresses.pop_front());
      void'(write_beats.pop_front());
    end
  endfunction

  // Pick the due transfer with the earliest due cycle, ties at random
  function int pick_read();
    int best;
    best = -1;
    foreach (reads[i])
      if (reads[i].due <= cycle + 1)
        if (best < 0 || reads[i].due < reads[best].due || (reads[i].due == reads[best].due && coin()))
          best = i;
    return best;
  endfunction

  function int pick_write();
    int best;
    best = -1;
    foreach (writes[i])
      if (writes[i].due <= cycle + 1)
        if (best < 0 || writes[i].due < writes[best].due || (writes[i].due == writes[best].due && coin()))
          best = i;
    return best;
  endfunction

  function bit next_ready(bit now);
    case (ready_mode)
      READY_TOGGLE: return !now;
      READY_RANDOM: return (random_word() % 100) < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  int read_slot;
  int write_slot;

  initial begin
    arready = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    rvalid = 1'b0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    bid = '0;
    bresp = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      transfers_dropped += reads.size() + writes.size() + write_addresses.size() + write_beats.size();
      reads.delete();
      writes.delete();
      write_addresses.delete();
      write_beats.delete();
      writes_open.delete();
      held_ar = 1'b0;
      held_aw = 1'b0;
      held_w = 1'b0;
      rvalid <= 1'b0;
      bvalid <= 1'b0;
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else begin

      // Check that held requests stay put
      if (held_ar && (!arvalid || held_ar_value != {arid, araddr}))
        fail("read address changed or withdrawn before its transfer");
      if (held_aw && (!awvalid || held_aw_value != {awid, awaddr}))
        fail("write address changed or withdrawn before its transfer");
      if (held_w && (!wvalid || held_w_value != wdata))
        fail("write data changed or withdrawn before its transfer");
      held_ar = arvalid && !arready;
      held_ar_value = {arid, araddr};
      held_aw = awvalid && !awready;
      held_aw_value = {awid, awaddr};
      held_w = wvalid && !wready;
      held_w_value = wdata;

      // Take requests
      if (arvalid && arready)
        accept_read(arid, araddr);
      if (awvalid && awready)
        accept_write_address(awid, awaddr);
      if (wvalid && wready)
        accept_write_data(wdata);
      pair_writes();

      // Finish responses
      if (rvalid && rready) begin
        if (rresp != 2'b00)
          error_responses++;
        else if (!rlast)
          last_low_responses++;
        read_slot = -1;
        foreach (reads[i])
          if (reads[i].id == rid && read_slot < 0)
            read_slot = i;
        if (read_slot >= 0)
          reads.delete(read_slot);
      end
      if (bvalid && bready) begin
        if (bresp != 2'b00)
          error_responses++;
        write_slot = -1;
        foreach (writes[i])
          if (writes[i].id == bid && write_slot < 0)
            write_slot = i;
        if (write_slot >= 0) begin
          if (writes[write_slot].resp == 2'b00)
            contents[writes[write_slot].addr[47:4]] = writes[write_slot].data;
          writes.delete(write_slot);
        end
        close_write(bid);
      end

      // Present the next responses
      if (!rvalid || rready) begin
        read_slot = pick_read();
        if (read_slot >= 0) begin
          rvalid <= 1'b1;
          rid <= reads[read_slot].id;
          rdata <= peek(reads[read_slot].addr);
          rresp <= reads[read_slot].resp;
          rlast <= !reads[read_slot].last_low;
          reads[read_slot].due = NEVER_DUE;
        end else begin
          rvalid <= 1'b0;
        end
      end
      if (!bvalid || bready) begin
        write_slot = pick_write();
        if (write_slot >= 0) begin
          bvalid <= 1'b1;
          bid <= writes[write_slot].id;
          bresp <= writes[write_slot].resp;
          writes[write_slot].due = NEVER_DUE;
        end else begin
          bvalid <= 1'b0;
        end
      end

      arready <= next_ready(arready);
      awready <= next_ready(awready);
      wready <= next_ready(wready);
    end
  end

endmodule
