// Sanaga-OAM top level

module sanaga_oam
  import oam_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        ing_tvalid,
  input  logic [63:0] ing_tdata,
  input  logic [7:0]  ing_tkeep,
  input  logic        ing_tlast,
  input  logic [11:0] ing_tuser,

  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic [39:0] fwd_data,

  output logic        egr_tvalid,
  input  logic        egr_tready,
  output logic [63:0] egr_tdata,
  output logic [7:0]  egr_tkeep,
  output logic        egr_tlast,
  output logic [11:0] egr_tuser,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic core_rst_n;

  // core reset
  oam_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  // stitching replaces these ties
  assign scan_out = '0;

  // time base
  logic [7:0]  prescale;
  logic [14:0] wtr_time;
  logic [11:0] refresh_passes;
  logic [41:0] eighth_count;
  logic        timer_valid;
  logic        timer_taken;
  logic [10:0] timer_group;
  logic        timer_wtr_pass;
  logic        timer_refresh_pass;

  oam_timebase u_timebase (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .prescale           (prescale),
    .refresh_passes     (refresh_passes),
    .eighth_count       (eighth_count),
    .timer_valid        (timer_valid),
    .timer_taken        (timer_taken),
    .timer_group        (timer_group),
    .timer_wtr_pass     (timer_wtr_pass),
    .timer_refresh_pass (timer_refresh_pass)
  );

  // parser
  logic                 init_done;
  frame_record_t        record;
  logic [NUM_LANES-1:0] record_valid;
  logic                 count_beat;
  logic                 count_discard;

  oam_parser #(
    .NUM_LANES (NUM_LANES)
  ) u_parser (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .ing_tvalid    (ing_tvalid),
    .ing_tdata     (ing_tdata),
    .ing_tkeep     (ing_tkeep),
    .ing_tlast     (ing_tlast),
    .ing_tuser     (ing_tuser),
    .record        (record),
    .record_valid  (record_valid),
    .count_beat    (count_beat),
    .count_discard (count_discard)
  );

  // lanes
  logic [NUM_LANES-1:0] lane_init_done;
  logic [NUM_LANES-1:0] lane_event_valid;
  logic [NUM_LANES-1:0] lane_event_ready;
  event_t               lane_event [NUM_LANES];
  logic [NUM_LANES-1:0] lane_count_frame;
  logic [NUM_LANES-1:0] lane_count_discard;
  logic [NUM_LANES-1:0] lane_count_drop;
  logic [NUM_LANES-1:0] lane_sweep_done;
  logic [NUM_LANES-1:0] path_req_valid;
  logic                 path_req_write;
  logic [8:0]           path_req_entry;
  logic [16:0]          path_req_wdata;
  logic [NUM_LANES-1:0] lane_path_done;
  logic [31:0]          lane_path_rdata [NUM_LANES];
  logic                 path_req_done;
  logic [31:0]          path_req_rdata;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    oam_lane #(
      .FEED_STAGES (lane < 4 ? 1 : 2)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .record_valid  (record_valid[lane]),
      .record        (record),
      .eighth_count  (eighth_count),
      .sw_valid      (path_req_valid[lane]),
      .sw_write      (path_req_write),
      .sw_entry      (path_req_entry),
      .sw_wdata      (path_req_wdata),
      .sw_done       (lane_path_done[lane]),
      .sw_rdata      (lane_path_rdata[lane]),
      .event_valid   (lane_event_valid[lane]),
      .event_ready   (lane_event_ready[lane]),
      .event_out     (lane_event[lane]),
      .init_done     (lane_init_done[lane]),
      .sweep_done    (lane_sweep_done[lane]),
      .count_frame   (lane_count_frame[lane]),
      .count_discard (lane_count_discard[lane]),
      .count_drop    (lane_count_drop[lane])
    );
  end

  // Merge the path answers of lanes 0 to 3 and of lanes 4 to 7 apart, and keep the two results, so
  // that synthesis cannot mix the halves and only one bus crosses the second macro column. A lane
  // drives zero read data outside its done cycle, so an OR serves.
  (* keep *) logic        near_done;
  (* keep *) logic        far_done;
  (* keep *) logic [31:0] near_rdata;
  (* keep *) logic [31:0] far_rdata;

  always_comb begin
    near_done = 1'b0;
    far_done = 1'b0;
    near_rdata = '0;
    far_rdata = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane < 4) begin
        near_done = near_done | lane_path_done[lane];
        near_rdata = near_rdata | lane_path_rdata[lane];
      end else begin
        far_done = far_done | lane_path_done[lane];
        far_rdata = far_rdata | lane_path_rdata[lane];
      end
    end
    path_req_done = near_done | far_done;
    path_req_rdata = near_rdata | far_rdata;
  end

  // event arbiter
  logic   soft_valid;
  logic   soft_taken;
  event_t soft_event;
  logic   engine_valid;
  event_t engine_event;
  logic   owed_set;
  logic   update_room;
  logic   message_room;

  oam_event_arb #(
    .NUM_LANES (NUM_LANES)
  ) u_arb (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .lane_valid         (lane_event_valid),
    .lane_ready         (lane_event_ready),
    .lane_event         (lane_event),
    .timer_valid        (timer_valid),
    .timer_taken        (timer_taken),
    .timer_group        (timer_group),
    .timer_wtr_pass     (timer_wtr_pass),
    .timer_refresh_pass (timer_refresh_pass),
    .soft_valid         (soft_valid),
    .soft_taken         (soft_taken),
    .soft_event         (soft_event),
    .owed_set           (owed_set),
    .update_room        (update_room),
    .message_room       (message_room),
    .engine_valid       (engine_valid),
    .engine_event       (engine_event)
  );

  // group engine
  logic            engine_init_done;
  logic            update_valid;
  update_record_t  update_record;
  logic            message_valid;
  message_record_t message_record;
  logic            soft_done;
  logic [31:0]     soft_rdata;

  oam_group_engine u_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .event_valid    (engine_valid),
    .event_in       (engine_event),
    .wtr_time       (wtr_time),
    .update_room    (update_room),
    .message_room   (message_room),
    .update_valid   (update_valid),
    .update_record  (update_record),
    .message_valid  (message_valid),
    .message_record (message_record),
    .owed_set       (owed_set),
    .soft_done      (soft_done),
    .soft_rdata     (soft_rdata),
    .init_done      (engine_init_done)
  );

  // update unit
  logic count_update;
  logic count_message;

  oam_update u_update (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .update_valid   (update_valid),
    .update_record  (update_record),
    .message_valid  (message_valid),
    .message_record (message_record),
    .update_room    (update_room),
    .message_room   (message_room),
    .fwd_valid      (fwd_valid),
    .fwd_ready      (fwd_ready),
    .fwd_data       (fwd_data),
    .egr_tvalid     (egr_tvalid),
    .egr_tready     (egr_tready),
    .egr_tdata      (egr_tdata),
    .egr_tkeep      (egr_tkeep),
    .egr_tlast      (egr_tlast),
    .egr_tuser      (egr_tuser),
    .count_update   (count_update),
    .count_message  (count_message)
  );

  // register the initialization flag once, ahead of its crossing into hclk
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= (&lane_init_done) & engine_init_done;
    end
  end

  // software access
  logic        req;
  logic [15:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  oam_ahb_bridge u_bridge (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .init_done     (init_done),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .req           (req),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack           (ack),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  oam_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .init_done          (init_done),
    .req                (req),
    .req_addr           (req_addr),
    .req_write          (req_write),
    .req_wdata          (req_wdata),
    .ack                (ack),
    .ack_rdata          (ack_rdata),
    .ack_error          (ack_error),
    .prescale           (prescale),
    .wtr_time           (wtr_time),
    .refresh_passes     (refresh_passes),
    .path_req_valid     (path_req_valid),
    .path_req_write     (path_req_write),
    .path_req_entry     (path_req_entry),
    .path_req_wdata     (path_req_wdata),
    .path_req_done      (path_req_done),
    .path_req_rdata     (path_req_rdata),
    .soft_valid         (soft_valid),
    .soft_taken         (soft_taken),
    .soft_event         (soft_event),
    .soft_done          (soft_done),
    .soft_rdata         (soft_rdata),
    .count_beat         (count_beat),
    .count_discard      (count_discard),
    .lane_count_frame   (lane_count_frame),
    .lane_count_discard (lane_count_discard),
    .lane_count_drop    (lane_count_drop),
    .sweep_done         (lane_sweep_done[0]),
    .count_update       (count_update),
    .count_message      (count_message),
    .count_owed         (owed_set)
  );

endmodule
