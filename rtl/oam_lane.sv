// Correlator lane

module oam_lane
  import oam_pkg::*;
#(
  parameter int FEED_STAGES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          record_valid,
  input  frame_record_t record,
  input  logic [41:0]   eighth_count,

  input  logic          sw_valid,
  input  logic          sw_write,
  input  logic [8:0]    sw_entry,
  input  logic [16:0]   sw_wdata,
  output logic          sw_done,
  output logic [31:0]   sw_rdata,

  output logic          event_valid,
  input  logic          event_ready,
  output event_t        event_out,

  output logic          init_done,
  output logic          sweep_done,
  output logic          count_frame,
  output logic          count_discard,
  output logic          count_drop
);

  // access kinds in the pipeline
  localparam logic [2:0] OP_SWEEP = 3'd0;
  localparam logic [2:0] OP_CC = 3'd1;
  localparam logic [2:0] OP_PSC = 3'd2;
  localparam logic [2:0] OP_RPS = 3'd3;
  localparam logic [2:0] OP_READ = 3'd4;
  localparam logic [2:0] OP_WRITE = 3'd5;
  localparam logic [2:0] OP_IGNORE = 3'd6;

  localparam logic [5:0] LOC_AGE = 6'd28;
  localparam logic [2:0] INTERVAL_NONE = 3'd7;
  localparam logic [8:0] LAST_ENTRY = 9'd511;

  // software fields and arrival stamp, final once the capture stage has merged them
  typedef struct packed {
    logic        enable;
    logic        role;
    logic [2:0]  interval;
    logic [10:0] group;
    logic [5:0]  stamp;
    logic        spare;
  } path_setup_t;

  // defect state, merged one stage later
  typedef struct packed {
    logic       loc;
    logic       rdi;
    logic [1:0] integ;
    logic       pending;
  } path_defect_t;

  typedef struct packed {
    logic [2:0] op;
    logic [8:0] entry;
  } access_t;

  typedef struct packed {
    logic [8:0]   entry;
    path_setup_t  setup;
    path_defect_t defect;
  } result_t;

  typedef struct packed {
    path_setup_t  setup;
    path_defect_t defect;
  } held_t;

  typedef struct packed {
    logic [1:0]           kind;
    logic [10:0]          group;
    logic                 role;
    logic [DATA_BITS-1:0] data;
  } lane_event_t;

  localparam int SETUP_BITS = $bits(path_setup_t);
  localparam int DEFECT_BITS = $bits(path_defect_t);

  function automatic logic [5:0] count_of(input logic [41:0] counts, input logic [2:0] code);
    count_of = '0;
    case (code)
      3'd0: count_of = counts[5:0];
      3'd1: count_of = counts[11:6];
      3'd2: count_of = counts[17:12];
      3'd3: count_of = counts[23:18];
      3'd4: count_of = counts[29:24];
      3'd5: count_of = counts[35:30];
      3'd6: count_of = counts[41:36];
      default: count_of = '0;
    endcase
  endfunction

  function automatic path_word_t word_of(input path_setup_t setup, input path_defect_t defect);
    // fault state is not kept in this revision
    word_of = '0;
    word_of.enable = setup.enable;
    word_of.role = setup.role;
    word_of.interval = setup.interval;
    word_of.group = setup.group;
    word_of.stamp = setup.stamp;
    word_of.spare = setup.spare;
    word_of.loc = defect.loc;
    word_of.rdi = defect.rdi;
    word_of.integ = defect.integ;
    word_of.pending = defect.pending;
  endfunction

  // cycle parity, initialization and sweep position
  logic       odd_cycle;
  logic [8:0] position;
  logic       sweep_read;
  logic       lookup_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_cycle <= 1'b0;
      position <= '0;
      init_done <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
      if (!init_done || !odd_cycle) begin
        position <= position + 1'b1;
      end
      if (!init_done && position == LAST_ENTRY) begin
        init_done <= 1'b1;
      end
    end
  end

  assign sweep_read = init_done & ~odd_cycle;
  assign lookup_slot = init_done & odd_cycle;

  // feed registers
  logic          [FEED_STAGES:0] feed_valid;
  frame_record_t [FEED_STAGES:0] feed_record;

  assign feed_valid[0] = record_valid;
  assign feed_record[0] = record;

  for (genvar stage = 0; stage < FEED_STAGES; stage++) begin : g_feed
    logic feed_clk;

    oam_clock_gate u_gate (
      .clk       (clk),
      .enable    (feed_valid[stage]),
      .scan_en   (scan_en),
      .gated_clk (feed_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        feed_valid[stage+1] <= 1'b0;
      end else begin
        feed_valid[stage+1] <= feed_valid[stage];
      end
    end

    always_ff @(posedge feed_clk) begin
      feed_record[stage+1] <= feed_record[stage];
    end
  end

  // lookup queue
  logic          lookup_valid;
  frame_record_t lookup_head;
  logic          lookup_full;
  logic          lookup_pop;
  logic          lookup_push;
  logic          queue_drop;
  logic          sw_waiting;
  logic          sw_issue;

  assign sw_issue = lookup_slot & sw_waiting;
  assign lookup_pop = lookup_slot & ~sw_waiting & lookup_valid;
  assign lookup_push = feed_valid[FEED_STAGES] & (~lookup_full | lookup_pop);
  assign queue_drop = feed_valid[FEED_STAGES] & lookup_full & ~lookup_pop;

  oam_lane_queue #(
    .WIDTH ($bits(frame_record_t)),
    .DEPTH (4)
  ) u_lookup_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (lookup_push),
    .push_data  (feed_record[FEED_STAGES]),
    .pop        (lookup_pop),
    .head_valid (lookup_valid),
    .head_data  (lookup_head),
    .full       (lookup_full)
  );

  // Hold a software access for the next odd cycle, so that the request wires from the registers get a whole cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_waiting <= 1'b0;
    end else begin
      if (sw_valid) begin
        sw_waiting <= 1'b1;
      end
      if (sw_issue) begin
        sw_waiting <= 1'b0;
      end
    end
  end

  // bank read slot
  logic    issue_valid;
  access_t issue;

  always_comb begin
    issue_valid = 1'b0;
    issue = '0;
    issue.entry = position;
    if (sweep_read) begin
      issue_valid = 1'b1;
      issue.op = OP_SWEEP;
    end
    if (sw_issue) begin
      issue_valid = 1'b1;
      issue.op = sw_write ? OP_WRITE : OP_READ;
      issue.entry = sw_entry;
    end
    if (lookup_pop) begin
      issue_valid = 1'b1;
      issue.entry = lookup_head.entry;
      case (lookup_head.kind)
        FRAME_CC: issue.op = OP_CC;
        FRAME_PSC: issue.op = OP_PSC;
        FRAME_RPS: issue.op = OP_RPS;
        default: issue.op = OP_IGNORE;
      endcase
    end
  end

  // path bank
  // The fault bits read back are unused, because this revision keeps no fault state.
  /* verilator lint_off UNUSEDSIGNAL */
  path_word_t bank_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       bank_wr_en;
  logic [8:0] bank_wr_addr;
  path_word_t bank_wdata;

  oam_sram_512x32 u_bank (
    .clk     (clk),
    .rst_n   (rst_n),
    .rd_en   (issue_valid),
    .rd_addr (issue.entry),
    .rd_data (bank_rdata),
    .wr_en   (bank_wr_en),
    .wr_addr (bank_wr_addr),
    .wr_mask (4'hF),
    .wr_data (bank_wdata)
  );

  // access pipeline
  logic    access1_valid;
  logic    access2_valid;
  logic    access3_valid;
  logic    result1_valid;
  logic    result2_valid;
  access_t access1;
  access_t access2;
  access_t access3;
  result_t result1;
  result_t result2;
  held_t   result3;

  typedef struct packed {
    logic from_bank;
    logic from_merge;
    logic from_result1;
    logic from_result2;
    logic from_result3;
  } forward_t;

  forward_t forward3;

  typedef struct packed {
    logic [2:0]   op;
    logic [8:0]   entry;
    logic         defect_from_result1;
    logic         enabling;
    logic [5:0]   count;
    path_setup_t  setup;
    path_defect_t defect;
  } merge_t;

  logic   merge_valid;
  merge_t merge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access1_valid <= 1'b0;
      access2_valid <= 1'b0;
      access3_valid <= 1'b0;
      access1 <= '0;
      access2 <= '0;
      access3 <= '0;
    end else begin
      access1_valid <= issue_valid;
      access2_valid <= access1_valid;
      access3_valid <= access2_valid;
      access1 <= issue;
      access2 <= access1;
      access3 <= access2;
    end
  end

  // Compare with the four accesses ahead one cycle early, so that the capture stage starts from registered selects.
  // Their writes reach the macro too late for this read, so the nearest one gives the word.
  logic     near_capture;
  logic     near_merge;
  logic     near_result1;
  logic     near_result2;
  forward_t forward2;

  always_comb begin
    near_capture = access2_valid && access3_valid && access3.entry == access2.entry;
    near_merge = access2_valid && merge_valid && merge.entry == access2.entry;
    near_result1 = access2_valid && result1_valid && result1.entry == access2.entry;
    near_result2 = access2_valid && result2_valid && result2.entry == access2.entry;
    forward2 = '0;
    forward2.from_merge = near_capture;
    forward2.from_result1 = near_merge & ~near_capture;
    forward2.from_result2 = near_result1 & ~near_merge & ~near_capture;
    forward2.from_result3 = near_result2 & ~near_result1 & ~near_merge & ~near_capture;
    forward2.from_bank = ~(near_result2 | near_result1 | near_merge | near_capture);
  end

  always_ff @(posedge clk) begin
    forward3 <= forward2;
  end

  // capture stage: forward the word, merge software fields and stamp
  path_setup_t  found_setup;
  path_defect_t found_defect;
  logic [5:0]   found_count;
  logic [5:0]   write_count;
  path_setup_t  next_setup;
  logic         enabling;

  path_setup_t  bank_setup;
  path_defect_t bank_defect;

  always_comb begin
    bank_setup.enable = bank_rdata.enable;
    bank_setup.role = bank_rdata.role;
    bank_setup.interval = bank_rdata.interval;
    bank_setup.group = bank_rdata.group;
    bank_setup.stamp = bank_rdata.stamp;
    bank_setup.spare = bank_rdata.spare;
    bank_defect.loc = bank_rdata.loc;
    bank_defect.rdi = bank_rdata.rdi;
    bank_defect.integ = bank_rdata.integ;
    bank_defect.pending = bank_rdata.pending;
  end

  // The path one access ahead is still merging its defect state, so only its setup fields are taken here.
  always_comb begin
    found_setup = ({SETUP_BITS{forward3.from_bank}} & bank_setup)
                | ({SETUP_BITS{forward3.from_merge}} & merge.setup)
                | ({SETUP_BITS{forward3.from_result1}} & result1.setup)
                | ({SETUP_BITS{forward3.from_result2}} & result2.setup)
                | ({SETUP_BITS{forward3.from_result3}} & result3.setup);
    found_defect = ({DEFECT_BITS{forward3.from_bank}} & bank_defect)
                 | ({DEFECT_BITS{forward3.from_result1}} & result1.defect)
                 | ({DEFECT_BITS{forward3.from_result2}} & result2.defect)
                 | ({DEFECT_BITS{forward3.from_result3}} & result3.defect);
  end

  always_comb begin
    found_count = count_of(eighth_count, found_setup.interval);
    write_count = count_of(eighth_count, sw_wdata[14:12]);
    next_setup = found_setup;
    enabling = 1'b0;
    case (access3.op)
      OP_CC: begin
        if (found_setup.enable) begin
          next_setup.stamp = found_count;
        end
      end
      OP_WRITE: begin
        next_setup.enable = sw_wdata[16];
        next_setup.role = sw_wdata[15];
        next_setup.interval = sw_wdata[14:12];
        next_setup.group = sw_wdata[11:1];
        next_setup.spare = sw_wdata[0];
        enabling = ~found_setup.enable & sw_wdata[16];
        if (enabling) begin
          next_setup.stamp = write_count;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= access3_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge.op <= access3.op;
    merge.entry <= access3.entry;
    merge.defect_from_result1 <= forward3.from_merge;
    merge.enabling <= enabling;
    merge.count <= found_count;
    merge.setup <= next_setup;
    merge.defect <= found_defect;
  end

  // frame payload, held for the capture and merge stages
  logic                 payload_early_clk;
  logic                 payload_late_clk;
  logic [DATA_BITS-1:0] payload_early;
  logic [DATA_BITS-1:0] payload_late;
  logic                 payload_frame;

  assign payload_frame = access2_valid && (access2.op == OP_CC || access2.op == OP_PSC || access2.op == OP_RPS);

  oam_clock_gate u_payload_early_gate (
    .clk       (clk),
    .enable    (lookup_pop),
    .scan_en   (scan_en),
    .gated_clk (payload_early_clk)
  );

  oam_clock_gate u_payload_late_gate (
    .clk       (clk),
    .enable    (payload_frame),
    .scan_en   (scan_en),
    .gated_clk (payload_late_clk)
  );

  always_ff @(posedge payload_early_clk) begin
    payload_early <= lookup_head.data;
  end

  always_ff @(posedge payload_late_clk) begin
    payload_late <= payload_early;
  end

  // merge stage: age the stamp, then defect state, reports, messages and the bank write
  logic [5:0]   age;
  logic         expired;
  logic         event_room;
  path_defect_t current;
  path_defect_t next_defect;
  logic         rdi_flag;
  logic         report;
  logic         report_loc;
  logic         message;
  logic         discard;
  logic         taken;
  logic         write;
  logic         event_push;
  logic         message_drop;
  lane_event_t  new_event;

  always_comb begin
    age = merge.count - merge.setup.stamp;
    expired = merge.setup.enable && merge.setup.interval != INTERVAL_NONE && age > LOC_AGE;
    current = merge.defect_from_result1 ? result1.defect : merge.defect;
    rdi_flag = payload_late[0];
    next_defect = current;
    report = 1'b0;
    report_loc = 1'b0;
    message = 1'b0;
    discard = 1'b0;
    taken = 1'b0;
    write = 1'b0;
    if (merge_valid) begin
      case (merge.op)
        OP_SWEEP: begin
          if (expired && !current.loc) begin
            next_defect.loc = 1'b1;
            next_defect.rdi = 1'b0;
            next_defect.integ = 2'd0;
            report = 1'b1;
            report_loc = 1'b1;
          end else if (current.pending) begin
            report = 1'b1;
            report_loc = merge.setup.enable & current.loc;
          end
          write = report;
        end
        OP_CC: begin
          if (!merge.setup.enable) begin
            discard = 1'b1;
          end else begin
            write = 1'b1;
            taken = 1'b1;
            if (current.loc) begin
              next_defect.loc = 1'b0;
              report = 1'b1;
            end
            next_defect.integ = 2'd0;
            if (rdi_flag != current.rdi && current.integ != 2'd2) begin
              next_defect.integ = current.integ + 1'b1;
            end
            if (rdi_flag != current.rdi && current.integ == 2'd2) begin
              next_defect.rdi = rdi_flag;
            end
          end
        end
        OP_PSC, OP_RPS: begin
          if (!merge.setup.enable) begin
            discard = 1'b1;
          end else begin
            message = 1'b1;
          end
        end
        OP_WRITE: begin
          write = 1'b1;
          next_defect.pending = 1'b1;
          if (merge.enabling) begin
            next_defect.loc = 1'b0;
            next_defect.rdi = 1'b0;
            next_defect.integ = 2'd0;
          end
        end
        default: begin
        end
      endcase
    end

    // a report that finds the queue full stays pending for the next sweep visit
    if (report) begin
      next_defect.pending = ~event_room;
    end
    event_push = (report | message) & event_room;
    message_drop = message & ~event_room;
    taken = taken | (message & event_room);

    new_event = '0;
    new_event.group = merge.setup.group;
    new_event.role = merge.setup.role;
    new_event.data[0] = report_loc;
    if (message) begin
      new_event.kind = (merge.op == OP_PSC) ? EV_PSC[1:0] : EV_RPS[1:0];
      new_event.data = payload_late;
    end
  end

  // bank write, zeros during initialization
  always_comb begin
    bank_wr_en = ~init_done | write;
    bank_wr_addr = init_done ? merge.entry : position;
    bank_wdata = '0;
    if (init_done) begin
      bank_wdata = word_of(merge.setup, next_defect);
    end
  end

  // results for forwarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result1_valid <= 1'b0;
      result2_valid <= 1'b0;
    end else begin
      result1_valid <= merge_valid;
      result2_valid <= result1_valid;
    end
  end

  always_ff @(posedge clk) begin
    result1.entry <= merge.entry;
    result1.setup <= merge.setup;
    result1.defect <= next_defect;
    result2.entry <= result1.entry;
    result2.setup <= result1.setup;
    result2.defect <= result1.defect;
    result3.setup <= result2.setup;
    result3.defect <= result2.defect;
  end

  // Drive zero outside the answer cycle, because the top ORs the read data of all lanes.
  always_comb begin
    sw_rdata = '0;
    if (sw_done) begin
      sw_rdata = word_of(result1.setup, result1.defect);
    end
  end

  // event queue
  logic        event_full;
  lane_event_t event_head;

  assign event_room = ~event_full;

  oam_lane_queue #(
    .WIDTH ($bits(lane_event_t)),
    .DEPTH (8)
  ) u_event_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (event_push),
    .push_data  (new_event),
    .pop        (event_valid & event_ready),
    .head_valid (event_valid),
    .head_data  (event_head),
    .full       (event_full)
  );

  always_comb begin
    event_out = '0;
    event_out.kind = {1'b0, event_head.kind};
    event_out.group = event_head.group;
    event_out.role = event_head.role;
    event_out.data = event_head.data;
  end

  // Delay a message drop that meets a queue drop by one cycle, so that both are counted.
  logic drop_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sw_done <= 1'b0;
      sweep_done <= 1'b0;
      count_frame <= 1'b0;
      count_discard <= 1'b0;
      count_drop <= 1'b0;
      drop_held <= 1'b0;
    end else begin
      sw_done <= merge_valid && (merge.op == OP_READ || merge.op == OP_WRITE);
      sweep_done <= merge_valid && merge.op == OP_SWEEP && merge.entry == LAST_ENTRY;
      count_frame <= taken;
      count_discard <= discard;
      count_drop <= queue_drop | message_drop | drop_held;
      drop_held <= queue_drop & message_drop;
    end
  end

endmodule
