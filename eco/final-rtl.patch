diff -ruN a/rtl/oam_lane.sv b/rtl/oam_lane.sv
--- a/rtl/oam_lane.sv	2026-12-25 16:05:23.636931389 +0000
+++ b/rtl/oam_lane.sv	2026-12-25 16:08:07.520055630 +0000
@@ -12,6 +12,8 @@
   input  logic          record_valid,
   input  frame_record_t record,
   input  logic [41:0]   eighth_count,
+  input  logic          fault_tick,
+  input  logic          ais_hold,
 
   input  logic          sw_valid,
   input  logic          sw_write,
@@ -28,7 +30,9 @@
   output logic          sweep_done,
   output logic          count_frame,
   output logic          count_discard,
-  output logic          count_drop
+  output logic          count_drop,
+  output logic          count_fault,
+  output logic          count_expiry
 );
 
   // access kinds in the pipeline
@@ -39,6 +43,7 @@
   localparam logic [2:0] OP_READ = 3'd4;
   localparam logic [2:0] OP_WRITE = 3'd5;
   localparam logic [2:0] OP_IGNORE = 3'd6;
+  localparam logic [2:0] OP_FAULT = 3'd7;
 
   localparam logic [5:0] LOC_AGE = 6'd28;
   localparam logic [2:0] INTERVAL_NONE = 3'd7;
@@ -60,13 +65,30 @@
     logic       rdi;
     logic [1:0] integ;
     logic       pending;
+    logic       fault_sf;
+    logic       fault_ais;
+    logic [1:0] fault_age;
   } path_defect_t;
 
   typedef struct packed {
     logic [2:0] op;
+    logic       aging;
     logic [8:0] entry;
   } access_t;
 
+  // Outcomes of a frame worked out in the capture stage: the report of a fault message or CC frame for
+  // each {fault_sf, fault_ais, loc} of the word, the conditions in force ({fault_sf, fault_ais}) that a
+  // fault message replaces or ends, the condition that it sets and its signal fail with loc set and clear.
+  typedef struct packed {
+    logic       aging;
+    logic [7:0] report;
+    logic [3:0] takes;
+    logic       set_sf;
+    logic       set_ais;
+    logic       set_fail_loc;
+    logic       set_fail_clear;
+  } fault_plan_t;
+
   typedef struct packed {
     logic [8:0]   entry;
     path_setup_t  setup;
@@ -103,7 +125,6 @@
   endfunction
 
   function automatic path_word_t word_of(input path_setup_t setup, input path_defect_t defect);
-    // fault state is not kept in this revision
     word_of = '0;
     word_of.enable = setup.enable;
     word_of.role = setup.role;
@@ -115,6 +136,9 @@
     word_of.rdi = defect.rdi;
     word_of.integ = defect.integ;
     word_of.pending = defect.pending;
+    word_of.fault_sf = defect.fault_sf;
+    word_of.fault_ais = defect.fault_ais;
+    word_of.fault_age = defect.fault_age;
   endfunction
 
   // cycle parity, initialization and sweep position
@@ -142,6 +166,33 @@
   assign sweep_read = init_done & ~odd_cycle;
   assign lookup_slot = init_done & odd_cycle;
 
+  // A fault tick arms the lane, and the next sweep pass, from its read of entry 0, is an aging pass.
+  logic aging_armed;
+  logic aging_pass;
+  logic pass_start;
+  logic sweep_aging;
+  logic hold;
+
+  assign pass_start = sweep_read & (position == '0);
+  assign sweep_aging = pass_start ? aging_armed : aging_pass;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      aging_armed <= 1'b0;
+      aging_pass <= 1'b0;
+      hold <= 1'b0;
+    end else begin
+      if (pass_start) begin
+        aging_pass <= aging_armed;
+        aging_armed <= 1'b0;
+      end
+      if (fault_tick) begin
+        aging_armed <= 1'b1;
+      end
+      hold <= ais_hold;
+    end
+  end
+
   // feed registers
   logic          [FEED_STAGES:0] feed_valid;
   frame_record_t [FEED_STAGES:0] feed_record;
@@ -227,6 +278,7 @@
     if (sweep_read) begin
       issue_valid = 1'b1;
       issue.op = OP_SWEEP;
+      issue.aging = sweep_aging;
     end
     if (sw_issue) begin
       issue_valid = 1'b1;
@@ -240,16 +292,14 @@
         FRAME_CC: issue.op = OP_CC;
         FRAME_PSC: issue.op = OP_PSC;
         FRAME_RPS: issue.op = OP_RPS;
+        FRAME_AIS, FRAME_LKR: issue.op = OP_FAULT;
         default: issue.op = OP_IGNORE;
       endcase
     end
   end
 
   // path bank
-  // The fault bits read back are unused, because this revision keeps no fault state.
-  /* verilator lint_off UNUSEDSIGNAL */
   path_word_t bank_rdata;
-  /* verilator lint_on UNUSEDSIGNAL */
   logic       bank_wr_en;
   logic [8:0] bank_wr_addr;
   path_word_t bank_wdata;
@@ -367,6 +417,9 @@
     bank_defect.rdi = bank_rdata.rdi;
     bank_defect.integ = bank_rdata.integ;
     bank_defect.pending = bank_rdata.pending;
+    bank_defect.fault_sf = bank_rdata.fault_sf;
+    bank_defect.fault_ais = bank_rdata.fault_ais;
+    bank_defect.fault_age = bank_rdata.fault_age;
   end
 
   // The path one access ahead is still merging its defect state, so only its setup fields are taken here.
@@ -434,7 +487,8 @@
   logic [DATA_BITS-1:0] payload_late;
   logic                 payload_frame;
 
-  assign payload_frame = access2_valid && (access2.op == OP_CC || access2.op == OP_PSC || access2.op == OP_RPS);
+  assign payload_frame = access2_valid &&
+                         (access2.op == OP_CC || access2.op == OP_PSC || access2.op == OP_RPS || access2.op == OP_FAULT);
 
   oam_clock_gate u_payload_early_gate (
     .clk       (clk),
@@ -458,6 +512,70 @@
     payload_late <= payload_early;
   end
 
+  // The merge stage sees the fault bits and loc only as they leave the access one ahead, so work out
+  // the outcome of a frame for every value of them here and leave the merge loop a select.
+  fault_plan_t fault_plan;
+  fault_plan_t merge_plan;
+  logic        fault_remove;
+  logic        fault_link_down;
+  logic        fault_lock;
+  logic [2:0]  state;
+  logic        state_fail;
+  logic        state_fail_set;
+
+  always_comb begin
+    fault_remove = payload_late[FAULT_REMOVE_BIT];
+    fault_link_down = payload_late[FAULT_LINK_DOWN_BIT];
+    fault_lock = payload_late[FAULT_LOCK_BIT];
+    state = '0;
+    state_fail = 1'b0;
+    state_fail_set = 1'b0;
+    fault_plan = '0;
+    fault_plan.aging = access3.aging;
+    if (access3.op == OP_CC) begin
+      // a CC frame reports when it ends a LOC that decides the signal fail
+      for (int index = 0; index < 8; index++) begin
+        state = 3'(index);
+        fault_plan.report[index] = state[0] & ~state[2] & ~(hold & state[1]);
+      end
+    end
+    if (access3.op == OP_FAULT) begin
+      // condition set by the message, None for an R flag
+      if (!fault_remove) begin
+        fault_plan.set_sf = fault_lock | fault_link_down;
+        fault_plan.set_ais = ~fault_lock;
+      end
+
+      // conditions in force that the message replaces or ends: None, AIS, LKR, AIS with link down
+      case ({fault_remove, fault_lock})
+        2'b00: fault_plan.takes = 4'b1011;
+        2'b01: fault_plan.takes = 4'b1111;
+        2'b10: fault_plan.takes = 4'b1010;
+        2'b11: fault_plan.takes = 4'b0100;
+        default: fault_plan.takes = 4'b0000;
+      endcase
+
+      fault_plan.set_fail_clear = found_setup.enable & fault_plan.set_sf;
+      fault_plan.set_fail_loc = found_setup.enable & (fault_plan.set_sf | ~(hold & fault_plan.set_ais));
+
+      // a fault message reports when the condition that it sets changes the signal fail
+      for (int index = 0; index < 8; index++) begin
+        state = 3'(index);
+        state_fail = found_setup.enable & (state[2] | (state[0] & ~(hold & state[1])));
+        state_fail_set = state[0] ? fault_plan.set_fail_loc : fault_plan.set_fail_clear;
+        fault_plan.report[index] = fault_plan.takes[state[2:1]] & (state_fail_set != state_fail);
+      end
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      merge_plan <= '0;
+    end else begin
+      merge_plan <= fault_plan;
+    end
+  end
+
   // merge stage: age the stamp, then defect state, reports, messages and the bank write
   logic [5:0]   age;
   logic         expired;
@@ -465,11 +583,20 @@
   path_defect_t current;
   path_defect_t next_defect;
   logic         rdi_flag;
+  logic         frame_report;
+  logic         fault_active;
+  logic         fault_end;
+  logic         fault_takes;
+  logic         fault_fail;
+  logic         sweep_end;
+  logic         sweep_change;
   logic         report;
-  logic         report_loc;
+  logic         report_fail;
   logic         message;
   logic         discard;
   logic         taken;
+  logic         fault_taken;
+  logic         expiry;
   logic         write;
   logic         event_push;
   logic         message_drop;
@@ -480,27 +607,70 @@
     expired = merge.setup.enable && merge.setup.interval != INTERVAL_NONE && age > LOC_AGE;
     current = merge.defect_from_result1 ? result1.defect : merge.defect;
     rdi_flag = payload_late[0];
+
+    // frame outcomes, selected by the word as found
+    frame_report = merge_plan.report[{current.fault_sf, current.fault_ais, current.loc}];
+    fault_takes = merge_plan.takes[{current.fault_sf, current.fault_ais}];
+    fault_fail = current.loc ? merge_plan.set_fail_loc : merge_plan.set_fail_clear;
+
+    // aging step
+    sweep_end = merge_plan.aging & (current.fault_age == 2'd3);
+    fault_active = merge_plan.aging & (current.fault_sf | current.fault_ais);
+    fault_end = sweep_end & (current.fault_sf | current.fault_ais);
+
+    sweep_change = 1'b0;
     next_defect = current;
     report = 1'b0;
-    report_loc = 1'b0;
+    report_fail = 1'b0;
     message = 1'b0;
     discard = 1'b0;
     taken = 1'b0;
+    fault_taken = 1'b0;
+    expiry = 1'b0;
     write = 1'b0;
     if (merge_valid) begin
       case (merge.op)
         OP_SWEEP: begin
+          // The age wraps from 3 to 0 exactly when the condition ends.
+          if (fault_active) begin
+            next_defect.fault_age = current.fault_age + 2'd1;
+          end
+          if (fault_end) begin
+            next_defect.fault_sf = 1'b0;
+            next_defect.fault_ais = 1'b0;
+            expiry = 1'b1;
+          end
           if (expired && !current.loc) begin
             next_defect.loc = 1'b1;
             next_defect.rdi = 1'b0;
             next_defect.integ = 2'd0;
-            report = 1'b1;
-            report_loc = 1'b1;
-          end else if (current.pending) begin
-            report = 1'b1;
-            report_loc = merge.setup.enable & current.loc;
           end
-          write = report;
+
+          // Report a change of signal fail, by the condition in force: None, AIS, then LKR or AIS with
+          // link down, where LOC does not count.
+          report_fail = (merge.setup.enable & current.loc) | expired;
+          case ({current.fault_sf, current.fault_ais})
+            2'b00: begin
+              sweep_change = expired & ~current.loc;
+            end
+            2'b01: begin
+              if (sweep_end) begin
+                sweep_change = expired ? (~current.loc | hold) : (merge.setup.enable & current.loc & hold);
+              end else begin
+                sweep_change = expired & ~current.loc & ~hold;
+                report_fail = ~hold & ((merge.setup.enable & current.loc) | expired);
+              end
+            end
+            default: begin
+              if (sweep_end) begin
+                sweep_change = ~expired & merge.setup.enable & ~current.loc;
+              end else begin
+                report_fail = merge.setup.enable;
+              end
+            end
+          endcase
+          report = current.pending | sweep_change;
+          write = report | fault_active | (expired & !current.loc);
         end
         OP_CC: begin
           if (!merge.setup.enable) begin
@@ -508,10 +678,8 @@
           end else begin
             write = 1'b1;
             taken = 1'b1;
-            if (current.loc) begin
-              next_defect.loc = 1'b0;
-              report = 1'b1;
-            end
+            next_defect.loc = 1'b0;
+            report = frame_report;
             next_defect.integ = 2'd0;
             if (rdi_flag != current.rdi && current.integ != 2'd2) begin
               next_defect.integ = current.integ + 1'b1;
@@ -521,6 +689,22 @@
             end
           end
         end
+        OP_FAULT: begin
+          if (!merge.setup.enable) begin
+            discard = 1'b1;
+          end else begin
+            write = 1'b1;
+            taken = 1'b1;
+            fault_taken = 1'b1;
+            if (fault_takes) begin
+              next_defect.fault_sf = merge_plan.set_sf;
+              next_defect.fault_ais = merge_plan.set_ais;
+              next_defect.fault_age = 2'd0;
+              report_fail = fault_fail;
+              report = frame_report;
+            end
+          end
+        end
         OP_PSC, OP_RPS: begin
           if (!merge.setup.enable) begin
             discard = 1'b1;
@@ -535,6 +719,9 @@
             next_defect.loc = 1'b0;
             next_defect.rdi = 1'b0;
             next_defect.integ = 2'd0;
+            next_defect.fault_sf = 1'b0;
+            next_defect.fault_ais = 1'b0;
+            next_defect.fault_age = 2'd0;
           end
         end
         default: begin
@@ -553,7 +740,7 @@
     new_event = '0;
     new_event.group = merge.setup.group;
     new_event.role = merge.setup.role;
-    new_event.data[0] = report_loc;
+    new_event.data[0] = report_fail;
     if (message) begin
       new_event.kind = (merge.op == OP_PSC) ? EV_PSC[1:0] : EV_RPS[1:0];
       new_event.data = payload_late;
@@ -592,11 +779,16 @@
     result3.defect <= result2.defect;
   end
 
-  // Drive zero outside the answer cycle, because the top ORs the read data of all lanes.
+  // Drive zero outside the answer cycle, because the top ORs the read data of all lanes. AIS hides
+  // the stored loc from software.
+  path_word_t read_word;
+
   always_comb begin
+    read_word = word_of(result1.setup, result1.defect);
+    read_word.loc = result1.defect.loc & ~result1.defect.fault_ais;
     sw_rdata = '0;
     if (sw_done) begin
-      sw_rdata = word_of(result1.setup, result1.defect);
+      sw_rdata = read_word;
     end
   end
 
@@ -640,6 +832,8 @@
       count_discard <= 1'b0;
       count_drop <= 1'b0;
       drop_held <= 1'b0;
+      count_fault <= 1'b0;
+      count_expiry <= 1'b0;
     end else begin
       sw_done <= merge_valid && (merge.op == OP_READ || merge.op == OP_WRITE);
       sweep_done <= merge_valid && merge.op == OP_SWEEP && merge.entry == LAST_ENTRY;
@@ -647,6 +841,8 @@
       count_discard <= discard;
       count_drop <= queue_drop | message_drop | drop_held;
       drop_held <= queue_drop & message_drop;
+      count_fault <= fault_taken;
+      count_expiry <= expiry;
     end
   end
 
diff -ruN a/rtl/oam_parser.sv b/rtl/oam_parser.sv
--- a/rtl/oam_parser.sv	2026-12-25 16:05:23.637043990 +0000
+++ b/rtl/oam_parser.sv	2026-12-25 16:08:07.519493515 +0000
@@ -28,11 +28,21 @@
 
   localparam logic [4:0] DIAG_DETECT_EXPIRED = 5'd1;
 
+  // fault management header
+  localparam logic [3:0] FAULT_VERSION = 4'd1;
+  localparam logic [7:0] FAULT_TYPE_AIS = 8'd1;
+  localparam logic [7:0] FAULT_TYPE_LKR = 8'd2;
+  localparam logic [9:0] FAULT_HEADER_BYTES = 10'd9;
+  localparam logic [5:0] BEAT_COUNT_MAX = 6'd63;
+
   logic        beat_valid;
   logic [7:0]  beat_version;
   logic [15:0] beat_type;
   logic [5:0]  beat_code;
   logic [7:0]  beat_path;
+  logic [1:0]  beat_version_high;
+  logic [7:0]  beat_message;
+  logic [1:0]  beat_flags;
   logic [7:0]  beat_keep;
   logic        beat_last;
   logic [11:0] beat_user;
@@ -46,13 +56,12 @@
     end
   end
 
-  // The reserved byte of the channel header (bits 55:48) is ignored on reception, and of the payload
-  // word only the request or diagnostic code (bits 29:24) and the Path field (bits 7:0) are used, so
-  // the other bits are not registered.
-  logic [7:0]  unused_reserved;
-  logic [17:0] unused_payload;
+  // The reserved byte of the channel header (bits 55:48) and the FPath field and reserved flags of the
+  // payload word (bits 15:10) are ignored on reception, so they are not registered.
+  logic [7:0] unused_reserved;
+  logic [5:0] unused_payload;
   assign unused_reserved = ing_tdata[55:48];
-  assign unused_payload = {ing_tdata[31:30], ing_tdata[23:8]};
+  assign unused_payload = ing_tdata[15:10];
 
   always_ff @(posedge clk) begin
     beat_version <= ing_tdata[63:56];
@@ -64,15 +73,41 @@
     beat_user <= ing_tuser;
   end
 
+  // payload fields of fault messages
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      beat_version_high <= 2'd0;
+      beat_message <= 8'd0;
+      beat_flags <= 2'd0;
+    end else begin
+      beat_version_high <= ing_tdata[31:30];
+      beat_message <= ing_tdata[23:16];
+      beat_flags <= ing_tdata[9:8];
+    end
+  end
+
   logic       in_frame;
-  logic [1:0] beat_count;
+  logic [5:0] beat_count;
   logic       frame_good;
   logic [2:0] frame_lane;
   logic [2:0] header_kind;
   logic       lane_exists;
-  logic [1:0] last_index;
+  logic [5:0] last_index;
   logic       first_beat;
   logic       frame_accept;
+  logic [2:0] fault_kind;
+
+  // decode the fault management header
+  always_comb begin
+    fault_kind = FRAME_NONE;
+    if ({beat_version_high, beat_code[5:4]} == FAULT_VERSION && beat_path != 8'd0) begin
+      case (beat_message)
+        FAULT_TYPE_AIS: fault_kind = FRAME_AIS;
+        FAULT_TYPE_LKR: fault_kind = FRAME_LKR;
+        default:        fault_kind = FRAME_NONE;
+      endcase
+    end
+  end
 
   // decode the channel header
   always_comb begin
@@ -82,6 +117,7 @@
         ACH_BFD_CC: header_kind = FRAME_CC;
         ACH_PSC:    header_kind = FRAME_PSC;
         ACH_RPS:    header_kind = FRAME_RPS;
+        ACH_FAULT:  header_kind = fault_kind;
         default:    header_kind = FRAME_NONE;
       endcase
     end
@@ -96,6 +132,14 @@
       FRAME_CC: header_data[0] = beat_code[4:0] == DIAG_DETECT_EXPIRED;
       FRAME_PSC: header_data = {beat_path != '0, beat_code[5:2]};
       FRAME_RPS: header_data[3:0] = beat_code[5:2];
+      FRAME_AIS: begin
+        header_data[FAULT_REMOVE_BIT] = beat_flags[0];
+        header_data[FAULT_LINK_DOWN_BIT] = beat_flags[1];
+      end
+      FRAME_LKR: begin
+        header_data[FAULT_REMOVE_BIT] = beat_flags[0];
+        header_data[FAULT_LOCK_BIT] = 1'b1;
+      end
       default: header_data = '0;
     endcase
   end
@@ -105,30 +149,72 @@
 
   // index of the last beat of the open frame
   always_comb begin
-    last_index = 2'd1;
+    last_index = 6'd1;
     if (record.kind == FRAME_CC) begin
-      last_index = 2'd3;
+      last_index = 6'd3;
     end
   end
 
-  assign frame_accept = !first_beat && frame_good && (beat_keep == KEEP_LAST) && (beat_count == last_index);
+  // A fault message is 9 bytes plus its Total TLV Length, which is the first byte of the second beat.
+  logic       fault_frame;
+  logic [7:0] tlv_length;
+  logic [7:0] frame_tlv_length;
+  logic [3:0] last_bytes;
+  logic [9:0] frame_length;
+  logic       fault_length_good;
+  logic       fixed_length_good;
+
+  assign fault_frame = (record.kind == FRAME_AIS) || (record.kind == FRAME_LKR);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      tlv_length <= 8'd0;
+    end else if (beat_valid && !first_beat && beat_count == 6'd1) begin
+      tlv_length <= beat_version;
+    end
+  end
+
+  assign frame_tlv_length = (beat_count == 6'd1) ? beat_version : tlv_length;
+
+  // bytes of the last beat, zero for a pattern that is not contiguous from bit 7
+  always_comb begin
+    last_bytes = 4'd0;
+    case (beat_keep)
+      8'h80: last_bytes = 4'd1;
+      8'hC0: last_bytes = 4'd2;
+      8'hE0: last_bytes = 4'd3;
+      8'hF0: last_bytes = 4'd4;
+      8'hF8: last_bytes = 4'd5;
+      8'hFC: last_bytes = 4'd6;
+      8'hFE: last_bytes = 4'd7;
+      8'hFF: last_bytes = 4'd8;
+      default: last_bytes = 4'd0;
+    endcase
+  end
+
+  assign frame_length = {1'b0, beat_count, 3'b000} + 10'(last_bytes);
+  assign fault_length_good = (last_bytes != 4'd0) && (frame_length == FAULT_HEADER_BYTES + 10'(frame_tlv_length));
+  assign fixed_length_good = (beat_keep == KEEP_LAST) && (beat_count == last_index);
+
+  assign frame_accept = !first_beat && frame_good && (fault_frame ? fault_length_good : fixed_length_good);
 
   // frame state
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_frame <= 1'b0;
-      beat_count <= 2'd0;
+      beat_count <= 6'd0;
       frame_good <= 1'b0;
     end else if (beat_valid) begin
       in_frame <= !beat_last;
       if (first_beat) begin
-        beat_count <= 2'd1;
+        beat_count <= 6'd1;
         frame_good <= (header_kind != FRAME_NONE) && lane_exists && init_done && (beat_keep == KEEP_FULL);
       end else begin
-        if (beat_count != 2'd3) begin
-          beat_count <= beat_count + 2'd1;
+        // Stop at 63 rather than wrap, so that no longer frame can match a fault message length.
+        if (beat_count != BEAT_COUNT_MAX) begin
+          beat_count <= beat_count + 6'd1;
         end
-        frame_good <= frame_good && (beat_keep == KEEP_FULL) && (beat_count != last_index);
+        frame_good <= frame_good && (beat_keep == KEEP_FULL) && (fault_frame || beat_count != last_index);
       end
     end
   end
diff -ruN a/rtl/oam_pkg.sv b/rtl/oam_pkg.sv
--- a/rtl/oam_pkg.sv	2026-12-25 16:05:23.637100386 +0000
+++ b/rtl/oam_pkg.sv	2026-12-25 16:08:07.519547947 +0000
@@ -44,8 +44,12 @@
   localparam logic [2:0] FRAME_LKR = 3'd5;
 
   // Frame and event data. A CC record carries the RDI flag in bit 0, a PSC or RPS record the request
-  // in bits 3:0 and, for PSC, a non-zero Path field in bit 4.
+  // in bits 3:0 and, for PSC, a non-zero Path field in bit 4. An AIS or LKR record carries the R flag
+  // in bit 0, the L flag of an AIS in bit 1 and a set bit 2 for LKR, so both share one access code.
   localparam int DATA_BITS = 5;
+  localparam int FAULT_REMOVE_BIT = 0;
+  localparam int FAULT_LINK_DOWN_BIT = 1;
+  localparam int FAULT_LOCK_BIT = 2;
 
   // parser to lane
   typedef struct packed {
@@ -65,7 +69,9 @@
     logic rdi;
     logic [1:0] integ;
     logic pending;
-    logic [3:0] fault;
+    logic fault_sf;
+    logic fault_ais;
+    logic [1:0] fault_age;
     logic spare;
   } path_word_t;
 
diff -ruN a/rtl/oam_regs.sv b/rtl/oam_regs.sv
--- a/rtl/oam_regs.sv	2026-12-25 16:05:23.637159337 +0000
+++ b/rtl/oam_regs.sv	2026-12-25 16:08:07.519603401 +0000
@@ -20,6 +20,8 @@
   output logic [7:0]           prescale,
   output logic [14:0]          wtr_time,
   output logic [11:0]          refresh_passes,
+  output logic [7:0]           fault_period,
+  output logic                 ais_hold,
 
   output logic [NUM_LANES-1:0] path_req_valid,
   output logic                 path_req_write,
@@ -42,13 +44,16 @@
   input  logic                 sweep_done,
   input  logic                 count_update,
   input  logic                 count_message,
-  input  logic                 count_owed
+  input  logic                 count_owed,
+  input  logic [NUM_LANES-1:0] lane_count_fault,
+  input  logic [NUM_LANES-1:0] lane_count_expiry
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0100;
+  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0200;
   localparam logic [7:0]  PRESCALE_RESET = 8'd104;
   localparam logic [14:0] WTR_TIME_RESET = 15'd2841;
   localparam logic [11:0] REFRESH_PASSES_RESET = 12'd1515;
+  localparam logic [7:0]  FAULT_PERIOD_RESET = 8'd10;
 
   // register index, address bits 5:2
   localparam logic [3:0] INDEX_ID = 4'h0;
@@ -56,6 +61,9 @@
   localparam logic [3:0] INDEX_PRESCALE = 4'h2;
   localparam logic [3:0] INDEX_WTR_TIME = 4'h3;
   localparam logic [3:0] INDEX_REFRESH_PASSES = 4'h4;
+  localparam logic [3:0] INDEX_FAULT_PERIOD = 4'h5;
+  localparam logic [3:0] INDEX_CNT_FAULTS = 4'h6;
+  localparam logic [3:0] INDEX_CNT_FAULT_EXPIRIES = 4'h7;
 
   // counters, in address order from 0x0020
   localparam int CNT_BEATS = 0;
@@ -153,9 +161,9 @@
   assign path_lane = access_addr[13:11];
   assign lane_exists = 32'(path_lane) < NUM_LANES;
 
-  assign csr_readable = (csr_index <= INDEX_REFRESH_PASSES) || csr_index[3];
+  assign csr_readable = (csr_index <= INDEX_CNT_FAULT_EXPIRIES) || csr_index[3];
   assign csr_writable = (csr_index == INDEX_PRESCALE) || (csr_index == INDEX_WTR_TIME) ||
-                        (csr_index == INDEX_REFRESH_PASSES);
+                        (csr_index == INDEX_REFRESH_PASSES) || (csr_index == INDEX_FAULT_PERIOD);
 
   // errors and group operations
   always_comb begin
@@ -178,6 +186,8 @@
   end
 
   logic [31:0] counter [8];
+  logic [31:0] fault_counter;
+  logic [31:0] expiry_counter;
   logic [31:0] csr_rdata;
 
   // register read
@@ -189,6 +199,9 @@
       INDEX_PRESCALE:       csr_rdata = {24'd0, prescale};
       INDEX_WTR_TIME:       csr_rdata = {17'd0, wtr_time};
       INDEX_REFRESH_PASSES: csr_rdata = {20'd0, refresh_passes};
+      INDEX_FAULT_PERIOD:   csr_rdata = {23'd0, ais_hold, fault_period};
+      INDEX_CNT_FAULTS:     csr_rdata = fault_counter;
+      INDEX_CNT_FAULT_EXPIRIES: csr_rdata = expiry_counter;
       default: begin
         if (csr_index[3]) begin
           csr_rdata = counter[csr_index[2:0]];
@@ -306,6 +319,8 @@
       prescale <= PRESCALE_RESET;
       wtr_time <= WTR_TIME_RESET;
       refresh_passes <= REFRESH_PASSES_RESET;
+      fault_period <= FAULT_PERIOD_RESET;
+      ais_hold <= 1'b0;
     end else if (state == ST_DECODE && is_csr && access_write) begin
       if (csr_index == INDEX_PRESCALE) begin
         prescale <= access_lower[7:0];
@@ -316,6 +331,10 @@
       if (csr_index == INDEX_REFRESH_PASSES) begin
         refresh_passes <= access_lower[11:0];
       end
+      if (csr_index == INDEX_FAULT_PERIOD) begin
+        fault_period <= access_lower[7:0];
+        ais_hold <= access_lower[8];
+      end
     end
   end
 
@@ -328,6 +347,8 @@
   logic                 update_pulse;
   logic                 message_pulse;
   logic                 owed_pulse;
+  logic [NUM_LANES-1:0] lane_fault_pulse;
+  logic [NUM_LANES-1:0] lane_expiry_pulse;
 
   // Register the pulses next to the counters first, because they come from all over the block.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -341,6 +362,8 @@
       update_pulse <= 1'b0;
       message_pulse <= 1'b0;
       owed_pulse <= 1'b0;
+      lane_fault_pulse <= '0;
+      lane_expiry_pulse <= '0;
     end else begin
       beat_pulse <= count_beat;
       lane_frame_pulse <= lane_count_frame;
@@ -351,22 +374,30 @@
       update_pulse <= count_update;
       message_pulse <= count_message;
       owed_pulse <= count_owed;
+      lane_fault_pulse <= lane_count_fault;
+      lane_expiry_pulse <= lane_count_expiry;
     end
   end
 
   logic [3:0] lane_frames;
   logic [3:0] lane_discards;
   logic [3:0] lane_drops;
+  logic [3:0] lane_faults;
+  logic [3:0] lane_expiries;
 
   // lane pulses that fall in one cycle
   always_comb begin
     lane_frames = 4'd0;
     lane_discards = 4'd0;
     lane_drops = 4'd0;
+    lane_faults = 4'd0;
+    lane_expiries = 4'd0;
     for (int lane = 0; lane < NUM_LANES; lane++) begin
       lane_frames = lane_frames + 4'(lane_frame_pulse[lane]);
       lane_discards = lane_discards + 4'(lane_discard_pulse[lane]);
       lane_drops = lane_drops + 4'(lane_drop_pulse[lane]);
+      lane_faults = lane_faults + 4'(lane_fault_pulse[lane]);
+      lane_expiries = lane_expiries + 4'(lane_expiry_pulse[lane]);
     end
   end
 
@@ -378,6 +409,8 @@
   logic       update_step;
   logic       message_step;
   logic       owed_step;
+  logic [3:0] fault_step;
+  logic [3:0] expiry_step;
 
   // A frame counts when its lane takes it, so that every frame is counted once in frames, discards or drops.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -390,6 +423,8 @@
       update_step <= 1'b0;
       message_step <= 1'b0;
       owed_step <= 1'b0;
+      fault_step <= 4'd0;
+      expiry_step <= 4'd0;
     end else begin
       beat_step <= beat_pulse;
       frame_step <= lane_frames;
@@ -399,6 +434,8 @@
       update_step <= update_pulse;
       message_step <= message_pulse;
       owed_step <= owed_pulse;
+      fault_step <= lane_faults;
+      expiry_step <= lane_expiries;
     end
   end
 
@@ -408,6 +445,8 @@
       for (int index = 0; index < 8; index++) begin
         counter[index] <= 32'd0;
       end
+      fault_counter <= 32'd0;
+      expiry_counter <= 32'd0;
     end else begin
       counter[CNT_BEATS] <= counter[CNT_BEATS] + 32'(beat_step);
       counter[CNT_FRAMES] <= counter[CNT_FRAMES] + 32'(frame_step);
@@ -417,6 +456,8 @@
       counter[CNT_UPDATES] <= counter[CNT_UPDATES] + 32'(update_step);
       counter[CNT_MESSAGES] <= counter[CNT_MESSAGES] + 32'(message_step);
       counter[CNT_OWED] <= counter[CNT_OWED] + 32'(owed_step);
+      fault_counter <= fault_counter + 32'(fault_step);
+      expiry_counter <= expiry_counter + 32'(expiry_step);
     end
   end
 
diff -ruN a/rtl/oam_timebase.sv b/rtl/oam_timebase.sv
--- a/rtl/oam_timebase.sv	2026-12-25 16:05:23.637465581 +0000
+++ b/rtl/oam_timebase.sv	2026-12-25 16:08:07.519857788 +0000
@@ -5,8 +5,10 @@
   input  logic        rst_n,
   input  logic [7:0]  prescale,
   input  logic [11:0] refresh_passes,
+  input  logic [7:0]  fault_period,
 
   output logic [41:0] eighth_count,
+  output logic        fault_tick,
 
   output logic        timer_valid,
   input  logic        timer_taken,
@@ -16,6 +18,7 @@
 );
 
   localparam int CODES = 7;
+  localparam int SECOND_CODE = 3;
 
   // the group timer makes 2,048 visits in 3,300 ticks
   localparam logic [11:0] VISIT_STEP = 12'd2048;
@@ -80,6 +83,29 @@
         end
       end
     end
+  end
+
+  // Divide the eighth of the 1 s interval by the fault period, 0 acting as 1. The count reloads only
+  // at a fault tick, so a new period starts after the next tick.
+  logic [7:0] fault_count;
+  logic [7:0] fault_reload;
+
+  assign fault_reload = (fault_period == 8'd0) ? 8'd0 : fault_period - 8'd1;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fault_count <= 8'd0;
+      fault_tick <= 1'b0;
+    end else begin
+      fault_tick <= eighth_tick[SECOND_CODE] && (fault_count == 8'd0);
+      if (eighth_tick[SECOND_CODE]) begin
+        if (fault_count == 8'd0) begin
+          fault_count <= fault_reload;
+        end else begin
+          fault_count <= fault_count - 8'd1;
+        end
+      end
+    end
   end
 
   logic [11:0] accumulator;
diff -ruN a/rtl/sanaga_oam.sv b/rtl/sanaga_oam.sv
--- a/rtl/sanaga_oam.sv	2026-12-25 16:05:23.637574706 +0000
+++ b/rtl/sanaga_oam.sv	2026-12-25 16:08:07.519968286 +0000
@@ -61,7 +61,10 @@
   logic [7:0]  prescale;
   logic [14:0] wtr_time;
   logic [11:0] refresh_passes;
+  logic [7:0]  fault_period;
+  logic        ais_hold;
   logic [41:0] eighth_count;
+  logic        fault_tick;
   logic        timer_valid;
   logic        timer_taken;
   logic [10:0] timer_group;
@@ -73,7 +76,9 @@
     .rst_n              (core_rst_n),
     .prescale           (prescale),
     .refresh_passes     (refresh_passes),
+    .fault_period       (fault_period),
     .eighth_count       (eighth_count),
+    .fault_tick         (fault_tick),
     .timer_valid        (timer_valid),
     .timer_taken        (timer_taken),
     .timer_group        (timer_group),
@@ -115,6 +120,8 @@
   logic [NUM_LANES-1:0] lane_count_discard;
   logic [NUM_LANES-1:0] lane_count_drop;
   logic [NUM_LANES-1:0] lane_sweep_done;
+  logic [NUM_LANES-1:0] lane_count_fault;
+  logic [NUM_LANES-1:0] lane_count_expiry;
   logic [NUM_LANES-1:0] path_req_valid;
   logic                 path_req_write;
   logic [8:0]           path_req_entry;
@@ -134,6 +141,8 @@
       .record_valid  (record_valid[lane]),
       .record        (record),
       .eighth_count  (eighth_count),
+      .fault_tick    (fault_tick),
+      .ais_hold      (ais_hold),
       .sw_valid      (path_req_valid[lane]),
       .sw_write      (path_req_write),
       .sw_entry      (path_req_entry),
@@ -147,7 +156,9 @@
       .sweep_done    (lane_sweep_done[lane]),
       .count_frame   (lane_count_frame[lane]),
       .count_discard (lane_count_discard[lane]),
-      .count_drop    (lane_count_drop[lane])
+      .count_drop    (lane_count_drop[lane]),
+      .count_fault   (lane_count_fault[lane]),
+      .count_expiry  (lane_count_expiry[lane])
     );
   end
 
@@ -322,6 +333,8 @@
     .prescale           (prescale),
     .wtr_time           (wtr_time),
     .refresh_passes     (refresh_passes),
+    .fault_period       (fault_period),
+    .ais_hold           (ais_hold),
     .path_req_valid     (path_req_valid),
     .path_req_write     (path_req_write),
     .path_req_entry     (path_req_entry),
@@ -341,7 +354,9 @@
     .sweep_done         (lane_sweep_done[0]),
     .count_update       (count_update),
     .count_message      (count_message),
-    .count_owed         (owed_set)
+    .count_owed         (owed_set),
+    .lane_count_fault   (lane_count_fault),
+    .lane_count_expiry  (lane_count_expiry)
   );
 
 endmodule
