// Protection group engine

module oam_group_engine
  import oam_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            event_valid,
  input  event_t          event_in,
  input  logic [14:0]     wtr_time,
  input  logic            update_room,
  input  logic            message_room,
  output logic            update_valid,
  output update_record_t  update_record,
  output logic            message_valid,
  output message_record_t message_record,
  output logic            owed_set,
  output logic            soft_done,
  output logic [31:0]     soft_rdata,
  output logic            init_done
);

  // linear request ranks
  localparam logic [2:0] LR_NR = 3'd0;
  localparam logic [2:0] LR_DNR = 3'd1;
  localparam logic [2:0] LR_WTR = 3'd2;
  localparam logic [2:0] LR_MS = 3'd3;
  localparam logic [2:0] LR_SF = 3'd4;
  localparam logic [2:0] LR_FS = 3'd5;
  localparam logic [2:0] LR_SFP = 3'd6;
  localparam logic [2:0] LR_LO = 3'd7;

  // ring request ranks
  localparam logic [2:0] RR_NR = 3'd0;
  localparam logic [2:0] RR_WTR = 3'd1;
  localparam logic [2:0] RR_MS = 3'd2;
  localparam logic [2:0] RR_SF = 3'd3;
  localparam logic [2:0] RR_FS = 3'd4;
  localparam logic [2:0] RR_LP = 3'd5;

  // decoded event
  typedef struct packed {
    logic        valid;
    logic [10:0] group;
    logic        defect;
    logic        psc;
    logic        rps;
    logic        timer;
    logic        software;
    logic        owed;
    logic        write;
    logic        read;
    logic        read_switch;
    logic        command;
    logic        role;
    logic        loc;
    logic [3:0]  code;
    logic        path;
    logic        wtr_pass;
    logic        refresh;
    logic [2:0]  config_bits;
    logic [1:0]  admin;
  } decoded_t;

  // event fields that cycle 6 still needs
  typedef struct packed {
    logic        valid;
    logic [10:0] group;
    logic        timer;
    logic        refresh;
    logic        software;
    logic        owed;
    logic        write;
    logic        read;
    logic        read_switch;
  } stage_t;

  // state fields and selection, the part of a group that cycle 5 evaluates
  typedef struct packed {
    logic        enable;
    logic        ring;
    logic        revertive;
    logic [2:0]  state;
    logic        sf_work;
    logic        sf_prot;
    logic [1:0]  admin;
    logic [3:0]  remote;
    logic        remote_path;
    logic [14:0] wtr;
    logic        selected;
    logic        west_forward;
    logic        east_forward;
  } status_t;

  // fields that cycle 6 resolves
  typedef struct packed {
    logic [1:0] repeats;
    logic       update_owed;
    logic       message_owed;
  } output_state_t;

  // message content
  typedef struct packed {
    logic [3:0] request;
    logic       fpath;
    logic       path;
    logic       direction;
  } content_t;

  function automatic logic [2:0] linear_rank(input logic [3:0] code);
    logic [2:0] rank;
    rank = LR_NR;
    case (code)
      PSC_DNR: rank = LR_DNR;
      PSC_WTR: rank = LR_WTR;
      PSC_MS:  rank = LR_MS;
      PSC_SF:  rank = LR_SF;
      PSC_FS:  rank = LR_FS;
      PSC_SFP: rank = LR_SFP;
      PSC_LO:  rank = LR_LO;
      default: rank = LR_NR;
    endcase
    return rank;
  endfunction

  function automatic logic [3:0] linear_code(input logic [2:0] rank);
    logic [3:0] code;
    code = PSC_NR;
    case (rank)
      LR_DNR:  code = PSC_DNR;
      LR_WTR:  code = PSC_WTR;
      LR_MS:   code = PSC_MS;
      LR_SF:   code = PSC_SF;
      LR_FS:   code = PSC_FS;
      LR_SFP:  code = PSC_SFP;
      LR_LO:   code = PSC_LO;
      default: code = PSC_NR;
    endcase
    return code;
  endfunction

  function automatic logic [2:0] ring_rank(input logic [3:0] code);
    logic [2:0] rank;
    rank = RR_NR;
    case (code)
      RPS_WTR: rank = RR_WTR;
      RPS_MS:  rank = RR_MS;
      RPS_SF:  rank = RR_SF;
      RPS_FS:  rank = RR_FS;
      RPS_LP:  rank = RR_LP;
      default: rank = RR_NR;
    endcase
    return rank;
  endfunction

  function automatic logic [3:0] ring_code(input logic [2:0] rank);
    logic [3:0] code;
    code = RPS_NR;
    case (rank)
      RR_WTR:  code = RPS_WTR;
      RR_MS:   code = RPS_MS;
      RR_SF:   code = RPS_SF;
      RR_FS:   code = RPS_FS;
      RR_LP:   code = RPS_LP;
      default: code = RPS_NR;
    endcase
    return code;
  endfunction

  function automatic logic psc_code_known(input logic [3:0] code);
    return code == PSC_NR || code == PSC_DNR || code == PSC_WTR || code == PSC_MS
        || code == PSC_SF || code == PSC_FS || code == PSC_SFP || code == PSC_LO;
  endfunction

  function automatic logic rps_code_known(input logic [3:0] code);
    return code == RPS_NR || code == RPS_WTR || code == RPS_MS
        || code == RPS_SF || code == RPS_FS || code == RPS_LP;
  endfunction

  // Message that a stored group sends. It must agree with the evaluation below, because the
  // engine compares it with the message of the evaluated group to find a change. The message
  // does not depend on enable, revertive or east_forward, so the lint waiver covers those bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic content_t stored_content(input status_t s);
    content_t   content;
    logic [2:0] local_rank;
    logic [2:0] remote_rank;
    logic       wtr_live;
    content = '0;
    wtr_live = s.wtr != '0;
    if (s.ring) begin
      remote_rank = ring_rank(s.remote);
      local_rank = RR_NR;
      if (s.admin == ADMIN_LO) begin
        local_rank = RR_LP;
      end else if (s.admin == ADMIN_FS) begin
        local_rank = RR_FS;
      end else if (s.sf_work || s.sf_prot) begin
        local_rank = RR_SF;
      end else if (s.admin == ADMIN_MS) begin
        local_rank = RR_MS;
      end else if (s.state == RING_PENDING && wtr_live) begin
        local_rank = RR_WTR;
      end
      if (local_rank >= remote_rank) begin
        content.request = ring_code(local_rank);
      end
      content.direction = s.remote_path;
      if (s.state == RING_SWITCH) begin
        content.direction = !s.west_forward;
      end
      if (s.state == RING_PENDING) begin
        content.direction = 1'b1;
      end
    end else begin
      remote_rank = linear_rank(s.remote);
      local_rank = LR_NR;
      if (s.admin == ADMIN_LO) begin
        local_rank = LR_LO;
      end else if (s.sf_prot) begin
        local_rank = LR_SFP;
      end else if (s.admin == ADMIN_FS) begin
        local_rank = LR_FS;
      end else if (s.sf_work) begin
        local_rank = LR_SF;
      end else if (s.admin == ADMIN_MS) begin
        local_rank = LR_MS;
      end else if (s.state == ST_WTR && wtr_live) begin
        local_rank = LR_WTR;
      end else if (s.state == ST_DNR) begin
        local_rank = LR_DNR;
      end
      if (local_rank >= remote_rank) begin
        content.request = linear_code(local_rank);
      end
      content.fpath = content.request == PSC_FS || content.request == PSC_SF || content.request == PSC_MS
                   || content.request == PSC_WTR || content.request == PSC_DNR;
      content.path = s.selected;
      content.direction = 1'b1;
    end
    return content;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // initialization pass

  logic [9:0] init_count;
  logic       init_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
      init_active <= 1'b1;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_count <= init_count + 10'd1;
      if (init_count == 10'd1023) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // cycle 2: read addresses to both tables

  logic take;

  assign take = event_valid && init_done;

  // cycle 3: decode the event

  logic   valid_3;
  event_t event_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= take;
    end
  end

  logic clk_3;

  oam_clock_gate u_gate_3 (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (clk_3)
  );

  always_ff @(posedge clk_3) begin
    event_3 <= event_in;
  end

  decoded_t decode_3;

  always_comb begin
    decode_3 = '0;
    decode_3.valid = valid_3;
    decode_3.group = event_3.group;
    decode_3.role = event_3.role;
    decode_3.loc = event_3.data[0];
    decode_3.code = event_3.data[3:0];
    decode_3.path = event_3.kind == EV_RPS ? event_3.role : event_3.data[4];
    decode_3.wtr_pass = event_3.data[0];
    decode_3.refresh = event_3.data[1];
    decode_3.config_bits = event_3.data[2:0];
    decode_3.admin = event_3.data[1:0];
    decode_3.defect = valid_3 && event_3.kind == EV_DEFECT;
    decode_3.psc = valid_3 && event_3.kind == EV_PSC && psc_code_known(event_3.data[3:0]);
    decode_3.rps = valid_3 && event_3.kind == EV_RPS && rps_code_known(event_3.data[3:0]);
    decode_3.timer = valid_3 && event_3.kind == EV_TIMER;
    decode_3.software = valid_3 && event_3.kind == EV_SOFT;
    decode_3.owed = valid_3 && event_3.kind == EV_OWED;
    decode_3.write = decode_3.software && event_3.op == SOFT_WRITE;
    decode_3.read = decode_3.software && event_3.op == SOFT_READ;
    decode_3.read_switch = decode_3.software && event_3.op == SOFT_READ_SWITCH;
    decode_3.command = decode_3.software && event_3.op == SOFT_COMMAND;
  end

  // Pipeline of decoded events; stages 7 to 9 keep only the valid bit and group for forwarding.
  decoded_t ev_4;
  decoded_t ev_5;
  stage_t   ev_6;
  logic     valid_7;
  logic     valid_8;
  logic [10:0] group_7;
  logic [10:0] group_8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_4 <= '0;
      ev_5 <= '0;
      ev_6 <= '0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      group_7 <= '0;
      group_8 <= '0;
    end else begin
      ev_4 <= decode_3;
      ev_5 <= ev_4;
      ev_6.valid <= ev_5.valid;
      ev_6.group <= ev_5.group;
      ev_6.timer <= ev_5.timer;
      ev_6.refresh <= ev_5.refresh;
      ev_6.software <= ev_5.software;
      ev_6.owed <= ev_5.owed;
      ev_6.write <= ev_5.write;
      ev_6.read <= ev_5.read;
      ev_6.read_switch <= ev_5.read_switch;
      valid_7 <= ev_6.valid;
      valid_8 <= valid_7;
      group_7 <= ev_6.group;
      group_8 <= group_7;
    end
  end

  // tables

  logic [31:0] group_rd_data [4];
  logic [7:0]  switch_rd_data [2];
  logic [3:0]  group_wr_en;
  logic [8:0]  group_wr_addr;
  logic [31:0] group_wr_data;
  logic [1:0]  switch_wr_en;
  logic [9:0]  switch_wr_addr;
  logic [7:0]  switch_wr_data;
  logic [31:0] write_word;
  logic [7:0]  write_byte;

  for (genvar k = 0; k < 4; k++) begin : g_group_bank
    oam_sram_512x32 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (take && event_in.group[1:0] == k),
      .rd_addr (event_in.group[10:2]),
      .rd_data (group_rd_data[k]),
      .wr_en   (group_wr_en[k]),
      .wr_addr (group_wr_addr),
      .wr_mask (4'hF),
      .wr_data (group_wr_data)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_switch_bank
    oam_sram_1024x8 u_bank (
      .clk     (clk),
      .rst_n   (rst_n),
      .rd_en   (take && event_in.group[0] == k),
      .rd_addr (event_in.group[10:1]),
      .rd_data (switch_rd_data[k]),
      .wr_en   (switch_wr_en[k]),
      .wr_addr (switch_wr_addr),
      .wr_data (switch_wr_data)
    );
  end

  // write back in cycle 6, or zero every word during initialization
  always_comb begin
    group_wr_en = '0;
    group_wr_addr = ev_6.group[10:2];
    group_wr_data = write_word;
    switch_wr_en = '0;
    switch_wr_addr = ev_6.group[10:1];
    switch_wr_data = write_byte;
    if (init_active) begin
      group_wr_en = {4{!init_count[9]}};
      group_wr_addr = init_count[8:0];
      group_wr_data = '0;
      switch_wr_en = 2'b11;
      switch_wr_addr = init_count;
      switch_wr_data = '0;
    end else if (ev_6.valid) begin
      group_wr_en[ev_6.group[1:0]] = 1'b1;
      switch_wr_en[ev_6.group[0]] = 1'b1;
    end
  end

  // cycle 4: compare the groups ahead and pre-select the older results

  status_t       result_6;
  status_t       result_7;
  status_t       result_8;
  output_state_t output_7;
  output_state_t output_8;
  output_state_t output_9;

  logic    hit_1;
  logic    hit_2;
  logic    hit_3;
  logic    hit_4;
  logic    older_hit_5;
  status_t older_5;
  logic    hit_1_5;
  logic    hit_2_5;
  logic    hit_3_5;
  logic    hit_4_5;

  always_comb begin
    hit_1 = ev_4.valid && ev_5.valid && ev_4.group == ev_5.group;
    hit_2 = ev_4.valid && ev_6.valid && ev_4.group == ev_6.group;
    hit_3 = ev_4.valid && valid_7 && ev_4.group == group_7;
    hit_4 = ev_4.valid && valid_8 && ev_4.group == group_8;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1_5 <= 1'b0;
      hit_2_5 <= 1'b0;
      hit_3_5 <= 1'b0;
      hit_4_5 <= 1'b0;
      older_hit_5 <= 1'b0;
    end else begin
      hit_1_5 <= hit_1;
      hit_2_5 <= hit_2;
      hit_3_5 <= hit_3;
      hit_4_5 <= hit_4;
      older_hit_5 <= hit_2 || hit_3 || hit_4;
    end
  end

  logic clk_5;

  oam_clock_gate u_gate_5 (
    .clk       (clk),
    .enable    (ev_4.valid),
    .scan_en   (scan_en),
    .gated_clk (clk_5)
  );

  always_ff @(posedge clk_5) begin
    if (hit_2) begin
      older_5 <= result_6;
    end else if (hit_3) begin
      older_5 <= result_7;
    end else begin
      older_5 <= result_8;
    end
  end

  // cycle 5: forward and evaluate

  status_t       stored_5;
  status_t       base;
  output_state_t stored_output_5;
  logic [31:0]   group_word_5;
  logic [4:0]    switch_byte_5;

  // take the stored group from the bank that read it
  always_comb begin
    group_word_5 = group_rd_data[ev_5.group[1:0]];
    switch_byte_5 = switch_rd_data[ev_5.group[0]][4:0];
    stored_5 = {group_word_5[31:17], group_word_5[14:0], switch_byte_5[0], switch_byte_5[1], switch_byte_5[2]};
    stored_output_5 = {group_word_5[16:15], switch_byte_5[3], switch_byte_5[4]};
  end

  // Only the newest result goes through the last multiplexer, so the loop from result_6 back to
  // itself holds that multiplexer and the evaluation alone.
  always_comb begin
    base = stored_5;
    if (older_hit_5) begin
      base = older_5;
    end
    if (hit_1_5) begin
      base = result_6;
    end
  end

  status_t    next;
  content_t   content_new;
  logic       active;
  logic       sf_cleared;
  logic       wtr_dec;
  logic       wtr_live;
  logic       entry;
  logic [2:0] local_rank;
  logic [2:0] remote_rank;
  logic       local_decides;
  logic [2:0] deciding;

  always_comb begin
    next = base;
    content_new = '0;
    local_rank = '0;
    remote_rank = '0;
    local_decides = 1'b0;
    deciding = '0;
    entry = 1'b0;
    active = base.enable;

    // apply the event
    sf_cleared = active && ev_5.defect && !ev_5.role && !ev_5.loc && base.sf_work;
    if (active && ev_5.defect && !ev_5.role) begin
      next.sf_work = ev_5.loc;
    end
    if (active && ev_5.defect && ev_5.role) begin
      next.sf_prot = ev_5.loc;
    end
    if (active && ev_5.command) begin
      next.admin = ev_5.admin;
    end
    if (active && ((ev_5.psc && !base.ring) || (ev_5.rps && base.ring))) begin
      next.remote = ev_5.code;
      next.remote_path = ev_5.path;
    end
    wtr_dec = active && ev_5.timer && ev_5.wtr_pass && base.wtr != '0;
    if (wtr_dec) begin
      next.wtr = base.wtr - 15'd1;
    end
    wtr_live = base.wtr > 15'd1 || (base.wtr == 15'd1 && !wtr_dec);

    if (next.ring) begin
      // ring
      remote_rank = ring_rank(next.remote);
      entry = base.state == RING_SWITCH && (base.sf_work || base.sf_prot)
           && !next.sf_work && !next.sf_prot && wtr_time != '0;
      if (next.admin == ADMIN_LO) begin
        local_rank = RR_LP;
      end else if (next.admin == ADMIN_FS) begin
        local_rank = RR_FS;
      end else if (next.sf_work || next.sf_prot) begin
        local_rank = RR_SF;
      end else if (next.admin == ADMIN_MS) begin
        local_rank = RR_MS;
      end else if (entry || (base.state == RING_PENDING && wtr_live)) begin
        local_rank = RR_WTR;
      end
      local_decides = local_rank >= remote_rank;
      deciding = local_decides ? local_rank : remote_rank;
      next.state = RING_IDLE;
      if (deciding == RR_LP) begin
        next.state = RING_IDLE;
      end else if (local_decides && local_rank >= RR_MS) begin
        next.state = RING_SWITCH;
      end else if (!local_decides && remote_rank >= RR_MS) begin
        next.state = RING_PASS;
      end else if (local_decides && local_rank == RR_WTR) begin
        next.state = RING_PENDING;
      end else if (remote_rank == RR_WTR && base.state == RING_PASS) begin
        next.state = RING_PASS;
      end
      next.selected = next.state != RING_IDLE;
      next.west_forward = !(next.state == RING_SWITCH && (next.sf_work || local_rank == RR_FS || local_rank == RR_MS));
      next.east_forward = !(next.state == RING_SWITCH && next.sf_prot);
      if (local_decides) begin
        content_new.request = ring_code(local_rank);
      end
      content_new.direction = next.remote_path;
      if (next.state == RING_SWITCH) begin
        content_new.direction = !next.west_forward;
      end
      if (next.state == RING_PENDING) begin
        content_new.direction = 1'b1;
      end
    end else begin
      // linear
      remote_rank = linear_rank(next.remote);
      entry = base.state == ST_PROTECT_FAIL && (sf_cleared || remote_rank <= LR_DNR);
      if (next.admin == ADMIN_LO) begin
        local_rank = LR_LO;
      end else if (next.sf_prot) begin
        local_rank = LR_SFP;
      end else if (next.admin == ADMIN_FS) begin
        local_rank = LR_FS;
      end else if (next.sf_work) begin
        local_rank = LR_SF;
      end else if (next.admin == ADMIN_MS) begin
        local_rank = LR_MS;
      end else if (entry && !next.revertive) begin
        local_rank = LR_DNR;
      end else if (entry && wtr_time != '0) begin
        local_rank = LR_WTR;
      end else if (!entry && base.state == ST_WTR && wtr_live) begin
        local_rank = LR_WTR;
      end else if (!entry && base.state == ST_DNR) begin
        local_rank = LR_DNR;
      end
      local_decides = local_rank >= remote_rank;
      deciding = local_decides ? local_rank : remote_rank;
      case (deciding)
        LR_LO, LR_SFP: next.state = ST_UNAVAILABLE;
        LR_FS, LR_MS:  next.state = ST_PROTECT_ADMIN;
        LR_SF:         next.state = ST_PROTECT_FAIL;
        LR_WTR:        next.state = ST_WTR;
        LR_DNR:        next.state = ST_DNR;
        default:       next.state = ST_NORMAL;
      endcase
      next.selected = deciding != LR_NR && deciding != LR_LO && deciding != LR_SFP;
      next.west_forward = 1'b1;
      next.east_forward = 1'b1;
      if (local_decides) begin
        content_new.request = linear_code(local_rank);
      end else if (remote_rank == LR_DNR) begin
        content_new.request = PSC_DNR;
      end
      content_new.fpath = local_decides && local_rank >= LR_DNR && local_rank <= LR_FS;
      if (!local_decides && remote_rank == LR_DNR) begin
        content_new.fpath = 1'b1;
      end
      content_new.path = next.selected;
      content_new.direction = 1'b1;
    end

    // the count runs only while the local WTR request decides
    if (!(local_decides && (next.ring ? local_rank == RR_WTR : local_rank == LR_WTR))) begin
      next.wtr = '0;
    end else if (entry) begin
      next.wtr = wtr_time;
    end

    // a disabled group keeps its word; a write restarts it
    if (!active) begin
      next = base;
      content_new = stored_content(base);
    end
    if (ev_5.write) begin
      next = '0;
      next.enable = ev_5.config_bits[2];
      next.ring = ev_5.config_bits[1];
      next.revertive = ev_5.config_bits[0];
      next.west_forward = 1'b1;
      next.east_forward = 1'b1;
      content_new = '0;
      content_new.direction = next.ring ? 1'b0 : 1'b1;
    end
  end

  // owed bits and repeats for cycle 6, newest first
  output_state_t older_output_6;
  content_t      content_old_6;
  content_t      content_new_6;
  logic [2:0]    selection_old_6;
  logic          hit_1_6;

  logic clk_6;

  oam_clock_gate u_gate_6 (
    .clk       (clk),
    .enable    (ev_5.valid),
    .scan_en   (scan_en),
    .gated_clk (clk_6)
  );

  always_ff @(posedge clk_6) begin
    result_6 <= next;
    content_new_6 <= content_new;
    content_old_6 <= stored_content(base);
    selection_old_6 <= {base.selected, base.west_forward, base.east_forward};
    if (hit_2_5) begin
      older_output_6 <= output_7;
    end else if (hit_3_5) begin
      older_output_6 <= output_8;
    end else if (hit_4_5) begin
      older_output_6 <= output_9;
    end else begin
      older_output_6 <= stored_output_5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_1_6 <= 1'b0;
    end else begin
      hit_1_6 <= hit_1_5;
    end
  end

  // cycle 6: messages, updates, owed bits and write back

  output_state_t output_in;
  output_state_t output_out;
  logic          content_changed;
  logic          want_update;
  logic          want_message;

  always_comb begin
    output_in = older_output_6;
    if (hit_1_6) begin
      output_in = output_7;
    end
    content_changed = content_new_6 != content_old_6;

    want_update = ev_6.write
               || {result_6.selected, result_6.west_forward, result_6.east_forward} != selection_old_6
               || (ev_6.owed && output_in.update_owed);
    want_message = result_6.enable
                && (ev_6.write || content_changed
                    || (ev_6.timer && (ev_6.refresh || output_in.repeats != '0))
                    || (ev_6.owed && output_in.message_owed));

    output_out = output_in;
    if (want_update) begin
      output_out.update_owed = !update_room;
    end
    if (want_message) begin
      output_out.message_owed = !message_room;
    end
    if (ev_6.timer && output_in.repeats != '0) begin
      output_out.repeats = output_in.repeats - 2'd1;
    end
    if (ev_6.write || content_changed) begin
      output_out.repeats = 2'd2;
    end
    if (!result_6.enable) begin
      output_out.repeats = '0;
      output_out.message_owed = 1'b0;
    end
    if (!ev_6.valid) begin
      want_update = 1'b0;
      want_message = 1'b0;
    end

    write_word = {result_6.enable, result_6.ring, result_6.revertive, result_6.state,
                  result_6.sf_work, result_6.sf_prot, result_6.admin, result_6.remote,
                  result_6.remote_path, output_out.repeats, result_6.wtr};
    write_byte = {3'b000, output_out.message_owed, output_out.update_owed,
                  result_6.east_forward, result_6.west_forward, result_6.selected};
  end

  // records to the update unit, which registers them in this cycle
  always_comb begin
    update_valid = want_update && update_room;
    update_record.ring = result_6.ring;
    update_record.group = ev_6.group;
    update_record.selected = result_6.selected;
    update_record.west_forward = result_6.west_forward;
    update_record.east_forward = result_6.east_forward;
    update_record.state = result_6.state;
    update_record.local_request = content_new_6.request;
    update_record.remote_request = result_6.remote;
    message_valid = want_message && message_room;
    message_record.ring = result_6.ring;
    message_record.group = ev_6.group;
    message_record.direction = content_new_6.direction;
    message_record.request = content_new_6.request;
    message_record.fpath = content_new_6.fpath;
    message_record.path = content_new_6.path;
    message_record.revertive = result_6.revertive;
  end

  // results kept for forwarding
  logic clk_7;
  logic clk_8;

  oam_clock_gate u_gate_7 (
    .clk       (clk),
    .enable    (ev_6.valid),
    .scan_en   (scan_en),
    .gated_clk (clk_7)
  );

  oam_clock_gate u_gate_8 (
    .clk       (clk),
    .enable    (valid_7),
    .scan_en   (scan_en),
    .gated_clk (clk_8)
  );

  always_ff @(posedge clk_7) begin
    result_7 <= result_6;
    output_7 <= output_out;
  end

  always_ff @(posedge clk_8) begin
    result_8 <= result_7;
    output_8 <= output_7;
  end

  always_ff @(posedge clk) begin
    output_9 <= output_8;
  end

  // owed bits set, and the answer to software
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_set <= 1'b0;
      soft_done <= 1'b0;
      soft_rdata <= '0;
    end else begin
      owed_set <= (want_update && !update_room) || (want_message && !message_room);
      soft_done <= ev_6.software;
      if (ev_6.read) begin
        soft_rdata <= write_word;
      end else if (ev_6.read_switch) begin
        soft_rdata <= {24'd0, write_byte};
      end else begin
        soft_rdata <= '0;
      end
    end
  end

endmodule
