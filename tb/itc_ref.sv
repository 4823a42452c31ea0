// Reference model

package itc_ref_pkg;

  typedef bit [35:0] key_t;

  typedef struct packed {
    bit        valid;
    bit [15:0] lpi;
    bit [5:0]  coll;
  } mapping_t;

  typedef struct {
    mapping_t mapping;
    longint   seq;
  } version_t;

  typedef struct {
    bit        valid;
    bit [15:0] rdist;
    longint    start;
    longint    stop;
    longint    seq;
  } route_t;

  typedef struct {
    bit [7:0]  opcode;
    bit [19:0] device;
    bit [15:0] event_id;
    bit [15:0] lpi;
    bit [5:0]  coll;
    bit [15:0] rdist;
    bit        map_valid;
    bit        reserved_set;
  } command_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  localparam bit [7:0] OP_MAPTI = 8'h01;
  localparam bit [7:0] OP_MAPC = 8'h02;
  localparam bit [7:0] OP_MOVI = 8'h03;
  localparam bit [7:0] OP_DISCARD = 8'h04;
  localparam bit [7:0] OP_INV = 8'h05;
  localparam bit [7:0] OP_INVALL = 8'h06;
  localparam bit [7:0] OP_SYNC = 8'h07;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_TABLE_BASE_LO = 12'h008;
  localparam bit [11:0] REG_TABLE_BASE_HI = 12'h00C;
  localparam bit [11:0] REG_TABLE_SIZE = 12'h010;
  localparam bit [11:0] REG_WAY_LOCK = 12'h014;
  localparam bit [11:0] REG_ECC_INJECT = 12'h018;
  localparam bit [11:0] REG_LOOKUPS = 12'h040;
  localparam bit [11:0] REG_HITS = 12'h044;
  localparam bit [11:0] REG_MISSES = 12'h048;
  localparam bit [11:0] REG_ECC_CORRECTED = 12'h04C;
  localparam bit [11:0] REG_ECC_UNCORRECTABLE = 12'h050;
  localparam bit [11:0] REG_DROPPED = 12'h054;
  localparam bit [11:0] REG_FAULTS = 12'h058;
  localparam bit [11:0] REG_AXI_ERRORS = 12'h05C;
  localparam bit [11:0] REG_ECC_RECORD = 12'h060;
  localparam bit [11:0] REG_DROP_KEY_LO = 12'h064;
  localparam bit [11:0] REG_DROP_CAUSE = 12'h068;

  localparam bit [31:0] ID_VALUE = 32'h4954_4301;
  localparam bit [31:0] TABLE_SIZE_RESET = 32'h0000_1014;
  localparam bit [31:0] ECC_INJECT_FIELDS = 32'h8033_3F3F;

  // Key arithmetic
  function automatic key_t make_key(bit [19:0] device, bit [15:0] event_id);
    return {device, event_id};
  endfunction

  function automatic bit [19:0] key_device(key_t key);
    return key[35:16];
  endfunction

  function automatic bit [15:0] key_event(key_t key);
    return key[15:0];
  endfunction

  function automatic bit [9:0] key_index(key_t key);
    return key[25:16] ^ key[35:26] ^ key[9:0];
  endfunction

  function automatic int key_bank(key_t key);
    bit [9:0] index;
    index = key_index(key);
    return int'(index[1:0]);
  endfunction

  function automatic int key_set(key_t key);
    bit [9:0] index;
    index = key_index(key);
    return int'(index[9:2]);
  endfunction

  // Table entry layout
  function automatic bit [127:0] entry_data(mapping_t mapping);
    bit [127:0] data;
    data = '0;
    data[0] = mapping.valid;
    data[21:16] = mapping.coll;
    data[47:32] = mapping.lpi;
    return data;
  endfunction

  function automatic mapping_t entry_mapping(bit [127:0] data);
    mapping_t mapping;
    mapping.valid = data[0];
    mapping.coll = data[21:16];
    mapping.lpi = data[47:32];
    return mapping;
  endfunction

  // Command layout
  function automatic bit [255:0] command_data(bit [7:0] opcode, key_t key, bit [15:0] lpi, bit [5:0] coll,
                                              bit [15:0] rdist, bit map_valid);
    bit [255:0] data;
    data = '0;
    data[7:0] = opcode;
    data[27:8] = key_device(key);
    data[43:28] = key_event(key);
    data[59:44] = lpi;
    data[65:60] = coll;
    data[81:66] = rdist;
    data[82] = map_valid;
    return data;
  endfunction

  function automatic command_t decode_command(bit [255:0] data);
    command_t command;
    command.opcode = data[7:0];
    command.device = data[27:8];
    command.event_id = data[43:28];
    command.lpi = data[59:44];
    command.coll = data[65:60];
    command.rdist = data[81:66];
    command.map_valid = data[82];
    command.reserved_set = |data[255:83];
    return command;
  endfunction

  function automatic string opcode_name(bit [7:0] opcode);
    case (opcode)
      OP_MAPTI: return "MAPTI";
      OP_MAPC: return "MAPC";
      OP_MOVI: return "MOVI";
      OP_DISCARD: return "DISCARD";
      OP_INV: return "INV";
      OP_INVALL: return "INVALL";
      OP_SYNC: return "SYNC";
      default: return $sformatf("opcode 0x%02h", opcode);
    endcase
  endfunction

  class itc_ref;

    // Registers held by the core
    bit [47:0] table_base;
    bit [4:0] device_bits;
    bit [4:0] event_bits;
    bit [3:0] way_lock;
    bit [31:0] ecc_inject;

    // Mappings seen since the last reset, oldest first
    version_t history[key_t][$];
    route_t routes[64][$];
    int route_of_command[longint];
    longint sync_seq;

    // Keys whose outcome a test made open
    bit uncertain[key_t];
    bit drop_allowed[key_t];

    function new();
      reset_registers();
      reset_routes(0);
    endfunction

    function void reset_registers();
      table_base = '0;
      device_bits = 5'd20;
      event_bits = 5'd16;
      way_lock = '0;
      ecc_inject = '0;
    endfunction

    function void reset_routes(longint now);
      route_t route;
      route.valid = 1'b0;
      route.rdist = '0;
      route.start = now;
      route.stop = NEVER;
      route.seq = -1;
      for (int c = 0; c < 64; c++) begin
        routes[c].delete();
        routes[c].push_back(route);
      end
      route_of_command.delete();
    endfunction

    // Core reset: the cache is lost, so every key falls back to the memory's copy
    function void reset_core(longint now);
      reset_registers();
      reset_routes(now);
      sync_seq = 0;
      uncertain.delete();
      drop_allowed.delete();
    endfunction

    function void load(key_t key, mapping_t mapping);
      version_t version;
      version.mapping = mapping;
      version.seq = -1;
      history[key].delete();
      history[key].push_back(version);
    endfunction

    function mapping_t current(key_t key);
      if (!history.exists(key) || history[key].size() == 0)
        return '0;
      return history[key][history[key].size() - 1].mapping;
    endfunction

    function bit in_range(key_t key);
      bit [19:0] device;
      bit [15:0] event_id;
      device = key_device(key);
      event_id = key_event(key);
      return ((64'(device) >> device_bits) == 0) && ((64'(event_id) >> event_bits) == 0);
    endfunction

    function bit [47:0] address(key_t key);
      bit [63:0] offset;
      offset = (64'(key_device(key)) << event_bits) | 64'(key_event(key));
      return 48'(64'(table_base) + (offset << 4));
    endfunction

    // Register port
    function void write_register(bit [11:0] addr, bit [31:0] data);
      case (addr)
        REG_TABLE_BASE_LO: table_base[31:4] = data[31:4];
        REG_TABLE_BASE_HI: table_base[47:32] = data[15:0];
        REG_TABLE_SIZE: begin
          device_bits = (data[4:0] > 5'd20) ? 5'd20 : data[4:0];
          event_bits = (data[12:8] > 5'd16) ? 5'd16 : data[12:8];
        end
        REG_WAY_LOCK: way_lock = data[3:0];
        REG_ECC_INJECT: ecc_inject = data & ECC_INJECT_FIELDS;
        default: ;
      endcase
    endfunction

    function bit register_known(bit [11:0] addr);
      case (addr)
        REG_ID, REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_TABLE_SIZE, REG_WAY_LOCK: return 1'b1;
        REG_STATUS, REG_ECC_INJECT: return 1'b0;
        REG_LOOKUPS, REG_HITS, REG_MISSES, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE: return 1'b0;
        REG_DROPPED, REG_FAULTS, REG_AXI_ERRORS, REG_ECC_RECORD, REG_DROP_KEY_LO, REG_DROP_CAUSE: return 1'b0;
        default: return 1'b1;
      endcase
    endfunction

    function bit [31:0] register_value(bit [11:0] addr);
      case (addr)
        REG_ID: return ID_VALUE;
        REG_TABLE_BASE_LO: return {table_base[31:4], 4'b0};
        REG_TABLE_BASE_HI: return {16'b0, table_base[47:32]};
        REG_TABLE_SIZE: return {19'b0, event_bits, 3'b0, device_bits};
        REG_WAY_LOCK: return {28'b0, way_lock};
        REG_ECC_INJECT: return ecc_inject;
        default: return '0;
      endcase
    endfunction

    // Commands: returns the expected cmd_error, or 2 where either is allowed
    function int accept_command(bit [255:0] data, longint seq, longint now, int forced_error);
      command_t command;
      key_t key;
      mapping_t mapping;
      mapping_t old;
      command = decode_command(data);
      key = make_key(command.device, command.event_id);

      if (command.reserved_set || command.opcode == 8'h00 || command.opcode > OP_SYNC)
        return 1;

      case (command.opcode)
        OP_MAPTI: begin
          if (!in_range(key))
            return 1;
          mapping.valid = 1'b1;
          mapping.lpi = command.lpi;
          mapping.coll = command.coll;
          push_version(key, mapping, seq);
          if (forced_error > 0)
            uncertain[key] = 1'b1;
          else
            uncertain.delete(key);
          return (forced_error >= 0) ? forced_error : 0;
        end

        OP_MAPC: begin
          route_t route;
          route.valid = command.map_valid;
          route.rdist = command.rdist;
          route.start = now;
          route.stop = NEVER;
          route.seq = seq;
          routes[command.coll].push_back(route);
          route_of_command[seq] = int'(command.coll);
          return 0;
        end

        OP_MOVI: begin
          if (!in_range(key))
            return 1;
          old = current(key);
          if (!old.valid)
            return 1;
          if (forced_error > 0)
            return forced_error;
          mapping = old;
          mapping.coll = command.coll;
          push_version(key, mapping, seq);
          return 0;
        end

        OP_DISCARD: begin
          if (!in_range(key))
            return 1;
          mapping = '0;
          push_version(key, mapping, seq);
          if (forced_error > 0)
            uncertain[key] = 1'b1;
          else
            uncertain.delete(key);
          return (forced_error >= 0) ? forced_error : 0;
        end

        OP_INV, OP_INVALL:
          return (forced_error >= 0) ? forced_error : 0;

        default:
          return 0;
      endcase
    endfunction

    function void push_version(key_t key, mapping_t mapping, longint seq);
      version_t version;
      version.mapping = mapping;
      version.seq = seq;
      if (!history.exists(key)) begin
        version_t start;
        start.mapping = '0;
        start.seq = -1;
        history[key].push_back(start);
      end
      history[key].push_back(version);
    endfunction

    function void complete_command(bit [7:0] opcode, longint seq, longint now);
      if (opcode == OP_SYNC)
        sync_seq = seq;
      if (route_of_command.exists(seq)) begin
        int coll;
        coll = route_of_command[seq];
        for (int i = 0; i < routes[coll].size(); i++)
          if (routes[coll][i].seq == seq && i > 0)
            routes[coll][i - 1].stop = now;
        route_of_command.delete(seq);
      end
    endfunction

    // A collection change seen outside the command port, such as a lost dirty entry
    function void force_mapping(key_t key, mapping_t mapping, longint seq);
      push_version(key, mapping, seq);
    endfunction

    // Oldest version an interrupt may still see, given the last SYNC at its acceptance
    function int first_version(key_t key, longint floor_seq);
      int first;
      first = 0;
      if (uncertain.exists(key))
        return 0;
      for (int i = 0; i < history[key].size(); i++)
        if (history[key][i].seq < floor_seq)
          first = i;
      return first;
    endfunction

    function bit output_allowed(key_t key, longint floor_seq, longint accepted, longint now,
                                bit [15:0] lpi, bit [15:0] rdist);
      mapping_t mapping;
      if (!history.exists(key))
        return 1'b0;
      for (int i = first_version(key, floor_seq); i < history[key].size(); i++) begin
        mapping = history[key][i].mapping;
        if (mapping.valid && mapping.lpi == lpi)
          for (int r = 0; r < routes[mapping.coll].size(); r++)
            if (routes[mapping.coll][r].valid && routes[mapping.coll][r].rdist == rdist &&
                routes[mapping.coll][r].start <= now && routes[mapping.coll][r].stop >= accepted)
              return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit drop_possible(key_t key, longint floor_seq, longint accepted, longint now);
      mapping_t mapping;
      if (drop_allowed.exists(key))
        return 1'b1;
      if (!history.exists(key))
        return 1'b1;
      for (int i = first_version(key, floor_seq); i < history[key].size(); i++) begin
        mapping = history[key][i].mapping;
        if (!mapping.valid)
          return 1'b1;
        for (int r = 0; r < routes[mapping.coll].size(); r++)
          if (!routes[mapping.coll][r].valid && routes[mapping.coll][r].start <= now &&
              routes[mapping.coll][r].stop >= accepted)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit output_possible(key_t key, longint floor_seq);
      if (!history.exists(key))
        return 1'b0;
      for (int i = first_version(key, floor_seq); i < history[key].size(); i++)
        if (history[key][i].mapping.valid)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [15:0] route_now(bit [5:0] coll, output bit valid);
      route_t route;
      route = routes[coll][routes[coll].size() - 1];
      valid = route.valid;
      return route.rdist;
    endfunction

  endclass

endpackage
