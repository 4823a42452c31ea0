--- a/rtl/itc.v
+++ b/rtl/itc.v
@@ -108,6 +108,7 @@
     wire [3:0]   hold_req;
     wire [3:0]   op_req;
     wire [7:0]   hold_free;
+    wire [3:0]   hold_entered;
 
     // Stage C results
     wire [3:0]   c_hit;
@@ -234,6 +235,9 @@
         .hold_req           (hold_req),
         .op_req             (op_req),
         .hold_free          (hold_free),
+        .hold_entered       (hold_entered),
+        .lock_valid         (lock_valid),
+        .lock_set           (lock_set),
         .c_hit              (c_hit),
         .c_miss             (c_miss),
         .c_fault            (c_fault),
@@ -283,6 +287,7 @@
                 .hold_req          (hold_req[bank]),
                 .op_req            (op_req[bank]),
                 .hold_free         (hold_free[2*bank +: 2]),
+                .hold_entered      (hold_entered[bank]),
                 .lock_valid        (lock_valid[bank]),
                 .lock_set          (lock_set[8*bank +: 8]),
                 .fop_valid         (fop_valid[bank]),
--- a/rtl/itc_bank.v
+++ b/rtl/itc_bank.v
@@ -17,6 +17,7 @@
   output reg         hold_req,
   output             op_req,
   output reg [1:0]   hold_free,
+  output reg         hold_entered,
 
   input              lock_valid,
   input      [7:0]   lock_set,
@@ -257,6 +258,14 @@
     end
   end
 
+  // Tell the steering that a lookup went into the hold queue
+  always @(posedge clk) begin
+    if (reset)
+      hold_entered <= 1'b0;
+    else
+      hold_entered <= lookup_hold;
+  end
+
   // Arm injection from a local flop, so that the register file's path ends here and not at the macro pins.
   // Inject once per arming, because the register clears only after the done pulse.
   reg  injection_armed;
--- a/rtl/itc_ingress.v
+++ b/rtl/itc_ingress.v
@@ -1,7 +1,8 @@
 // Ingress queue and bank steering
 
 module itc_ingress #(
-    parameter MISS_DEPTH = 16
+    parameter MISS_DEPTH = 16,
+    parameter SET_BITS = 8
 ) (
     input  wire        clk,
     input  wire        reset,
@@ -25,6 +26,10 @@
     input  wire [3:0]  hold_req,
     input  wire [3:0]  op_req,
     input  wire [7:0]  hold_free,
+    input  wire [3:0]  hold_entered,
+
+    input  wire [3:0]  lock_valid,
+    input  wire [4*SET_BITS-1:0] lock_set,
 
     input  wire [3:0]  c_hit,
     input  wire [3:0]  c_miss,
@@ -54,40 +59,56 @@
     localparam [5:0] WAITER_LIMIT = 6'd63;
 
     // Queue accepted interrupts
-    reg [19:0] queue_device [0:3];
-    reg [15:0] queue_event [0:3];
-    reg [3:0]  queue_epoch;
-    reg [1:0]  read_pointer;
-    reg [1:0]  write_pointer;
-    reg [2:0]  queue_count;
-    reg        epoch;
+    // Any entry can issue, oldest first among those that can go, so that a lookup waiting for hold room
+    // never stops lookups of other sets. older[i][j] is set when entry i was accepted before entry j.
+    reg [19:0]         queue_device [0:3];
+    reg [15:0]         queue_event [0:3];
+    reg [1:0]          queue_bank [0:3];
+    reg [SET_BITS-1:0] queue_set [0:3];
+    reg [3:0]          queue_epoch;
+    reg [3:0]          queue_valid;
+    reg [3:0]          older [0:3];
+    reg [2:0]          queue_count;
+    reg                epoch;
 
     wire accept = in_valid & in_ready;
 
+    // Write the lowest free entry
+    wire [3:0] queue_free = ~queue_valid;
+    wire [3:0] write_select = queue_free & (~queue_free + 4'd1);
+
+    // Hash the bank and set on the way in
+    wire [1:0]          in_bank = in_device_id[1:0] ^ in_device_id[11:10] ^ in_event_id[1:0];
+    wire [SET_BITS-1:0] in_set = in_device_id[SET_BITS+11:12] ^ in_device_id[SET_BITS+1:2] ^ in_event_id[SET_BITS+1:2];
+
+    integer entry;
+
     always @(posedge clk) begin
-        if (accept) begin
-            queue_device[write_pointer] <= in_device_id;
-            queue_event[write_pointer] <= in_event_id;
-            queue_epoch[write_pointer] <= epoch;
+        for (entry = 0; entry < 4; entry = entry + 1) begin
+            if (accept && write_select[entry]) begin
+                queue_device[entry] <= in_device_id;
+                queue_event[entry] <= in_event_id;
+                queue_bank[entry] <= in_bank;
+                queue_set[entry] <= in_set;
+                queue_epoch[entry] <= epoch;
+            end
         end
     end
 
-    // Hash the queue head
-    wire        head_valid = queue_count != 3'd0;
-    wire [19:0] head_device = queue_device[read_pointer];
-    wire [15:0] head_event = queue_event[read_pointer];
-    wire [1:0]  head_bank = head_device[1:0] ^ head_device[11:10] ^ head_event[1:0];
-    wire [3:0]  head_select = 4'b0001 << head_bank;
-
-    assign issue_key = {head_device, head_event};
-    assign issue_epoch = queue_epoch[read_pointer];
+    always @(posedge clk) begin
+        for (entry = 0; entry < 4; entry = entry + 1) begin
+            if (accept && write_select[entry]) begin
+                older[entry] <= 4'd0;
+            end else if (accept) begin
+                older[entry] <= older[entry] | write_select;
+            end
+        end
+    end
 
-    // Check the key against the table size
+    // Check each key against the table size
     wire [19:0] device_outside = {20{1'b1}} << device_bits;
     wire [15:0] event_outside = {16{1'b1}} << event_bits;
 
-    assign issue_fault = (|(head_device & device_outside)) | (|(head_event & event_outside));
-
     // Check credits
     reg [4:0] miss_credits;
     reg [3:0] egress_free;
@@ -109,7 +130,8 @@
     reg  [1:0] hold_pointer;
     reg  [1:0] hold_offset;
     reg  [3:0] hold_rotated;
-    wire [3:0] hold_candidates = hold_req & ~op_req & {4{~deliver}};
+    // A resumed lookup takes an egress slot again, as a new lookup does
+    wire [3:0] hold_candidates = hold_req & ~op_req & {4{~deliver & egress_spare}};
     wire       hold_any = |hold_candidates;
 
     always @(*) begin
@@ -135,44 +157,94 @@
     assign hold_grant = {4{hold_any}} & (4'b0001 << hold_bank);
 
     // Check hold room per bank
-    // A lookup loaded at the last edge may still move into the hold queue, so it needs a second free entry.
-    reg  [3:0] bank_loaded;
-    wire [3:0] bank_open;
+    // Only a lookup whose set is locked now moves into the hold queue at the next stage, because the bank
+    // checks it against this cycle's lock. Such a lookup needs a free hold entry, and a second one when the
+    // last edge loaded a lookup that may also be held.
+    reg  [3:0] bank_loaded_held;
+    wire [3:0] room;
 
     genvar bank;
     generate
         for (bank = 0; bank < 4; bank = bank + 1) begin : g_room
             wire room_one = hold_free[2*bank+1] | hold_free[2*bank];
             wire room_two = hold_free[2*bank+1];
-            assign bank_open[bank] = ~op_req[bank] & (bank_loaded[bank] ? room_two : room_one);
+            assign room[bank] = bank_loaded_held[bank] ? room_two : room_one;
+        end
+    endgenerate
+
+    // Find the entries that can issue
+    wire [3:0] entry_held;
+    wire [3:0] entry_open;
+    wire [3:0] entry_fault;
+
+    genvar slot;
+    generate
+        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
+            wire [1:0]          slot_bank = queue_bank[slot];
+            wire [SET_BITS-1:0] slot_lock_set = lock_set[SET_BITS*slot_bank +: SET_BITS];
+            assign entry_held[slot] = lock_valid[slot_bank] & (queue_set[slot] == slot_lock_set);
+            assign entry_open[slot] = queue_valid[slot] & ~op_req[slot_bank] & (~entry_held[slot] | room[slot_bank]);
+            assign entry_fault[slot] = (|(queue_device[slot] & device_outside)) | (|(queue_event[slot] & event_outside));
         end
     endgenerate
 
+    // Pick the oldest entry that can issue
+    reg [3:0] entry_select;
+
+    always @(*) begin
+        for (entry = 0; entry < 4; entry = entry + 1) begin
+            entry_select[entry] = entry_open[entry]
+                                & ~|(entry_open & {older[3][entry], older[2][entry], older[1][entry], older[0][entry]});
+        end
+    end
+
+    reg [19:0] issue_device;
+    reg [15:0] issue_event;
+    reg        selected_epoch;
+    reg        selected_fault;
+    reg [3:0]  selected_bank;
+    reg        selected_held;
+
+    always @(*) begin
+        issue_device = 20'd0;
+        issue_event = 16'd0;
+        selected_epoch = 1'b0;
+        selected_fault = 1'b0;
+        selected_bank = 4'd0;
+        selected_held = 1'b0;
+        for (entry = 0; entry < 4; entry = entry + 1) begin
+            issue_device = issue_device | (queue_device[entry] & {20{entry_select[entry]}});
+            issue_event = issue_event | (queue_event[entry] & {16{entry_select[entry]}});
+            selected_epoch = selected_epoch | (queue_epoch[entry] & entry_select[entry]);
+            selected_fault = selected_fault | (entry_fault[entry] & entry_select[entry]);
+            selected_bank = selected_bank | ((4'b0001 << queue_bank[entry]) & {4{entry_select[entry]}});
+            selected_held = selected_held | (entry_held[entry] & entry_select[entry]);
+        end
+    end
+
+    assign issue_key = {issue_device, issue_event};
+    assign issue_epoch = selected_epoch;
+    assign issue_fault = selected_fault;
+
     // Issue the next lookup
-    wire issue_ready = head_valid & ~walk_busy & ~deliver & ~hold_any & ~command_fill
-                     & miss_credit_ok & egress_spare & waiter_ok;
+    wire issue_ready = ~walk_busy & ~deliver & ~hold_any & ~command_fill & miss_credit_ok & egress_spare & waiter_ok;
 
-    assign issue_valid = {4{issue_ready}} & head_select & bank_open;
+    assign issue_valid = {4{issue_ready}} & selected_bank;
 
     wire issue = |issue_valid;
+    wire [3:0] issue_select = entry_select & {4{issue_ready}};
 
     // Advance the queue
     wire [2:0] count_next = queue_count + {2'd0, accept} - {2'd0, issue};
 
     always @(posedge clk) begin
         if (reset) begin
-            read_pointer <= 2'd0;
-            write_pointer <= 2'd0;
+            queue_valid <= 4'd0;
             queue_count <= 3'd0;
             in_ready <= 1'b0;
             lookup_accepted <= 1'b0;
         end else begin
-            if (issue) begin
-                read_pointer <= read_pointer + 2'd1;
-            end
-            if (accept) begin
-                write_pointer <= write_pointer + 2'd1;
-            end
+            queue_valid <= (queue_valid & ~issue_select) | (write_select & {4{accept}});
             queue_count <= count_next;
             in_ready <= ~walk_busy & (count_next != 3'd4);
             lookup_accepted <= accept;
@@ -185,14 +257,14 @@
             dlv_grant <= 1'b0;
             cfill_grant <= 1'b0;
             hold_pointer <= 2'd0;
-            bank_loaded <= 4'd0;
+            bank_loaded_held <= 4'd0;
         end else begin
             dlv_grant <= deliver;
             cfill_grant <= command_fill;
             if (hold_any) begin
                 hold_pointer <= hold_bank + 2'd1;
             end
-            bank_loaded <= issue_valid | hold_grant;
+            bank_loaded_held <= (issue_valid & {4{selected_held}}) | hold_grant;
         end
     end
 
@@ -202,11 +274,13 @@
     wire c_missed = |c_miss;
 
     wire [1:0] miss_credit_gain = {1'b0, c_result} + {1'b0, credit_merge} + {1'b0, credit_free};
-    wire [1:0] egress_gain = {1'b0, c_missed} + {1'b0, leave_output} + {1'b0, leave_drop};
+    // A lookup that moves into a hold queue gives its egress slot back, so held lookups never slow the others
+    wire       held = |hold_entered;
+    wire [2:0] egress_gain = {2'd0, c_missed} + {2'd0, leave_output} + {2'd0, leave_drop} + {2'd0, held};
     wire [1:0] waiter_loss = {1'b0, c_result} + {1'b0, deliver};
 
     wire [4:0] miss_credits_next = miss_credits + {3'd0, miss_credit_gain} - {4'd0, issue | command_fill};
-    wire [3:0] egress_free_next = egress_free + {2'd0, egress_gain} - {3'd0, issue | deliver};
+    wire [3:0] egress_free_next = egress_free + {1'd0, egress_gain} - {3'd0, issue | deliver | hold_any};
     wire [5:0] waiters_used_next = waiters_used + {5'd0, issue} - {4'd0, waiter_loss};
 
     always @(posedge clk) begin
@@ -253,7 +327,9 @@
             assert (!(command_fill && issue));
             assert ($onehot0({c_hit, c_fault, c_miss}));
             assert ({1'b0, miss_credits} + {4'd0, miss_credit_gain} - {5'd0, issue | command_fill} <= {1'b0, MISS_CREDITS});
-            assert ({1'b0, egress_free} + {3'd0, egress_gain} - {4'd0, issue | deliver} <= {1'b0, EGRESS_SLOTS});
+            assert ({1'b0, egress_free} + {2'd0, egress_gain} - {4'd0, issue | deliver | hold_any} <= {1'b0, EGRESS_SLOTS});
+            assert ($onehot0(hold_entered));
+            assert ($onehot0(entry_select));
             assert ({1'b0, waiters_used} + {6'd0, issue} >= {5'd0, waiter_loss});
             assert ({1'b0, pending_even} + {7'd0, accept & ~epoch} >= {6'd0, leave_even});
             assert ({1'b0, pending_odd} + {7'd0, accept & epoch} >= {6'd0, leave_odd});
