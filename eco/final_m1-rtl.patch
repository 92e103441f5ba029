--- a/rtl/oam_regs.sv
+++ b/rtl/oam_regs.sv
@@ -49,7 +49,7 @@
   input  logic [NUM_LANES-1:0] lane_count_expiry
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0200;
+  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0201;
   localparam logic [7:0]  PRESCALE_RESET = 8'd104;
   localparam logic [14:0] WTR_TIME_RESET = 15'd2841;
   localparam logic [11:0] REFRESH_PASSES_RESET = 12'd1515;
@@ -190,6 +190,7 @@
   logic [31:0] expiry_counter;
   logic [31:0] csr_rdata;
   logic [7:0]  revision;
+  logic        drop_seen;
 
   // the revision byte, from tie cells in the layout
   oam_revision #(
@@ -203,7 +204,7 @@
     csr_rdata = 32'd0;
     case (csr_index)
       INDEX_ID:             csr_rdata = {BLOCK_ID[31:8], revision};
-      INDEX_STATUS:         csr_rdata = {20'd0, 4'(NUM_LANES), 7'd0, init_done};
+      INDEX_STATUS:         csr_rdata = {20'd0, 4'(NUM_LANES), 6'd0, drop_seen, init_done};
       INDEX_PRESCALE:       csr_rdata = {24'd0, prescale};
       INDEX_WTR_TIME:       csr_rdata = {17'd0, wtr_time};
       INDEX_REFRESH_PASSES: csr_rdata = {20'd0, refresh_passes};
@@ -447,6 +448,20 @@
     end
   end
 
+  // DROP_SEEN (metal revision 1): set by the step that adds drops to CNT_DROPS, cleared by a read of STATUS
+  // that gets OKAY, in the cycle in which its read data is taken. A drop in that cycle keeps the bit set.
+  logic status_read;
+  assign status_read = (state == ST_DECODE) && is_csr && !access_write && (csr_index == INDEX_STATUS) &&
+                       request && !abandoned;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= (|drop_step) | (drop_seen & !status_read);
+    end
+  end
+
   // counters
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
