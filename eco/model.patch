--- a/tb/itc_ref.sv
+++ b/tb/itc_ref.sv
@@ -67,6 +67,17 @@
   localparam bit [31:0] TABLE_SIZE_RESET = 32'h0000_1014;
   localparam bit [31:0] ECC_INJECT_FIELDS = 32'h8033_3F3F;
 
+  localparam int COUNTERS = 8;
+  localparam bit [31:0] COUNTER_TOP = 32'hFFFF_FFFF;
+  localparam int COUNTER_LOOKUPS = 0;
+  localparam int COUNTER_HITS = 1;
+  localparam int COUNTER_MISSES = 2;
+  localparam int COUNTER_CORRECTED = 3;
+  localparam int COUNTER_UNCORRECTABLE = 4;
+  localparam int COUNTER_DROPPED = 5;
+  localparam int COUNTER_FAULTS = 6;
+  localparam int COUNTER_AXI_ERRORS = 7;
+
   // Key arithmetic
   function automatic key_t make_key(bit [19:0] device, bit [15:0] event_id);
     return {device, event_id};
@@ -96,6 +107,47 @@
     return int'(index[9:2]);
   endfunction
 
+  // Counters at 0x040 to 0x05C, numbered from LOOKUPS
+  function automatic int counter_index(bit [11:0] addr);
+    if (addr < REG_LOOKUPS || addr > REG_AXI_ERRORS || addr[1:0] != 2'b00)
+      return -1;
+    return int'((addr - REG_LOOKUPS) >> 2);
+  endfunction
+
+  function automatic bit [11:0] counter_address(int index);
+    return REG_LOOKUPS + 12'(4 * index);
+  endfunction
+
+  function automatic string counter_name(int index);
+    case (index)
+      COUNTER_LOOKUPS: return "LOOKUPS";
+      COUNTER_HITS: return "HITS";
+      COUNTER_MISSES: return "MISSES";
+      COUNTER_CORRECTED: return "ECC_CORRECTED";
+      COUNTER_UNCORRECTABLE: return "ECC_UNCORRECTABLE";
+      COUNTER_DROPPED: return "DROPPED";
+      COUNTER_FAULTS: return "FAULTS";
+      default: return "AXI_ERRORS";
+    endcase
+  endfunction
+
+  // Most events that a counter can take in one clk cycle
+  function automatic int counter_most(int index);
+    case (index)
+      COUNTER_AXI_ERRORS: return 2;
+      COUNTER_HITS, COUNTER_CORRECTED, COUNTER_UNCORRECTABLE: return 4;
+      default: return 1;
+    endcase
+  endfunction
+
+  function automatic bit [31:0] counter_sum(bit [31:0] value, longint events);
+    if (events <= 0)
+      return value;
+    if (longint'(value) + events >= longint'(COUNTER_TOP))
+      return COUNTER_TOP;
+    return value + 32'(events);
+  endfunction
+
   // Table entry layout
   function automatic bit [127:0] entry_data(mapping_t mapping);
     bit [127:0] data;
@@ -164,6 +216,11 @@
     bit [3:0] way_lock;
     bit [31:0] ecc_inject;
 
+    // Counter loads, each with the bench's count of events surely and possibly taken before the write's edge
+    bit [31:0] counter_loaded[COUNTERS];
+    longint counter_surely[COUNTERS];
+    longint counter_possibly[COUNTERS];
+
     // Mappings seen since the last reset, oldest first
     version_t history[key_t][$];
     route_t routes[64][$];
@@ -185,6 +242,8 @@
       event_bits = 5'd16;
       way_lock = '0;
       ecc_inject = '0;
+      for (int i = 0; i < COUNTERS; i++)
+        counter_window(i, 32'h0, 0, 0);
     endfunction
 
     function void reset_routes(longint now);
@@ -249,10 +308,32 @@
         end
         REG_WAY_LOCK: way_lock = data[3:0];
         REG_ECC_INJECT: ecc_inject = data & ECC_INJECT_FIELDS;
-        default: ;
+        default:
+          if (counter_index(addr) >= 0)
+            counter_window(counter_index(addr), data, 0, 0);
       endcase
     endfunction
 
+    // Place a counter load among the bench's events, counted in the unit that the check will use
+    function void counter_window(int index, bit [31:0] value, longint surely, longint possibly);
+      counter_loaded[index] = value;
+      counter_surely[index] = surely;
+      counter_possibly[index] = possibly;
+    endfunction
+
+    function void counter_place(int index, longint surely, longint possibly);
+      counter_window(index, counter_loaded[index], surely, possibly);
+    endfunction
+
+    // Lowest and highest value a counter may read once the bench has counted a total of events
+    function bit [31:0] counter_low(int index, longint events);
+      return counter_sum(counter_loaded[index], events - counter_possibly[index]);
+    endfunction
+
+    function bit [31:0] counter_high(int index, longint events);
+      return counter_sum(counter_loaded[index], events - counter_surely[index]);
+    endfunction
+
     function bit register_known(bit [11:0] addr);
       case (addr)
         REG_ID, REG_TABLE_BASE_LO, REG_TABLE_BASE_HI, REG_TABLE_SIZE, REG_WAY_LOCK: return 1'b1;
@@ -271,7 +352,7 @@
         REG_TABLE_SIZE: return {19'b0, event_bits, 3'b0, device_bits};
         REG_WAY_LOCK: return {28'b0, way_lock};
         REG_ECC_INJECT: return ecc_inject;
-        default: return '0;
+        default: return (counter_index(addr) >= 0) ? counter_loaded[counter_index(addr)] : '0;
       endcase
     endfunction
 
