diff -ruN a/model/oam_model.sv b/model/oam_model.sv
--- a/model/oam_model.sv	2026-12-26 10:26:59.233390103 +0000
+++ b/model/oam_model.sv	2026-12-26 10:26:59.242538484 +0000
@@ -25,7 +25,7 @@
   localparam logic [15:0] GROUP_BASE = 16'h8000;
   localparam logic [15:0] SWITCH_BASE = 16'hA000;
   localparam logic [15:0] COMMAND_BASE = 16'hC000;
-  localparam logic [31:0] ID_VALUE = 32'h5A0A_0200;
+  localparam logic [31:0] ID_VALUE = 32'h5A0A_0201;
 
   localparam int PATHS = 4096;
   localparam int PASS_TICKS = 3300;
@@ -635,11 +635,63 @@
     logic [31:0] refresh_passes;
     logic [31:0] fault_period;
 
+    // DROP_SEEN is judged against CNT_DROPS as the bench reads it. A STATUS read served at cycle s after the
+    // last clear at cycle c returns 1 exactly when the counter at s exceeds the counter at c, because the bit
+    // and the counter move in the same step. The counter is known only at its reads, so each clear keeps
+    // bounds: the last value read before the earliest possible clear, and the first value read after the
+    // latest possible one (-1 until read). A read cut by hresetn may or may not have cleared the bit.
+    longint drops_last;
+    longint clear_low;
+    longint clear_high;
+    longint ones_open[$];
+
     function void clear();
       prescale = 104;
       wtr_time = 2841;
       refresh_passes = 1515;
       fault_period = FAULT_PERIOD_RESET;
+      drops_last = 0;
+      clear_low = 0;
+      clear_high = 0;
+      ones_open.delete();
+    endfunction
+
+    // bit 1 of a STATUS read that got OKAY; returns an error text or ""
+    function string status_read(logic seen);
+      string text;
+      text = "";
+      if (clear_high >= 0 && drops_last > clear_high && seen !== 1'b1) begin
+        text = $sformatf("STATUS bit 1 reads %0d after CNT_DROPS rose from %0d to %0d since the last clear", seen,
+                         clear_high, drops_last);
+      end
+      if (seen === 1'b1) ones_open.push_back(clear_low);
+      clear_low = drops_last;
+      clear_high = -1;
+      return text;
+    endfunction
+
+    function void status_cut();
+      clear_high = -1;
+    endfunction
+
+    // a CNT_DROPS read that got OKAY closes the STATUS reads that returned 1 since the one before
+    function string drops_read(logic [31:0] value);
+      string text;
+      text = "";
+      foreach (ones_open[i]) begin
+        if (longint'(value) <= ones_open[i] && text == "") begin
+          text = $sformatf("STATUS bit 1 read 1 although CNT_DROPS stayed at %0d from before the last clear", value);
+        end
+      end
+      ones_open.delete();
+      drops_last = longint'(value);
+      if (clear_high < 0) clear_high = drops_last;
+      return text;
+    endfunction
+
+    // DROP_SEEN as far as the counter reads so far decide it
+    function logic drop_seen_due();
+      return clear_high >= 0 && drops_last > clear_high;
     endfunction
 
     function void write(logic [15:0] address, logic [31:0] data);
@@ -664,7 +716,7 @@
     function logic [31:0] read(logic [15:0] address, int unsigned lanes);
       case (address)
         REG_ID: return ID_VALUE;
-        REG_STATUS: return {20'd0, lanes[3:0], 8'd1};
+        REG_STATUS: return {20'd0, lanes[3:0], 6'd0, drop_seen_due(), 1'b1};
         REG_PRESCALE: return prescale;
         REG_WTR_TIME: return wtr_time;
         REG_REFRESH_PASSES: return refresh_passes;
@@ -673,6 +725,11 @@
       endcase
     endfunction
 
+    // bits that a read is compared on; STATUS bit 1 is judged against CNT_DROPS instead
+    function logic [31:0] read_mask(logic [15:0] address);
+      return (address == REG_STATUS) ? 32'hFFFF_FFFD : 32'hFFFF_FFFF;
+    endfunction
+
     function int unsigned ticks();
       return prescale[7:0] == 0 ? 1 : prescale[7:0];
     endfunction
diff -ruN a/tb/oam_tb_base.sv b/tb/oam_tb_base.sv
--- a/tb/oam_tb_base.sv	2026-12-26 10:26:59.233919316 +0000
+++ b/tb/oam_tb_base.sv	2026-12-26 10:26:59.242992857 +0000
@@ -865,10 +865,25 @@
         ahb_resp = s_hresp ? RESP_ERROR : RESP_OKAY;
         ahb_rdata = s_hrdata;
       end
+      drop_seen_observe();
       ahb_phase = 3;
     end
   end
 
+  // judge DROP_SEEN on every word read of STATUS, and take every CNT_DROPS read into the model
+  function automatic void drop_seen_observe();
+    string text;
+    text = "";
+    if (request_write || request_size != 3'd2) return;
+    if (request_address == REG_STATUS) begin
+      if (ahb_resp == RESP_OKAY) text = regs.status_read(ahb_rdata[1]);
+      else if (ahb_resp == RESP_CUT) regs.status_cut();
+    end else if (request_address == REG_CNT_DROPS && ahb_resp == RESP_OKAY) begin
+      text = regs.drops_read(ahb_rdata);
+    end
+    if (text != "") fail(text);
+  endfunction
+
   // address phase; with presented set, the address is already on the bus
   task automatic ahb_begin(logic [15:0] address, bit write, logic [31:0] data, logic [2:0] size, bit presented);
     if (ahb_busy) fail("two processes on the AHB master");
@@ -914,8 +929,9 @@
   task automatic reg_check(logic [15:0] address);
     logic [31:0] data;
     reg_read(address, data);
-    if (data !== regs.read(address, lanes)) begin
-      fail($sformatf("register %04h reads %08h, expected %08h", address, data, regs.read(address, lanes)));
+    if ((data & regs.read_mask(address)) !== (regs.read(address, lanes) & regs.read_mask(address))) begin
+      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, data, regs.read(address, lanes),
+                     regs.read_mask(address)));
     end
   endtask
 
@@ -1067,6 +1083,8 @@
     core_release_cycle = cycle;
   endtask
 
+  logic [31:0] init_status;
+
   // poll STATUS until the first OKAY, which marks the end of initialization
   task automatic wait_init();
     int resp;
@@ -1086,6 +1104,7 @@
       fail($sformatf("first OKAY %0d cycles after rst_n, before the initialization pass could end", cycle - core_release_cycle));
     end
     lanes = data[11:8];
+    init_status = data;
     if (data[0] !== 1'b1) fail($sformatf("STATUS %08h after initialization", data));
     if (lanes < 3 || lanes > 8) fail($sformatf("STATUS gives %0d lanes", lanes));
     core_live = 1;
@@ -1186,6 +1205,7 @@
     counter_compare(REG_CNT_FAULTS, "CNT_FAULTS", sent_faults, base_faults);
     expiry_check();
     if (expect_no_drops) begin
+      reg_check(REG_STATUS);
       reg_read(REG_CNT_DROPS, data);
       if (data != 0) fail($sformatf("CNT_DROPS %0d", data));
     end
diff -ruN a/tb/oam_tb_drops.sv b/tb/oam_tb_drops.sv
--- a/tb/oam_tb_drops.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/oam_tb_drops.sv	2026-12-26 10:31:36.993929071 +0000
@@ -0,0 +1,742 @@
+// DROP_SEEN of metal revision 1
+
+  localparam logic [31:0] ID_METAL_1 = 32'h5A0A_0201;
+
+  // Accesses are started at an hclk edge that lies this far after a clk edge, so that each one meets the
+  // same clk cycles. The window is narrow because the hclk edges drift by 0.77 ns a cycle against clk.
+  localparam real ALIGN_PHASE_NS = 2.0;
+  localparam real ALIGN_WIDTH_NS = 0.7;
+  localparam int ALIGN_LEAD = 4;
+  localparam int SERVE_OFFSETS = 12;
+  localparam int CUT_OFFSETS = 26;
+
+  localparam int OUTCOME_UNTRIED = 0;
+  localparam int OUTCOME_BEFORE = 1;
+  localparam int OUTCOME_AFTER = 2;
+  localparam int OUTCOME_TAKEN = 3;
+
+  real clk_rise_time;
+  longint drops_seen;
+
+  always @(posedge clk) clk_rise_time = $realtime;
+
+  // wait for an aligned hclk edge; reference is the clk cycle count there
+  task automatic align_clocks(output longint reference);
+    real phase;
+    forever begin
+      @(posedge hclk);
+      phase = $realtime - clk_rise_time;
+      if (phase >= ALIGN_PHASE_NS && phase < ALIGN_PHASE_NS + ALIGN_WIDTH_NS) break;
+    end
+    reference = cycle;
+  endtask
+
+  task automatic read_drops(output longint value);
+    logic [31:0] data;
+    reg_read(REG_CNT_DROPS, data);
+    value = data;
+  endtask
+
+  task automatic status_bit(output logic seen);
+    logic [31:0] data;
+    reg_read(REG_STATUS, data);
+    seen = data[1];
+  endtask
+
+  task automatic expect_status(logic expected, string what);
+    logic seen;
+    status_bit(seen);
+    if (seen !== expected) fail($sformatf("%s: STATUS bit 1 reads %0d, expected %0d", what, seen, expected));
+    else note($sformatf("%s: STATUS bit 1 reads %0d", what, seen));
+  endtask
+
+  // Drop frame records at lane 0's lookup queue: two-beat requests back to back to disabled entries, with
+  // reads of the lane's bank taking its lookup cycles. The dropped records are not discards.
+  task automatic lookup_drops(string what);
+    longint drops_before;
+    longint drops_after;
+    read_drops(drops_before);
+    for (int i = 0; i < 48; i++) send(psc_frame(481 + 2 * (i % 8), psc_word(PSC_NR, 0, 0, 0)));
+    wait_cycles(6);
+    while (frame_queue.size() > 0 || frame_active) path_read_check(401);
+    wait_ingress_drained();
+    read_drops(drops_after);
+    sent_discards -= drops_after - drops_before;
+    if (drops_after == drops_before) fail($sformatf("%s: no frame record dropped", what));
+    drops_seen = drops_after;
+  endtask
+
+  // hresetn for four hclk cycles from now, bus idle
+  task automatic bus_pulse();
+    @(posedge hclk);
+    #1;
+    hresetn = 0;
+    reset_seen = 1;
+    repeat (4) @(posedge hclk);
+    #1;
+    hresetn = 1;
+  endtask
+
+  // ------------------------------------------------------------------
+  // reads that get ERROR and reads cut by hresetn
+
+  task automatic error_reads();
+    int resp;
+    logic [31:0] data;
+    lookup_drops("ERROR reads");
+    ahb_access(REG_STATUS, 0, 32'd0, 3'd0, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("byte read of STATUS got response %0d", resp));
+    ahb_access(REG_STATUS, 0, 32'd0, 3'd1, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("halfword read of STATUS got response %0d", resp));
+    ahb_access(REG_STATUS + 16'd1, 0, 32'd0, 3'd2, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("unaligned read at 0x0005 got response %0d", resp));
+    ahb_access(REG_STATUS + 16'd2, 0, 32'd0, 3'd1, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("halfword read at 0x0006 got response %0d", resp));
+    expect_status(1, "after four STATUS reads that got ERROR");
+    expect_status(0, "read after that");
+  endtask
+
+  // a read whose address phase is cut never reaches the core
+  task automatic address_phase_cut();
+    int resp;
+    logic [31:0] data;
+    lookup_drops("address phase cut");
+    @(posedge hclk);
+    #2;
+    fork
+      begin
+        ahb_begin(REG_STATUS, 0, 32'd0, 3'd2, 0);
+        ahb_end(resp, data);
+      end
+      begin
+        @(posedge hclk);
+        #5;
+        hresetn = 0;
+        reset_seen = 1;
+        repeat (4) @(posedge hclk);
+        #1;
+        hresetn = 1;
+      end
+    join
+    if (resp != RESP_CUT) fail($sformatf("STATUS read with hresetn in its address phase got response %0d", resp));
+    expect_status(1, "after a STATUS read cut in its address phase");
+    expect_status(0, "read after that");
+  endtask
+
+  // One access started at an aligned edge, with hresetn falling in the middle of the offset-th clk cycle
+  // after it. The write tells whether the core performed an access cut there.
+  task automatic cut_access(bit write, logic [31:0] value, int offset, output int resp);
+    logic [31:0] data;
+    longint reference;
+    align_clocks(reference);
+    fork
+      begin
+        ahb_begin(write ? REG_WTR_TIME : REG_STATUS, write, value, 3'd2, 0);
+        ahb_end(resp, data);
+      end
+      begin
+        repeat (offset) @(posedge clk);
+        #(clk_period / 2.0);
+        hresetn = 0;
+        reset_seen = 1;
+        repeat (4) @(posedge hclk);
+        #1;
+        hresetn = 1;
+      end
+    join
+  endtask
+
+  // A write cut at each offset shows where the core starts to perform accesses. The core serves a STATUS
+  // read one clk cycle after that point, only while the request is still high, so a read cut at offset k
+  // clears DROP_SEEN exactly when the write cut at offset k - 1 was performed.
+  task automatic cut_sweep();
+    int resp;
+    logic [31:0] data;
+    logic seen;
+    bit performed[CUT_OFFSETS];
+    bit cleared[CUT_OFFSETS];
+    bit served;
+    int cut_reads;
+    int first_performed;
+    int first_cleared;
+    cut_reads = 0;
+    first_performed = -1;
+    first_cleared = -1;
+    for (int k = 0; k < CUT_OFFSETS; k++) begin
+      cut_access(1, 32'd100 + 32'(k), k, resp);
+      reg_read(REG_WTR_TIME, data);
+      performed[k] = data == 32'd100 + 32'(k);
+      if (performed[k]) regs.write(REG_WTR_TIME, data);
+      if (resp == RESP_OKAY && !performed[k]) fail($sformatf("write answered OKAY at cut offset %0d was not performed", k));
+      if (!performed[k] && data != regs.wtr_time) fail($sformatf("WTR_TIME reads %0d after a cut write at offset %0d", data, k));
+
+      lookup_drops($sformatf("cut offset %0d", k));
+      cut_access(0, 32'd0, k, resp);
+      if (resp == RESP_CUT) cut_reads++;
+      status_bit(seen);
+      cleared[k] = !seen;
+      if (resp == RESP_OKAY && !cleared[k]) fail($sformatf("STATUS read answered OKAY at cut offset %0d left DROP_SEEN set", k));
+      if (performed[k] && first_performed < 0) first_performed = k;
+      if (cleared[k] && first_cleared < 0) first_cleared = k;
+      if (k > 0 && performed[k - 1] && !performed[k]) fail($sformatf("a write cut later than offset %0d was not performed", k - 1));
+      if (k > 0 && cleared[k - 1] && !cleared[k]) fail($sformatf("a STATUS read cut later than offset %0d did not clear", k - 1));
+      served = k > 0 && performed[k - 1];
+      if (cleared[k] != served) begin
+        fail($sformatf("STATUS read cut at offset %0d %s DROP_SEEN, expected it %s", k, cleared[k] ? "cleared" : "left set",
+                       served ? "cleared" : "left set"));
+      end
+    end
+    note($sformatf("hresetn sweep: %0d STATUS reads cut, first offset performed %0d (write) and %0d (read)", cut_reads,
+                   first_performed, first_cleared));
+    if (first_performed <= 0 || first_cleared <= 0) fail("no cut offset left the access unperformed, so the sweep starts too late");
+    if (cut_reads == 0 || !performed[CUT_OFFSETS - 1]) fail("the cut sweep never reached a performed access");
+  endtask
+
+  // a STATUS write, and reads at word offset 4 of the other address spaces
+  task automatic other_accesses();
+    int resp;
+    logic [31:0] data;
+    lookup_drops("other accesses");
+    ahb_access(REG_STATUS, 1, 32'hFFFF_FFFF, 3'd2, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("write of STATUS got response %0d", resp));
+    reg_check(REG_ID);
+    path_read_check(1);
+    group_read_check(1);
+    switch_read_check(1, 0);
+    ahb_access(COMMAND_BASE + 16'd4, 0, 32'd0, 3'd2, resp, data);
+    if (resp != RESP_ERROR) fail($sformatf("read of the command space got response %0d", resp));
+    expect_status(1, "after a STATUS write and reads of other addresses");
+    expect_status(0, "read after that");
+  endtask
+
+  // ------------------------------------------------------------------
+  // a drop in the cycle in which a STATUS read is served
+
+  int serve_outcome[2][SERVE_OFFSETS];
+  int serve_tries[2][SERVE_OFFSETS];
+
+  // Enable every second entry of every lane for a disabled group and stamp them together, so that they
+  // declare LOC in the same sweep pass. Their reports keep lane 0's event queue full for about 256 reports
+  // per lane, and a request to lane 0 then is dropped.
+  task automatic flood_arm(bit enable, output longint start, output longint latest);
+    start = -1;
+    latest = 0;
+    if (enable) begin
+      for (int l = 0; l < lanes; l++) begin
+        for (int e = 0; e < 512; e += 2) path_write(l * 512 + e, 1, 0, 3'd0, IDLE_GROUP, 0);
+      end
+    end
+    for (int l = 0; l < lanes; l++) begin
+      for (int e = 0; e < 512; e += 2) send(cc_frame(l * 512 + e, 0));
+    end
+    wait_ingress_drained();
+    for (int l = 0; l < lanes; l++) begin
+      for (int e = 0; e < 512; e += 2) begin
+        if (start < 0 || paths[l * 512 + e].loc_earliest(ticks()) < start) start = paths[l * 512 + e].loc_earliest(ticks());
+        if (paths[l * 512 + e].loc_latest(ticks()) > latest) latest = paths[l * 512 + e].loc_latest(ticks());
+      end
+    end
+    note($sformatf("LOC on %0d paths from cycle %0d to %0d", lanes * 256, start, latest));
+  endtask
+
+  // One read with a request to lane 0 sent offset clk cycles after the aligned edge. The offset is the
+  // lowest one that the parity of the edge still wants.
+  task automatic serve_trial(output int offset, output int outcome, output int parity);
+    int resp;
+    logic [31:0] first;
+    logic [31:0] second;
+    longint reference;
+    longint drops;
+    longint delta;
+    align_clocks(reference);
+    parity = reference % 2;
+    offset = serve_next(parity);
+    outcome = OUTCOME_UNTRIED;
+    if (offset < 0) return;
+    fork
+      begin
+        repeat (ALIGN_LEAD) @(posedge hclk);
+        ahb_access(REG_STATUS, 0, 32'd0, 3'd2, resp, first);
+      end
+      begin
+        repeat (offset) @(negedge clk);
+        send(psc_frame(0, psc_word(PSC_NR, 0, 0, 0)));
+      end
+    join
+    if (resp != RESP_OKAY) fail($sformatf("aligned STATUS read got response %0d", resp));
+    while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+    wait_cycles(12);
+    reg_read(REG_STATUS, second);
+    read_drops(drops);
+    delta = drops - drops_seen;
+    drops_seen = drops;
+    sent_frames -= delta;
+    outcome = OUTCOME_UNTRIED;
+    if (delta == 0 && !first[1] && !second[1]) outcome = OUTCOME_TAKEN;
+    else if (delta == 1 && first[1] && !second[1]) outcome = OUTCOME_BEFORE;
+    else if (delta == 1 && !first[1] && second[1]) outcome = OUTCOME_AFTER;
+    else fail($sformatf("offset %0d parity %0d: %0d drops, STATUS bit 1 read %0d then %0d", offset, parity, delta, first[1],
+                        second[1]));
+  endtask
+
+  function automatic bit serve_done();
+    for (int p = 0; p < 2; p++) begin
+      for (int k = 0; k < SERVE_OFFSETS; k++) begin
+        if (serve_outcome[p][k] == OUTCOME_UNTRIED && serve_tries[p][k] < 5) return 0;
+        if (serve_outcome[p][k] == OUTCOME_TAKEN && serve_tries[p][k] < 5) return 0;
+      end
+    end
+    return 1;
+  endfunction
+
+  // lowest offset of a parity that still wants a trial
+  function automatic int serve_next(int parity);
+    for (int k = 0; k < SERVE_OFFSETS; k++) begin
+      if ((serve_outcome[parity][k] == OUTCOME_UNTRIED || serve_outcome[parity][k] == OUTCOME_TAKEN) &&
+          serve_tries[parity][k] < 5) begin
+        return k;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Offsets step the request by one clk cycle against the read. The first offset whose drop the read
+  // after the aligned one sees is the serve cycle itself, unless the lane moves the drop by two cycles
+  // there, which the other parity of the aligned edge then shows one offset earlier.
+  task automatic serve_sweep();
+    longint start;
+    longint latest;
+    longint drops;
+    int parity;
+    int outcome;
+    int next;
+    int taken_run;
+    int trials;
+    int transition[2];
+    int hit;
+    foreach (serve_outcome[p, k]) begin
+      serve_outcome[p][k] = OUTCOME_UNTRIED;
+      serve_tries[p][k] = 0;
+    end
+    trials = 0;
+    for (int round = 0; round < 4 && !serve_done(); round++) begin
+      flood_arm(round == 0, start, latest);
+      expect_status(0, $sformatf("before flood %0d", round));
+      read_drops(drops_seen);
+      while (cycle < start - 512) wait_cycles(256);
+
+      // probe lane 0 until a request to it is dropped
+      forever begin
+        send(psc_frame(0, psc_word(PSC_NR, 0, 0, 0)));
+        while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+        wait_cycles(12);
+        read_drops(drops);
+        if (drops > drops_seen) break;
+        if (cycle > latest + 2 * SWEEP_CYCLES) begin
+          fail($sformatf("flood %0d: no request to lane 0 dropped by cycle %0d", round, cycle));
+          break;
+        end
+      end
+      sent_frames -= drops - drops_seen;
+      drops_seen = drops;
+      note($sformatf("flood %0d: first drop at lane 0 by cycle %0d", round, cycle));
+      expect_status(1, "probe dropped");
+      taken_run = 0;
+      while (!serve_done() && taken_run < 6) begin
+        serve_trial(next, outcome, parity);
+        if (next < 0) continue;
+        trials++;
+        if (serve_outcome[parity][next] != OUTCOME_BEFORE && serve_outcome[parity][next] != OUTCOME_AFTER) begin
+          serve_outcome[parity][next] = outcome;
+        end
+        serve_tries[parity][next]++;
+        taken_run = (outcome == OUTCOME_TAKEN) ? taken_run + 1 : 0;
+      end
+      note($sformatf("flood %0d ended after %0d trials in all", round, trials));
+    end
+
+    // outcomes per parity: B before, A at or after, T taken, - untried
+    hit = -1;
+    for (int p = 0; p < 2; p++) begin
+      string line;
+      int last_before;
+      int first_after;
+      line = "";
+      last_before = -1;
+      first_after = -1;
+      for (int k = 0; k < SERVE_OFFSETS; k++) begin
+        case (serve_outcome[p][k])
+          OUTCOME_BEFORE: begin
+            line = {line, "B"};
+            last_before = k;
+            if (first_after >= 0) fail($sformatf("parity %0d: drop at offset %0d seen before the read, after one at %0d was not", p, k, first_after));
+          end
+          OUTCOME_AFTER: begin
+            line = {line, "A"};
+            if (first_after < 0) first_after = k;
+          end
+          OUTCOME_TAKEN: line = {line, "T"};
+          default: line = {line, "-"};
+        endcase
+      end
+      transition[p] = (last_before >= 0 && first_after == last_before + 1) ? first_after : -1;
+      note($sformatf("serve sweep parity %0d: %s, transition at offset %0d", p, line, transition[p]));
+    end
+    for (int p = 0; p < 2; p++) begin
+      if (transition[p] >= 0 && (hit < 0 || transition[p] < transition[hit])) hit = p;
+    end
+    if (hit < 0) begin
+      fail("no drop was lined up with the cycle in which a STATUS read is served");
+    end else begin
+      note($sformatf("drop in the serve cycle hit at parity %0d offset %0d: the read returned 0 and the next one 1", hit,
+                     transition[hit]));
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // drops of two lanes counted in one cycle
+
+  // The bank read reaches lane 0 about 14 clk cycles after the aligned edge, so the messages are swept
+  // over the eight cycles around that.
+  localparam int PAIR_FIRST = 10;
+  localparam int PAIR_OFFSETS = 8;
+
+  int pair_hits[2][PAIR_OFFSETS];
+
+  function automatic int pair_next(int parity);
+    for (int k = 0; k < PAIR_OFFSETS; k++) begin
+      if (pair_hits[parity][k] == 0) return k;
+    end
+    return -1;
+  endfunction
+
+  // One read of lane 0's bank from an aligned edge, with messages to lanes 0 and 1 back to back from offset
+  // clk cycles after it. Where the read takes the lookup cycle that lane 0's message wanted, that message
+  // waits two cycles and meets lane 1's, so both full queues drop it in the same cycle.
+  task automatic pair_trial(output int offset, output int parity, output longint delta);
+    longint reference;
+    longint drops;
+    logic seen;
+    delta = 0;
+    status_bit(seen);
+    read_drops(drops_seen);
+    align_clocks(reference);
+    parity = reference % 2;
+    offset = pair_next(parity);
+    if (offset < 0) return;
+    fork
+      begin
+        repeat (ALIGN_LEAD) @(posedge hclk);
+        path_read_check(401);
+      end
+      begin
+        repeat (PAIR_FIRST + offset) @(negedge clk);
+        send(psc_frame(0, psc_word(PSC_NR, 0, 0, 0)));
+        send(psc_frame(512, psc_word(PSC_NR, 0, 0, 0)));
+      end
+    join
+    while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+    wait_cycles(12);
+    read_drops(drops);
+    delta = drops - drops_seen;
+    drops_seen = drops;
+    sent_frames -= delta;
+    status_bit(seen);
+    if (delta > 0 && seen !== 1'b1) begin
+      fail($sformatf("offset %0d parity %0d: %0d drops, STATUS bit 1 reads %0d", PAIR_FIRST + offset, parity, delta, seen));
+    end
+  endtask
+
+  // Fill the event queues of every lane again and sweep the messages against the bank read, on both parities
+  // of the aligned edge, while both lanes still drop.
+  task automatic pair_sweep();
+    longint start;
+    longint latest;
+    longint drops;
+    longint delta;
+    int offset;
+    int parity;
+    int idle_run;
+    int trials;
+    foreach (pair_hits[p, k]) pair_hits[p][k] = 0;
+    trials = 0;
+    for (int round = 0; round < 5 && (pair_next(0) >= 0 || pair_next(1) >= 0); round++) begin
+      flood_arm(0, start, latest);
+      expect_status(0, $sformatf("before pair flood %0d", round));
+      read_drops(drops_seen);
+      while (cycle < start - 512) wait_cycles(256);
+
+      // probe lanes 0 and 1 until a message to each is dropped
+      for (int l = 0; l < 2; l++) begin
+        forever begin
+          send(psc_frame(l * 512, psc_word(PSC_NR, 0, 0, 0)));
+          while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+          wait_cycles(12);
+          read_drops(drops);
+          if (drops > drops_seen) break;
+          if (cycle > latest + 2 * SWEEP_CYCLES) begin
+            fail($sformatf("pair flood %0d: no message to lane %0d dropped by cycle %0d", round, l, cycle));
+            break;
+          end
+        end
+        sent_frames -= drops - drops_seen;
+        drops_seen = drops;
+      end
+      note($sformatf("pair flood %0d: lanes 0 and 1 drop by cycle %0d", round, cycle));
+
+      idle_run = 0;
+      while (idle_run < 2 && (pair_next(0) >= 0 || pair_next(1) >= 0)) begin
+        pair_trial(offset, parity, delta);
+        if (offset < 0) continue;
+        trials++;
+        if (delta == 2) pair_hits[parity][offset]++;
+        idle_run = (delta == 0) ? idle_run + 1 : 0;
+      end
+      note($sformatf("pair flood %0d ended after %0d trials in all", round, trials));
+    end
+    for (int p = 0; p < 2; p++) begin
+      string line;
+      line = "";
+      for (int k = 0; k < PAIR_OFFSETS; k++) line = {line, pair_hits[p][k] > 0 ? "D" : "-"};
+      note($sformatf("pair sweep parity %0d: %s", p, line));
+    end
+    if (pair_next(0) >= 0 && pair_next(1) >= 0) fail("no parity had both messages dropped at every offset");
+  endtask
+
+  // ------------------------------------------------------------------
+  // drops of four lanes counted in one cycle
+
+  // Lane 4 gets two-beat requests to disabled entries back to back, and two reads of its bank take two of
+  // its lookup slots, so two records stay waiting in its lookup queue. Requests to lanes 4 and 5, one of
+  // lanes 6 and 7 and one of lanes 0 to 3 then follow back to back. The one to lane 4 waits behind its
+  // queue, a read of lane 5's bank takes the lookup slot that lane 5's request wanted, and lanes 4 to 7 take
+  // their records a cycle later than lanes 0 to 3, so where the timing is right all four are read in one
+  // cycle and dropped in one step of CNT_DROPS. The last two lanes are drawn at random, because the lane
+  // that the arbiter has just served has room in its event queue and can repeat from trial to trial.
+  localparam int FOUR_FIRST = 9;
+  localparam int FOUR_OFFSETS = 2;
+  localparam int FOUR_FEED_ENTRY = 481;
+
+  int four_hits[2][FOUR_OFFSETS];
+
+  // lowest offset without four drops for an aligned edge of this parity and a feed of that parity
+  function automatic int four_next(int parity, int feed_parity);
+    for (int k = 0; k < FOUR_OFFSETS; k++) begin
+      if ((parity + FOUR_FIRST + k) % 2 == feed_parity && four_hits[parity][k] == 0) return k;
+    end
+    return -1;
+  endfunction
+
+  function automatic bit four_done();
+    foreach (four_hits[p, k]) if (four_hits[p][k] == 0) return 0;
+    return 1;
+  endfunction
+
+  task automatic four_trial(int feed_parity, output int offset, output int parity, output longint delta);
+    longint reference;
+    longint target;
+    longint drops;
+    logic seen;
+    bit feeding;
+    bit sent;
+    int feed_count;
+    int four_lanes[4];
+    delta = 0;
+    offset = -1;
+    parity = 0;
+    read_drops(drops_seen);
+    four_lanes = '{4, 5, 6 + random.below(2), random.below(4)};
+    target = -1;
+    feeding = 0;
+    sent = 0;
+    feed_count = 0;
+    fork
+      begin
+        // Start the feed after a random wait, on a cycle of the chosen parity, and keep it back to back. The
+        // wait moves each trial against the arbiter's turn, which otherwise repeats from trial to trial and
+        // leaves the same lane with room in its event queue every time.
+        wait_cycles(random.below(64));
+        do @(negedge clk); while (frame_active || frame_queue.size() > 0 || cycle % 2 != feed_parity);
+        feeding = 1;
+        while (!sent) begin
+          if (!frame_active && frame_queue.size() == 0) begin
+            if (target >= 0 && cycle >= target) begin
+              foreach (four_lanes[i]) send(psc_frame(four_lanes[i] * 512, psc_word(PSC_NR, 0, 0, 0)));
+              sent = 1;
+            end else begin
+              send(psc_frame(4 * 512 + FOUR_FEED_ENTRY + 2 * (feed_count % 8), psc_word(PSC_NR, 0, 0, 0)));
+              feed_count++;
+            end
+          end
+          if (!sent) @(negedge clk);
+        end
+      end
+      begin
+        wait (feeding);
+        path_read_check(4 * 512 + 401);
+        path_read_check(4 * 512 + 403);
+
+        // wait for an aligned edge whose parity still wants an offset with this feed
+        forever begin
+          align_clocks(reference);
+          parity = reference % 2;
+          offset = four_next(parity, feed_parity);
+          if (offset >= 0) break;
+        end
+        target = reference + FOUR_FIRST + offset;
+        repeat (ALIGN_LEAD) @(posedge hclk);
+        path_read_check(5 * 512 + 401);
+        wait (sent);
+      end
+    join
+    while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+    wait_cycles(12);
+    read_drops(drops);
+    delta = drops - drops_seen;
+    drops_seen = drops;
+    sent_frames -= delta;
+    status_bit(seen);
+    if (delta > 0 && seen !== 1'b1) begin
+      fail($sformatf("offset %0d parity %0d: %0d drops, STATUS bit 1 reads %0d", FOUR_FIRST + offset, parity, delta, seen));
+    end
+  endtask
+
+  // Fill the event queues of every lane again and sweep the four requests against the read of lane 5, on
+  // both parities of the aligned edge, until each offset has had all four dropped. Each trial starts with
+  // DROP_SEEN clear, because the one before ended with a read of STATUS, and reads CNT_DROPS first so that
+  // the model knows the count at the clear.
+  task automatic four_sweep();
+    longint start;
+    longint latest;
+    longint drops;
+    longint delta;
+    int offset;
+    int parity;
+    int idle_run;
+    int trials;
+    int feed_parity;
+    if (lanes < 7) begin
+      fail($sformatf("four-lane drops need lanes 4 to 6, and the block has %0d lanes", lanes));
+      return;
+    end
+    foreach (four_hits[p, k]) four_hits[p][k] = 0;
+    trials = 0;
+    feed_parity = 0;
+    for (int round = 0; round < 6 && !four_done(); round++) begin
+      flood_arm(0, start, latest);
+      expect_status(0, $sformatf("before four-lane flood %0d", round));
+      read_drops(drops_seen);
+      while (cycle < start - 512) wait_cycles(256);
+
+      // probe lane 4 until a message to it is dropped
+      forever begin
+        send(psc_frame(4 * 512, psc_word(PSC_NR, 0, 0, 0)));
+        while (frame_queue.size() > 0 || frame_active) @(posedge clk);
+        wait_cycles(12);
+        read_drops(drops);
+        if (drops > drops_seen) break;
+        if (cycle > latest + 2 * SWEEP_CYCLES) begin
+          fail($sformatf("four-lane flood %0d: no message to lane 4 dropped by cycle %0d", round, cycle));
+          break;
+        end
+      end
+      sent_frames -= drops - drops_seen;
+      drops_seen = drops;
+      note($sformatf("four-lane flood %0d: lane 4 drops by cycle %0d", round, cycle));
+
+      // Clear DROP_SEEN once here, since each trial ends with reads of CNT_DROPS and STATUS.
+      expect_status(1, "probe dropped");
+      idle_run = 0;
+      while (idle_run < 2 && !four_done()) begin
+        if (four_next(0, feed_parity) < 0 && four_next(1, feed_parity) < 0) feed_parity = 1 - feed_parity;
+        four_trial(feed_parity, offset, parity, delta);
+        trials++;
+        note($sformatf("four-lane trial: offset %0d parity %0d feed %0d, %0d drops", FOUR_FIRST + offset, parity,
+                       feed_parity, delta));
+        if (delta == 4) four_hits[parity][offset]++;
+        idle_run = (delta == 0) ? idle_run + 1 : 0;
+        feed_parity = 1 - feed_parity;
+      end
+      note($sformatf("four-lane flood %0d ended after %0d trials in all", round, trials));
+    end
+    for (int p = 0; p < 2; p++) begin
+      string line;
+      line = "";
+      for (int k = 0; k < FOUR_OFFSETS; k++) line = {line, four_hits[p][k] > 0 ? "D" : "-"};
+      note($sformatf("four-lane sweep parity %0d: %s", p, line));
+    end
+    if (!four_done()) fail("not every offset had four requests dropped");
+  endtask
+
+  // ------------------------------------------------------------------
+
+  task automatic test_drop_seen();
+    logic [31:0] data;
+    longint drops_before;
+    longint drops_after;
+    watchdog_ns = 60.0e6;
+    setup(24, 0, 4095);
+
+    note("identifier");
+    reg_read(REG_ID, data);
+    if (data !== ID_METAL_1) fail($sformatf("ID reads %08h, expected %08h", data, ID_METAL_1));
+
+    note("no drops");
+    if (init_status[1] !== 1'b0) fail($sformatf("first STATUS after power-up reads %08h", init_status));
+    for (int i = 0; i < 8; i++) path_write(512 + 2 * i, 1, 0, 3'd7, IDLE_GROUP, 0);
+    for (int burst = 0; burst < 4; burst++) begin
+      for (int i = 0; i < 8; i++) send(psc_frame(512 + 2 * i, psc_word(PSC_NR, 0, 0, 0)));
+      wait_cycles(80);
+    end
+    for (int i = 0; i < 8; i++) send(cc_frame(512 + 2 * i, 0));
+    wait_ingress_drained();
+    read_drops(drops_before);
+    if (drops_before != 0) fail($sformatf("CNT_DROPS %0d after traffic within the rates", drops_before));
+    expect_status(0, "traffic within the rates");
+    expect_status(0, "second read");
+
+    note("set by a drop, cleared by a read");
+    lookup_drops("first drops");
+    expect_status(1, "after drops");
+    expect_status(0, "read after that");
+    read_drops(drops_after);
+    if (drops_after != drops_seen) fail($sformatf("CNT_DROPS moved from %0d to %0d during the reads", drops_seen, drops_after));
+
+    note("reads that get ERROR");
+    error_reads();
+
+    note("writes and reads elsewhere");
+    other_accesses();
+
+    note("hresetn alone");
+    lookup_drops("hresetn alone");
+    bus_pulse();
+    expect_status(1, "after hresetn with the bus idle");
+    expect_status(0, "read after that");
+
+    note("STATUS read cut in its address phase");
+    address_phase_cut();
+
+    note("reads and writes cut by hresetn in each clk cycle");
+    cut_sweep();
+
+    note("drop in the serve cycle of a STATUS read");
+    serve_sweep();
+
+    note("drops of two lanes in one cycle");
+    pair_sweep();
+
+    note("drops of four lanes in one cycle");
+    four_sweep();
+
+    note("rst_n");
+    lookup_drops("before rst_n");
+    wait_cycles(20);
+    core_reset(80.0);
+    wait_init();
+    if (init_status[1] !== 1'b0) fail($sformatf("first STATUS after rst_n reads %08h", init_status));
+    read_drops(drops_after);
+    if (drops_after != 0) fail($sformatf("CNT_DROPS %0d after rst_n", drops_after));
+    expect_status(0, "second read after rst_n");
+    read_drops(drops_after);
+  endtask
diff -ruN a/tb/sanaga_oam_tb.sv b/tb/sanaga_oam_tb.sv
--- a/tb/sanaga_oam_tb.sv	2026-12-26 10:26:59.236291436 +0000
+++ b/tb/sanaga_oam_tb.sv	2026-12-26 10:26:59.243687490 +0000
@@ -89,6 +89,7 @@
   `include "oam_tb_base.sv"
   `include "oam_tb_tests.sv"
   `include "oam_tb_faults.sv"
+  `include "oam_tb_drops.sv"
 
   // clocks
   initial begin
@@ -131,6 +132,7 @@
       "random": selected = 9;
       "fault_timing": selected = 10;
       "fault_rules": selected = 11;
+      "drop_seen": selected = 12;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -199,6 +201,8 @@
     test_fault_refresh_gap();
     fault_part("fault_timeout");
     test_fault_timeout();
+    fault_part("drop_seen");
+    test_drop_seen();
     fault_part_end();
     finish_run();
   end
@@ -231,4 +235,10 @@
     finish_run();
   end
 
+  initial begin
+    wait (selected == 12);
+    test_drop_seen();
+    finish_run();
+  end
+
 endmodule
