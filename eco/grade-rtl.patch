--- a/design.json
+++ b/design.json
@@ -22,8 +22,8 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 9.615,
-      "target_ns": 9.615
+      "period_ns": 8.0,
+      "target_ns": 8.0
     },
     {
       "port": "hclk",
@@ -81,7 +81,7 @@
   "flow": {
     "config": "flow/config.mk",
     "sdc": [
-      "constraints/sanaga_oam.func.sdc"
+      "constraints/sanaga_oam_125.func.sdc"
     ]
   },
   "goal": {
--- a/rtl/oam_update.sv
+++ b/rtl/oam_update.sv
@@ -33,10 +33,16 @@ module oam_update
   logic [1:0]     update_head;
   logic [1:0]     update_tail;
   logic [13:0]    sequence_number;
+  logic           sequence_owed;
+  logic [13:0]    sequence_current;
   logic           update_sent;
   logic           update_load;
   logic           update_bypass;
   update_record_t update_next;
+  logic [2:0]     count_if_load;
+  logic [2:0]     count_if_hold;
+  logic           room_if_sent;
+  logic           room_if_kept;
 
   assign update_sent = fwd_valid && fwd_ready;
 
@@ -57,6 +63,22 @@ module oam_update
     end
   end
 
+  // fwd_ready comes late from across the die, so the next count and room are worked out for both
+  // outcomes ahead of it, and the ready only selects.
+  always_comb begin
+    count_if_hold = update_count + 3'(update_valid);
+    count_if_load = update_count + 3'(update_valid) - 3'd1;
+    if (update_count == '0) begin
+      count_if_load = '0;
+    end
+    room_if_kept = 4'(update_count) + 4'(update_valid) + 4'(fwd_valid) < 4'd5;
+    room_if_sent = 4'(update_count) + 4'(update_valid) < 4'd5;
+  end
+
+  // The sequence number counts each load one cycle late, so that fwd_ready reaches no carry chain.
+  // sequence_owed marks a load that is not yet counted.
+  assign sequence_current = sequence_number + 14'(sequence_owed);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       update_count <= '0;
@@ -64,10 +86,11 @@ module oam_update
       update_tail <= '0;
       update_room <= 1'b1;
       sequence_number <= '0;
+      sequence_owed <= 1'b0;
       fwd_valid <= 1'b0;
       count_update <= 1'b0;
     end else begin
-      update_count <= update_count + 3'(update_valid && !update_bypass) - 3'(update_load && !update_bypass);
+      update_count <= update_load ? count_if_load : count_if_hold;
       if (update_valid && !update_bypass) begin
         update_tail <= update_tail + 2'd1;
       end
@@ -75,9 +98,10 @@ module oam_update
         update_head <= update_head + 2'd1;
       end
       // room for one more record next cycle: the output register and four places hold five
-      update_room <= 4'(update_count) + 4'(update_valid) + 4'(fwd_valid) - 4'(update_sent) < 4'd5;
+      update_room <= update_sent ? room_if_sent : room_if_kept;
+      sequence_number <= sequence_current;
+      sequence_owed <= update_load;
       if (update_load) begin
-        sequence_number <= sequence_number + 14'd1;
         fwd_valid <= 1'b1;
       end else if (update_sent) begin
         fwd_valid <= 1'b0;
@@ -86,14 +110,16 @@ module oam_update
     end
   end
 
+  // A record goes into the place at the tail whether or not it bypasses the FIFO, so that the write
+  // does not wait for fwd_ready. A bypassed record leaves the tail where it was, and the place stays free.
   always_ff @(posedge clk) begin
-    if (update_valid && !update_bypass) begin
+    if (update_valid) begin
       update_slot[update_tail] <= update_record;
     end
     if (update_load) begin
       fwd_data <= {update_next.ring, update_next.group, update_next.selected,
                    update_next.west_forward, update_next.east_forward, update_next.state,
-                   update_next.local_request, update_next.remote_request, sequence_number};
+                   update_next.local_request, update_next.remote_request, sequence_current};
     end
   end
 
@@ -110,21 +136,25 @@ module oam_update
   message_record_t message_next;
   logic [31:0]     payload;
 
+  logic            message_take;
+  logic            load_if_ready;
+  logic            load_if_stalled;
+
   assign beat_sent = egr_tvalid && egr_tready;
   assign message_sent = beat_sent && egr_tlast;
 
+  // egr_tready comes late from the east edge, so the load is worked out for both outcomes of the
+  // handshake ahead of it, and the ready only selects.
+  assign message_take = message_count != '0 || message_valid;
+  assign load_if_ready = (!egr_tvalid || egr_tlast) && message_take;
+  assign load_if_stalled = !egr_tvalid && message_take;
+
   always_comb begin
-    message_load = 1'b0;
-    message_bypass = 1'b0;
+    message_load = egr_tready ? load_if_ready : load_if_stalled;
+    message_bypass = message_load && message_count == '0;
     message_next = message_slot[message_head];
-    if (!egr_tvalid || message_sent) begin
-      if (message_count != '0) begin
-        message_load = 1'b1;
-      end else if (message_valid) begin
-        message_load = 1'b1;
-        message_bypass = 1'b1;
-        message_next = message_record;
-      end
+    if (message_count == '0) begin
+      message_next = message_record;
     end
   end
 
@@ -175,17 +205,36 @@ module oam_update
     end
   end
 
+  logic [63:0] first_data;
+  logic [63:0] data_if_ready;
+  logic [63:0] data_if_stalled;
+  logic [7:0]  keep_if_ready;
+  logic [7:0]  keep_if_stalled;
+
+  // next beat for both outcomes of egr_tready
+  always_comb begin
+    first_data = {8'h10, 8'h00, message_next.ring ? ACH_RPS : ACH_PSC, payload};
+    data_if_stalled = load_if_stalled ? first_data : egr_tdata;
+    keep_if_stalled = load_if_stalled ? 8'hFF : egr_tkeep;
+    data_if_ready = egr_tdata;
+    keep_if_ready = egr_tkeep;
+    if (load_if_ready) begin
+      data_if_ready = first_data;
+      keep_if_ready = 8'hFF;
+    end else if (egr_tvalid && !egr_tlast) begin
+      data_if_ready = '0;
+      keep_if_ready = 8'hF0;
+    end
+  end
+
   always_ff @(posedge clk) begin
-    if (message_valid && !message_bypass) begin
+    if (message_valid) begin
       message_slot[message_tail] <= message_record;
     end
+    egr_tdata <= egr_tready ? data_if_ready : data_if_stalled;
+    egr_tkeep <= egr_tready ? keep_if_ready : keep_if_stalled;
     if (message_load) begin
-      egr_tdata <= {8'h10, 8'h00, message_next.ring ? ACH_RPS : ACH_PSC, payload};
-      egr_tkeep <= 8'hFF;
       egr_tuser <= {message_next.direction, message_next.group};
-    end else if (beat_sent && !egr_tlast) begin
-      egr_tdata <= '0;
-      egr_tkeep <= 8'hF0;
     end
   end
 
