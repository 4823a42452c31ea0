--- a/rtl/itc_regs.v
+++ b/rtl/itc_regs.v
@@ -61,7 +61,7 @@
     localparam [11:0] ADDRESS_DROP_KEY_LO = 12'h064;
     localparam [11:0] ADDRESS_DROP_CAUSE = 12'h068;
 
-    localparam [31:0] BLOCK_ID = 32'h49544301;
+    localparam [31:0] BLOCK_ID = 32'h49544312;
     localparam [4:0]  DEVICE_BITS_MAX = 5'd20;
     localparam [4:0]  EVENT_BITS_MAX = 5'd16;
 
@@ -366,6 +366,7 @@
 
     // Record the first dropped interrupt
     reg        drop_record_valid;
+    reg        drop_record_overflow;
     reg [2:0]  drop_record_cause;
     reg [35:0] drop_record_key;
 
@@ -377,6 +378,16 @@
         end
     end
 
+    // Flag drops that met a full record. A drop at the clearing write starts the new record instead.
+    // The flag is set only while the record is valid, so that it can hold on the record's valid bit.
+    always @(posedge settings_clock) begin
+        if (reset) begin
+            drop_record_overflow <= 1'b0;
+        end else begin
+            drop_record_overflow <= drop_record_valid & ~clear_drop_record & (drop_record_overflow | drop_valid);
+        end
+    end
+
     always @(posedge settings_clock) begin
         if (drop_valid & (~drop_record_valid | clear_drop_record)) begin
             drop_record_cause <= drop_cause;
@@ -389,7 +400,7 @@
     wire [2:0] hit_gain = count_ones(hit_event);
     wire [2:0] corrected_gain = count_ones(ecc_corrected);
     wire [2:0] uncorrectable_gain = count_ones(ecc_uncorrectable);
-    wire       fault_gain = drop_valid & ((drop_cause == 3'd1) | (drop_cause == 3'd2));
+    wire       fault_gain = drop_valid & ((drop_cause == 3'd1) | (drop_cause == 3'd2) | (drop_cause == 3'd3));
     wire [1:0] axi_error_gain = {1'b0, axi_read_error} + {1'b0, axi_write_error};
     wire       counter_enable = reset | lookup_accepted | (|hit_event) | miss_event | (|ecc_corrected) | ecc_event
                               | drop_valid | axi_read_error | axi_write_error | write_counter;
@@ -477,8 +488,8 @@
             ADDRESS_ECC_RECORD: read_value = {32{ecc_record_valid}} & {1'b1, 1'b0, ecc_record_bank, ecc_record_set,
                                                                        ecc_record_way, 1'b0, ecc_record_dirty, 16'd0};
             ADDRESS_DROP_KEY_LO: read_value = {32{drop_record_valid}} & drop_record_key[31:0];
-            ADDRESS_DROP_CAUSE: read_value = {32{drop_record_valid}} & {1'b1, 19'd0, drop_record_key[35:32], 5'd0,
-                                                                        drop_record_cause};
+            ADDRESS_DROP_CAUSE: read_value = {32{drop_record_valid}} & {1'b1, drop_record_overflow, 18'd0,
+                                                                        drop_record_key[35:32], 5'd0, drop_record_cause};
             default: read_value = 32'd0;
         endcase
     end
