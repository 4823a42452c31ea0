--- a/tb/itc_ref.sv
+++ b/tb/itc_ref.sv
@@ -34,6 +34,21 @@
     bit        reserved_set;
   } command_t;
 
+  typedef struct {
+    bit       valid;
+    bit       overflow;
+    key_t     key;
+    bit [2:0] cause;
+  } drop_record_t;
+
+  // A drop and the first and last clk edge at which it can have reached the drop record
+  typedef struct {
+    key_t     key;
+    bit [2:0] cause;
+    longint   first;
+    longint   last;
+  } drop_t;
+
   localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
 
   localparam bit [7:0] OP_MAPTI = 8'h01;
@@ -63,7 +78,7 @@
   localparam bit [11:0] REG_DROP_KEY_LO = 12'h064;
   localparam bit [11:0] REG_DROP_CAUSE = 12'h068;
 
-  localparam bit [31:0] ID_VALUE = 32'h4954_4301;
+  localparam bit [31:0] ID_VALUE = 32'h4954_4312;
   localparam bit [31:0] TABLE_SIZE_RESET = 32'h0000_1014;
   localparam bit [31:0] ECC_INJECT_FIELDS = 32'h8033_3F3F;
 
@@ -140,6 +155,36 @@
     endcase
   endfunction
 
+  // FAULTS counts drops of causes 1, 2 and 3
+  function automatic bit cause_is_fault(bit [2:0] cause);
+    return cause >= 3'd1 && cause <= 3'd3;
+  endfunction
+
+  // DROP_CAUSE and DROP_KEY_LO of a drop record
+  function automatic bit [31:0] drop_cause_word(drop_record_t record);
+    bit [19:0] device;
+    device = key_device(record.key);
+    if (!record.valid)
+      return '0;
+    return {1'b1, record.overflow, 18'b0, device[19:16], 5'b0, record.cause};
+  endfunction
+
+  function automatic bit [31:0] drop_key_word(drop_record_t record);
+    bit [19:0] device;
+    device = key_device(record.key);
+    if (!record.valid)
+      return '0;
+    return {device[15:0], key_event(record.key)};
+  endfunction
+
+  function automatic string drop_record_name(drop_record_t record);
+    if (!record.valid)
+      return "empty";
+    if (record.overflow)
+      return $sformatf("key 0x%09h cause %0d with overflow", record.key, record.cause);
+    return $sformatf("key 0x%09h cause %0d", record.key, record.cause);
+  endfunction
+
   function automatic bit [31:0] counter_sum(bit [31:0] value, longint events);
     if (events <= 0)
       return value;
@@ -221,6 +266,9 @@
     longint counter_surely[COUNTERS];
     longint counter_possibly[COUNTERS];
 
+    // First drop since the record was cleared, and whether another drop met it
+    drop_record_t drop_record;
+
     // Mappings seen since the last reset, oldest first
     version_t history[key_t][$];
     route_t routes[64][$];
@@ -244,6 +292,7 @@
       ecc_inject = '0;
       for (int i = 0; i < COUNTERS; i++)
         counter_window(i, 32'h0, 0, 0);
+      drop_record = '{default: 0};
     endfunction
 
     function void reset_routes(longint now);
@@ -308,6 +357,9 @@
         end
         REG_WAY_LOCK: way_lock = data[3:0];
         REG_ECC_INJECT: ecc_inject = data & ECC_INJECT_FIELDS;
+        REG_DROP_CAUSE:
+          if (data[31])
+            drop_record = '{default: 0};
         default:
           if (counter_index(addr) >= 0)
             counter_window(counter_index(addr), data, 0, 0);
@@ -334,6 +386,46 @@
       return counter_sum(counter_loaded[index], events - counter_surely[index]);
     endfunction
 
+    // Drops in an order that the bench knows
+    function void take_drop(key_t key, bit [2:0] cause);
+      if (drop_record.valid) begin
+        drop_record.overflow = 1'b1;
+      end else begin
+        drop_record.valid = 1'b1;
+        drop_record.key = key;
+        drop_record.cause = cause;
+      end
+    endfunction
+
+    // Records that a clearing write of DROP_CAUSE can leave, given the drops near it in the order they happened
+    // and the first and last clk edge at which the write can have taken effect. The drops before that edge are
+    // cleared, a drop on it or after it starts the new record, and any later one sets the overflow bit.
+    function void drop_window(drop_t drops[$], longint write_first, longint write_last,
+                              ref drop_record_t outcomes[$]);
+      drop_record_t outcome;
+      longint first;
+      longint last;
+      outcomes.delete();
+      for (int cleared = 0; cleared <= drops.size(); cleared++) begin
+        first = write_first;
+        last = write_last;
+        if (cleared > 0 && drops[cleared - 1].first + 1 > first)
+          first = drops[cleared - 1].first + 1;
+        if (cleared < drops.size() && drops[cleared].last < last)
+          last = drops[cleared].last;
+        if (first > last)
+          continue;
+        outcome = '{default: 0};
+        if (cleared < drops.size()) begin
+          outcome.valid = 1'b1;
+          outcome.overflow = (drops.size() - cleared > 1);
+          outcome.key = drops[cleared].key;
+          outcome.cause = drops[cleared].cause;
+        end
+        outcomes.push_back(outcome);
+      end
+    endfunction
+
     function bit register_known(bit [11:0] addr);
       case (addr)
         REG_ID, REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_TABLE_SIZE, REG_WAY_LOCK: return 1'b1;
@@ -352,6 +444,8 @@
         REG_TABLE_SIZE: return {19'b0, event_bits, 3'b0, device_bits};
         REG_WAY_LOCK: return {28'b0, way_lock};
         REG_ECC_INJECT: return ecc_inject;
+        REG_DROP_KEY_LO: return drop_key_word(drop_record);
+        REG_DROP_CAUSE: return drop_cause_word(drop_record);
         default: return (counter_index(addr) >= 0) ? counter_loaded[counter_index(addr)] : '0;
       endcase
     endfunction
