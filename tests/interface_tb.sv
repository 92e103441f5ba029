// Owed outputs and cut bus transfers

`timescale 1ns/1ps

module interface_tb;

  import oam_pkg::*;
  import oam_model::*;

  localparam int OWED_GROUPS = 12;
  localparam int FRAME_SPACING = 60;
  localparam int SETTLE_CYCLES = 300;

  // One owed-update pass is 2,048 offers, and the scan loses a few cycles to timer visits and reads.
  localparam int OWED_MARGIN = 3000;

  // The timer visits group 11 about 2,000 cycles after rst_n rises at PRESCALE 104. Stalls start after
  // that, so that no repeat of a group write's message falls inside a measured window.
  localparam int TIMER_CLEAR = 4000;

  localparam real HCLK_PERIOD = 20.0;
  localparam real CUT_DELAY = 29.5;
  localparam int CUT_EDGES = 5;

  string test_name;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic ing_tvalid;
  logic [63:0] ing_tdata;
  logic [7:0] ing_tkeep;
  logic ing_tlast;
  logic [11:0] ing_tuser;
  logic fwd_valid;
  logic fwd_ready;
  logic [39:0] fwd_data;
  logic egr_tvalid;
  logic egr_tready;
  logic [63:0] egr_tdata;
  logic [7:0] egr_tkeep;
  logic egr_tlast;
  logic [11:0] egr_tuser;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sanaga_oam dut (.*);

  assign ahb_hready = ahb_hreadyout;

  `include "oam_tb_base.sv"

  // The clk edges come 2 ns after the hclk edges, so the core samples req 2 ns after the bridge raises it.
  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    hclk = 0;
    #3;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // transfers on each output link, per group
  bit watch_updates;
  longint opened_at;
  longint left_at[OWED_GROUPS];
  bit left_selected[OWED_GROUPS];
  int left_count;

  always @(posedge clk) begin
    int g;
    if (rst_n && watch_updates && fwd_valid === 1'b1 && fwd_ready === 1'b1) begin
      g = fwd_data[38:28];
      left_count++;
      if (g < OWED_GROUPS) begin
        left_at[g] = cycle;
        left_selected[g] = fwd_data[27];
      end
    end
    if (rst_n && !watch_updates && egr_tvalid === 1'b1 && egr_tready === 1'b1 && egr_tlast === 1'b1) begin
      g = egr_tuser[10:0];
      left_count++;
      if (g < OWED_GROUPS) begin
        left_at[g] = cycle;
        left_selected[g] = egr_first[7:0] == 8'd1;
      end
    end
  end

  function automatic void clear_watch(bit updates);
    watch_updates = updates;
    left_count = 0;
    for (int g = 0; g < OWED_GROUPS; g++) begin
      left_at[g] = -1;
      left_selected[g] = 0;
    end
  endfunction

  function automatic bit all_left();
    for (int g = 0; g < OWED_GROUPS; g++) if (left_at[g] < opened_at) return 0;
    return 1;
  endfunction

  // verdict of one part
  int part_errors;
  string part_name;
  string part_results[$];

  function automatic void part_begin(string name);
    part_name = name;
    part_errors = errors;
    note($sformatf("part %s", name));
  endfunction

  function automatic void part_end();
    string verdict;
    verdict = errors == part_errors ? "PASS" : "FAIL";
    note($sformatf("part %s: %s", part_name, verdict));
    part_results.push_back($sformatf("%s %s", part_name, verdict));
  endfunction

  // configure twelve linear groups, each with an enabled protection path that never declares LOC
  task automatic owed_setup();
    power_up();
    reg_write(REG_REFRESH_PASSES, 4095);
    for (int g = 0; g < OWED_GROUPS; g++) begin
      group_write_ok(g, 0, 0);
      path_write(protection_path(g), 1, 1, 3'd7, g, 0);
    end
    wait_idle(20000);
    while (cycle - core_release_cycle < TIMER_CLEAR) @(posedge clk);
  endtask

  // Open one link for good while the other stays stalled. Every group owes an output on the opened link.
  task automatic owed_part(bit updates);
    string link;
    string other;
    string counter_name;
    logic [15:0] counter_address;
    int owed_bit;
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] data;
    int owed;
    longint latest;

    link = updates ? "fwd_ready" : "egr_tready";
    other = updates ? "egr_tready" : "fwd_ready";
    counter_name = updates ? "CNT_UPDATES" : "CNT_MESSAGES";
    counter_address = updates ? REG_CNT_UPDATES : REG_CNT_MESSAGES;
    owed_bit = updates ? 3 : 4;
    part_begin(updates ? "owed_updates" : "owed_messages");
    owed_setup();
    reg_read(counter_address, count_start);

    // stall both links and move every group to Protect (admin) from the far end
    fwd_mode = READY_STALL;
    egr_mode = READY_STALL;
    wait_cycles(4);
    for (int g = 0; g < OWED_GROUPS; g++) begin
      send(psc_frame(protection_path(g), psc_word(PSC_FS, 1, 1, 0)));
      wait_cycles(FRAME_SPACING);
    end
    wait_cycles(SETTLE_CYCLES);

    // count the groups whose output found no room
    owed = 0;
    for (int g = 0; g < OWED_GROUPS; g++) begin
      switch_read(g, data);
      if (data[owed_bit]) owed++;
    end
    note($sformatf("%0d of %0d groups owe their %s with both links stalled", owed, OWED_GROUPS,
                   updates ? "update" : "message"));
    if (owed == 0) fail("no group owes an output, so the case is not reached");

    // open one link for good
    clear_watch(updates);
    if (updates) fwd_mode = READY_ALWAYS;
    else egr_mode = READY_ALWAYS;
    @(posedge clk);
    while ((updates ? fwd_ready : egr_tready) !== 1'b1) @(posedge clk);
    opened_at = cycle;
    note($sformatf("%s high, %s held low", link, other));
    while (!all_left() && cycle - opened_at < OWED_MARGIN) @(posedge clk);

    latest = 0;
    for (int g = 0; g < OWED_GROUPS; g++) begin
      if (left_at[g] < opened_at) begin
        fail($sformatf("group %0d: nothing left on the link %0d cycles after %s rose", g, cycle - opened_at, link));
      end else begin
        if (left_at[g] - opened_at > latest) latest = left_at[g] - opened_at;
        if (!left_selected[g]) fail($sformatf("group %0d: the output sent does not select protection", g));
      end
    end
    note($sformatf("%0d transfers since %s rose, the last of the groups %0d cycles after it (bound %0d)",
                   left_count, link, latest, OWED_MARGIN));

    // check the counter and the owed bits with the other link still stalled
    wait_cycles(16);
    reg_read(counter_address, count_end);
    if (count_end - count_start != OWED_GROUPS) begin
      fail($sformatf("%s moved by %0d, expected %0d", counter_name, count_end - count_start, OWED_GROUPS));
    end else begin
      note($sformatf("%s moved by %0d", counter_name, count_end - count_start));
    end
    owed = 0;
    for (int g = 0; g < OWED_GROUPS; g++) begin
      switch_read(g, data);
      if (data[owed_bit]) begin
        owed++;
        fail($sformatf("group %0d switchover byte %02h still owes its %s", g, data[7:0],
                       updates ? "update" : "message"));
      end
    end
    if ((updates ? egr_tready : fwd_ready) !== 1'b0) fail($sformatf("%s was not held low", other));
    note($sformatf("%0d groups still owe after the link opened", owed));

    // release the other link and let the model settle
    fwd_mode = READY_ALWAYS;
    egr_mode = READY_ALWAYS;
    final_checks();
    part_end();
  endtask

  // A transfer is accepted at E0 and hresetn falls CUT_DELAY later, while the master holds a NONSEQ
  // write of REFRESH_PASSES on the bus. The master is not reset with the bridge.
  task automatic cut_part(bit write_first);
    logic [31:0] data;
    realtime accepted;
    part_begin(write_first ? "cut_write" : "cut_read");
    power_up();
    reg_write(REG_REFRESH_PASSES, 4095);
    reg_write(REG_WTR_TIME, 77);
    wait_cycles(20);

    // present the access to be cut
    @(posedge hclk);
    #1;
    ahb_hsel = 1;
    ahb_haddr = write_first ? REG_WTR_TIME : REG_ID;
    ahb_htrans = 2'd2;
    ahb_hwrite = write_first;
    ahb_hsize = 3'd2;

    // hold the next transfer on the bus once E0 has accepted the first
    @(posedge hclk);
    accepted = $realtime;
    #1;
    if (ahb_hreadyout !== 1'b0) fail("the first transfer was not accepted");
    ahb_hwdata = write_first ? 32'd5 : 32'd0;
    ahb_haddr = REG_REFRESH_PASSES;
    ahb_hwrite = 1;
    note($sformatf("%s accepted, REFRESH_PASSES write held on the bus", write_first ? "WTR_TIME write of 5" : "ID read"));

    #(accepted + CUT_DELAY - $realtime);
    hresetn = 0;
    note($sformatf("hresetn low %0.1f ns after the accepting edge", $realtime - accepted));

    // The master gives up the transfer in the last cycle of the reset, so that the bridge does not
    // take it as a new one after the release.
    repeat (CUT_EDGES - 1) @(posedge hclk);
    #1;
    ahb_drive_idle();
    #(accepted + CUT_DELAY + CUT_EDGES * HCLK_PERIOD - $realtime);
    hresetn = 1;
    wait_cycles(40);

    reg_read(REG_REFRESH_PASSES, data);
    if (data != 4095) fail($sformatf("REFRESH_PASSES reads %0d after the cut, expected 4095", data));
    else note("REFRESH_PASSES reads 4095");
    reg_read(REG_WTR_TIME, data);
    if (write_first ? !(data inside {5, 77}) : data != 77) begin
      fail($sformatf("WTR_TIME reads %0d after the cut, expected %s", data, write_first ? "77 or 5" : "77"));
    end else begin
      note($sformatf("WTR_TIME reads %0d", data));
    end
    reg_read(REG_PRESCALE, data);
    if (data != 104) fail($sformatf("PRESCALE reads %0d after the cut, expected 104", data));
    part_end();
  endtask

  // bench state that the included drivers read
  task automatic bench_start();
    test_name = "interface";
    trace_group = -1;
    random = new(1);
    regs = new();
    regs.clear();
    for (int g = 0; g < GROUPS; g++) begin
      groups[g] = new();
      groups[g].clear();
      tracks[g] = new();
    end
    for (int p = 0; p < PATHS; p++) begin
      paths[p] = new();
      paths[p].clear();
    end
    errors = 0;
    cycle = 0;
    lanes = 8;
    owed_bound = 40000;
    loc_slack = 512;
    fwd_sequence = -1;
    fwd_congested = -1000000;
    egr_congested = -1000000;
    watchdog_ns = 2.0e6;
    fwd_ready = 0;
    egr_tready = 0;
    ing_tvalid = 0;
    ing_tlast = 0;
    ing_tkeep = '0;
    ing_tdata = '0;
    ing_tuser = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rst_n = 0;
    hresetn = 0;
    ahb_drive_idle();
    ahb_haddr = '0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endtask

  initial begin
    bench_start();
    owed_part(1);
    owed_part(0);
    cut_part(1);
    cut_part(0);
    foreach (part_results[k]) $display("interface: %s", part_results[k]);
    finished = 1;
    if (errors == 0) begin
      $display("interface: PASS");
      $finish;
    end
    $display("interface: FAIL, %0d errors", errors);
    $error("interface: %0d errors", errors);
    $finish;
  end

endmodule
