// Lookup queue testbench

`timescale 1ns/1ps

module lookup_queue_tb;

  import oam_pkg::*;
  import oam_model::*;

  string test_name;
  int unsigned seed;
  real clk_period;
  real hclk_period;
  real hclk_phase;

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

  sanaga_oam dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .ing_tvalid(ing_tvalid),
    .ing_tdata(ing_tdata),
    .ing_tkeep(ing_tkeep),
    .ing_tlast(ing_tlast),
    .ing_tuser(ing_tuser),
    .fwd_valid(fwd_valid),
    .fwd_ready(fwd_ready),
    .fwd_data(fwd_data),
    .egr_tvalid(egr_tvalid),
    .egr_tready(egr_tready),
    .egr_tdata(egr_tdata),
    .egr_tkeep(egr_tkeep),
    .egr_tlast(egr_tlast),
    .egr_tuser(egr_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  `include "oam_tb_base.sv"

  // clocks
  initial begin
    clk = 0;
    wait (clk_period > 0.0);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    hclk = 0;
    wait (hclk_period > 0.0);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  localparam int LANE = 1;
  localparam int BURST_FRAMES = 240;
  localparam int READ_PATH = LANE * 512 + 400;
  localparam int FIRST_IDLE_PATH = LANE * 512 + 480;
  localparam int IDLE_GROUP = 1999;

  // The queue holds four records and starts a burst with at most one, so the first three lookup slots
  // that software takes only fill it, and every later one costs one record.
  localparam int FILLING_READS = 3;

  // start state of the base's drivers, monitors and model
  function automatic void start_bench();
    regs = new();
    regs.clear();
    for (int g = 0; g < GROUPS; g++) begin
      groups[g] = new();
      groups[g].clear();
      tracks[g] = new();
      fwd_first_protection[g] = -1;
    end
    for (int p = 0; p < PATHS; p++) begin
      paths[p] = new();
      paths[p].clear();
    end
    fwd_mode = READY_ALWAYS;
    egr_mode = READY_ALWAYS;
    fwd_ready = 0;
    egr_tready = 0;
    fwd_valid_last = 0;
    egr_valid_last = 0;
    fwd_ready_last = 0;
    egr_ready_last = 0;
    s_error_first = 0;
    ing_tvalid = 0;
    ing_tlast = 0;
    ing_tkeep = '0;
    ing_tdata = '0;
    ing_tuser = '0;
    lanes = 8;
    owed_bound = 40000;
    fwd_congested = -1000000;
    egr_congested = -1000000;
    fwd_sequence = -1;
    loc_slack = 512;
    rst_n = 0;
    hresetn = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  endfunction

  // One burst of two-beat requests to disabled paths of the lane, with software reads of the lane's bank
  // until the last frame is on the wires. Every record is looked up and discarded, or dropped at the full
  // queue, so CNT_FRAMES must not move and CNT_DISCARDS and CNT_DROPS must add up to the burst.
  task automatic burst(int parity);
    logic [31:0] frames_before;
    logic [31:0] discards_before;
    logic [31:0] drops_before;
    logic [31:0] frames_after;
    logic [31:0] discards_after;
    logic [31:0] drops_after;
    longint frames;
    longint discards;
    longint drops;
    int reads_inside;
    int reads_total;

    reg_read(REG_CNT_FRAMES, frames_before);
    reg_read(REG_CNT_DISCARDS, discards_before);
    reg_read(REG_CNT_DROPS, drops_before);

    // start the first beat on the chosen cycle parity
    @(posedge clk);
    #1;
    if (cycle % 2 != parity) begin
      @(posedge clk);
      #1;
    end
    for (int i = 0; i < BURST_FRAMES; i++) send(psc_frame(FIRST_IDLE_PATH + i % 16, psc_word(PSC_NR, 0, 0, 0)));
    note($sformatf("burst of %0d requests to lane %0d from a cycle of parity %0d", BURST_FRAMES, LANE, parity));

    // read the lane's bank while frames remain
    reads_inside = 0;
    reads_total = 0;
    wait_cycles(6);
    while (frame_queue.size() > 0 || frame_active) begin
      path_read_check(READ_PATH);
      reads_total++;
      if (frame_queue.size() > 0 || frame_active) reads_inside++;
    end
    wait_ingress_drained();

    reg_read(REG_CNT_FRAMES, frames_after);
    reg_read(REG_CNT_DISCARDS, discards_after);
    reg_read(REG_CNT_DROPS, drops_after);
    frames = 32'(frames_after - frames_before);
    discards = 32'(discards_after - discards_before);
    drops = 32'(drops_after - drops_before);
    note($sformatf("%0d reads inside the burst (%0d in all): CNT_FRAMES +%0d, CNT_DISCARDS +%0d, CNT_DROPS +%0d",
                   reads_inside, reads_total, frames, discards, drops));

    // count every frame once
    if (frames + discards + drops != BURST_FRAMES) begin
      fail($sformatf("parity %0d: %0d frames sent, %0d counted (%0d taken, %0d discarded, %0d dropped)", parity,
                     BURST_FRAMES, frames + discards + drops, frames, discards, drops));
    end
    if (frames != 0) fail($sformatf("parity %0d: CNT_FRAMES rose by %0d on disabled paths", parity, frames));

    // drop one record for each slot that software takes from a full queue, and no other
    if (drops == 0) fail($sformatf("parity %0d: no record dropped, so the lookup queue never filled", parity));
    if (drops < reads_inside - FILLING_READS - 1 || drops > reads_total - FILLING_READS) begin
      fail($sformatf("parity %0d: %0d records dropped with %0d reads inside the burst (%0d in all)", parity, drops,
                     reads_inside, reads_total));
    end
  endtask

  initial begin
    test_name = "lookup_queue";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 8.0;
    hclk_period = 20.0;
    trace_group = -1;
    random = new(seed);
    hclk_phase = 1.0 + real'(random.below(1700)) / 100.0;
    start_bench();
    watchdog_ns = 400.0e3;
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns phase %0.2f ns", test_name, seed, clk_period, hclk_period,
             hclk_phase);

    setup(125, 2841, 1515);

    note($sformatf("enabling path %0d for the reads, leaving paths %0d to %0d disabled", READ_PATH, FIRST_IDLE_PATH,
                   FIRST_IDLE_PATH + 15));
    path_write(READ_PATH, 1, 0, 3'd7, IDLE_GROUP, 0);
    wait_cycles(2 * SWEEP_CYCLES);
    path_read_check(READ_PATH);

    // A record meets a pop of the full queue only when it reaches the lane in a lookup cycle, so both
    // parities of the burst are run.
    burst(0);
    burst(1);

    finish_run();
  end

endmodule
