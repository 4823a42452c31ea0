--- a/rtl/itc_regs.v
+++ b/rtl/itc_regs.v
@@ -77,6 +77,17 @@
         end
     endfunction
 
+    // Flag a sum that passes the top: the high bits all ones and a carry out of the low three bits
+    function automatic past_top;
+        input [31:0] value;
+        input [2:0]  gain;
+        reg   [3:0]  low_sum;
+        begin
+            low_sum = {1'b0, value[2:0]} + {1'b0, gain};
+            past_top = (&value[31:3]) & low_sum[3];
+        end
+    endfunction
+
     function automatic [4:0] saturate;
         input [4:0] value;
         input [4:0] limit;
@@ -241,6 +252,15 @@
     wire write_ecc_inject = write_strobe & (held_address == ADDRESS_ECC_INJECT);
     wire clear_ecc_record = write_strobe & (held_address == ADDRESS_ECC_RECORD) & held_data[31];
     wire clear_drop_record = write_strobe & (held_address == ADDRESS_DROP_CAUSE) & held_data[31];
+    wire write_lookups = write_strobe & (held_address == ADDRESS_LOOKUPS);
+    wire write_hits = write_strobe & (held_address == ADDRESS_HITS);
+    wire write_misses = write_strobe & (held_address == ADDRESS_MISSES);
+    wire write_corrected = write_strobe & (held_address == ADDRESS_ECC_CORRECTED);
+    wire write_uncorrectable = write_strobe & (held_address == ADDRESS_ECC_UNCORRECTABLE);
+    wire write_dropped = write_strobe & (held_address == ADDRESS_DROPPED);
+    wire write_faults = write_strobe & (held_address == ADDRESS_FAULTS);
+    wire write_axi_errors = write_strobe & (held_address == ADDRESS_AXI_ERRORS);
+    wire write_counter = write_strobe & (held_address[11:5] == 7'd2) & (held_address[1:0] == 2'd0);
 
     // Clock settings on writes and records
     wire settings_clock;
@@ -372,7 +392,7 @@
     wire       fault_gain = drop_valid & ((drop_cause == 3'd1) | (drop_cause == 3'd2));
     wire [1:0] axi_error_gain = {1'b0, axi_read_error} + {1'b0, axi_write_error};
     wire       counter_enable = reset | lookup_accepted | (|hit_event) | miss_event | (|ecc_corrected) | ecc_event
-                              | drop_valid | axi_read_error | axi_write_error;
+                              | drop_valid | axi_read_error | axi_write_error | write_counter;
 
     itc_clock_gate u_gate_counters (
         .clk       (clk),
@@ -390,6 +410,27 @@
     reg [31:0] faults;
     reg [31:0] axi_errors;
 
+    // Add the events. The sums are kept as words, so that saturation and the write mux only follow them and the
+    // carry chains from the events keep their depth.
+    (* keep *) wire [31:0] lookups_sum = lookups + {31'd0, lookup_accepted};
+    (* keep *) wire [31:0] hits_sum = hits + {29'd0, hit_gain};
+    (* keep *) wire [31:0] misses_sum = misses + {31'd0, miss_event};
+    (* keep *) wire [31:0] corrected_sum = corrected + {29'd0, corrected_gain};
+    (* keep *) wire [31:0] uncorrectable_sum = uncorrectable + {29'd0, uncorrectable_gain};
+    (* keep *) wire [31:0] dropped_sum = dropped + {31'd0, drop_valid};
+    (* keep *) wire [31:0] faults_sum = faults + {31'd0, fault_gain};
+    (* keep *) wire [31:0] axi_errors_sum = axi_errors + {30'd0, axi_error_gain};
+
+    // Hold each counter at the top
+    wire lookups_full = past_top(lookups, {2'd0, lookup_accepted});
+    wire hits_full = past_top(hits, hit_gain);
+    wire misses_full = past_top(misses, {2'd0, miss_event});
+    wire corrected_full = past_top(corrected, corrected_gain);
+    wire uncorrectable_full = past_top(uncorrectable, uncorrectable_gain);
+    wire dropped_full = past_top(dropped, {2'd0, drop_valid});
+    wire faults_full = past_top(faults, {2'd0, fault_gain});
+    wire axi_errors_full = past_top(axi_errors, {1'b0, axi_error_gain});
+
     always @(posedge counter_clock) begin
         if (reset) begin
             lookups <= 32'd0;
@@ -401,14 +442,14 @@
             faults <= 32'd0;
             axi_errors <= 32'd0;
         end else begin
-            lookups <= lookups + {31'd0, lookup_accepted};
-            hits <= hits + {29'd0, hit_gain};
-            misses <= misses + {31'd0, miss_event};
-            corrected <= corrected + {29'd0, corrected_gain};
-            uncorrectable <= uncorrectable + {29'd0, uncorrectable_gain};
-            dropped <= dropped + {31'd0, drop_valid};
-            faults <= faults + {31'd0, fault_gain};
-            axi_errors <= axi_errors + {30'd0, axi_error_gain};
+            lookups <= write_lookups ? held_data : (lookups_sum | {32{lookups_full}});
+            hits <= write_hits ? held_data : (hits_sum | {32{hits_full}});
+            misses <= write_misses ? held_data : (misses_sum | {32{misses_full}});
+            corrected <= write_corrected ? held_data : (corrected_sum | {32{corrected_full}});
+            uncorrectable <= write_uncorrectable ? held_data : (uncorrectable_sum | {32{uncorrectable_full}});
+            dropped <= write_dropped ? held_data : (dropped_sum | {32{dropped_full}});
+            faults <= write_faults ? held_data : (faults_sum | {32{faults_full}});
+            axi_errors <= write_axi_errors ? held_data : (axi_errors_sum | {32{axi_errors_full}});
         end
     end
 
