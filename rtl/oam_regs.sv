// Control and status registers

module oam_regs
  import oam_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  input  logic                 req,
  input  logic [15:0]          req_addr,
  input  logic                 req_write,
  input  logic [31:0]          req_wdata,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,

  output logic [7:0]           prescale,
  output logic [14:0]          wtr_time,
  output logic [11:0]          refresh_passes,

  output logic [NUM_LANES-1:0] path_req_valid,
  output logic                 path_req_write,
  output logic [8:0]           path_req_entry,
  output logic [16:0]          path_req_wdata,
  input  logic                 path_req_done,
  input  logic [31:0]          path_req_rdata,

  output logic                 soft_valid,
  input  logic                 soft_taken,
  output event_t               soft_event,
  input  logic                 soft_done,
  input  logic [31:0]          soft_rdata,

  input  logic                 count_beat,
  input  logic                 count_discard,
  input  logic [NUM_LANES-1:0] lane_count_frame,
  input  logic [NUM_LANES-1:0] lane_count_discard,
  input  logic [NUM_LANES-1:0] lane_count_drop,
  input  logic                 sweep_done,
  input  logic                 count_update,
  input  logic                 count_message,
  input  logic                 count_owed
);

  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0100;
  localparam logic [7:0]  PRESCALE_RESET = 8'd104;
  localparam logic [14:0] WTR_TIME_RESET = 15'd2841;
  localparam logic [11:0] REFRESH_PASSES_RESET = 12'd1515;

  // register index, address bits 5:2
  localparam logic [3:0] INDEX_ID = 4'h0;
  localparam logic [3:0] INDEX_STATUS = 4'h1;
  localparam logic [3:0] INDEX_PRESCALE = 4'h2;
  localparam logic [3:0] INDEX_WTR_TIME = 4'h3;
  localparam logic [3:0] INDEX_REFRESH_PASSES = 4'h4;

  // counters, in address order from 0x0020
  localparam int CNT_BEATS = 0;
  localparam int CNT_FRAMES = 1;
  localparam int CNT_DISCARDS = 2;
  localparam int CNT_DROPS = 3;
  localparam int CNT_SWEEPS = 4;
  localparam int CNT_UPDATES = 5;
  localparam int CNT_MESSAGES = 6;
  localparam int CNT_OWED = 7;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_DECODE,
    ST_PATH,
    ST_SOFT_ISSUE,
    ST_SOFT_WAIT,
    ST_ACK
  } access_state_t;

  access_state_t state;
  logic          request;
  logic          abandoned;
  logic [15:2]   access_addr;
  logic          access_write;
  logic [31:16]  access_upper;
  logic [14:0]   access_lower;
  logic [1:0]    soft_op;

  // The byte offset is always zero, because the bridge refuses unaligned transfers. Bit 15 of the
  // write data reaches no register, path word or group word, so it is not captured.
  logic [1:0] unused_offset;
  logic       unused_data;
  assign unused_offset = req_addr[1:0];
  assign unused_data = req_wdata[15];

  // request from the bridge
  oam_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (request)
  );

  // Capture the held address and data once, with the synchronized request as the enable, and
  // work only on the copies from then on.
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && request) begin
      access_addr <= req_addr[15:2];
      access_write <= req_write;
      if (req_write) begin
        access_upper <= req_wdata[31:16];
        access_lower <= req_wdata[14:0];
      end
    end
  end

  assign path_req_write = access_write;
  assign path_req_entry = access_addr[10:2];
  assign path_req_wdata = {access_upper, access_lower[0]};

  // software event, with only the data bits that the engine reads
  always_comb begin
    soft_event = '0;
    soft_event.kind = EV_SOFT;
    soft_event.op = soft_op;
    soft_event.group = access_addr[12:2];
    case (soft_op)
      SOFT_WRITE: soft_event.data[2:0] = access_upper[31:29];
      SOFT_COMMAND: soft_event.data[1:0] = access_lower[1:0];
      default: soft_event.data = '0;
    endcase
  end

  logic       is_csr;
  logic       is_path;
  logic       is_group;
  logic       is_switch;
  logic       is_command;
  logic [3:0] csr_index;
  logic [2:0] path_lane;
  logic       lane_exists;
  logic       csr_readable;
  logic       csr_writable;
  logic       decode_error;
  logic [1:0] decode_op;

  // address map
  assign is_csr = (access_addr[15:6] == 10'd0);
  assign is_path = (access_addr[15:14] == 2'b01);
  assign is_group = (access_addr[15:13] == 3'b100);
  assign is_switch = (access_addr[15:13] == 3'b101);
  assign is_command = (access_addr[15:13] == 3'b110);
  assign csr_index = access_addr[5:2];
  assign path_lane = access_addr[13:11];
  assign lane_exists = 32'(path_lane) < NUM_LANES;

  assign csr_readable = (csr_index <= INDEX_REFRESH_PASSES) || csr_index[3];
  assign csr_writable = (csr_index == INDEX_PRESCALE) || (csr_index == INDEX_WTR_TIME) ||
                        (csr_index == INDEX_REFRESH_PASSES);

  // errors and group operations
  always_comb begin
    decode_error = 1'b1;
    decode_op = SOFT_WRITE;
    if (is_csr) begin
      decode_error = access_write ? !csr_writable : !csr_readable;
    end else if (is_path) begin
      decode_error = !lane_exists;
    end else if (is_group) begin
      decode_error = 1'b0;
      decode_op = access_write ? SOFT_WRITE : SOFT_READ;
    end else if (is_switch) begin
      decode_error = access_write;
      decode_op = SOFT_READ_SWITCH;
    end else if (is_command) begin
      decode_error = !access_write;
      decode_op = SOFT_COMMAND;
    end
  end

  logic [31:0] counter [8];
  logic [31:0] csr_rdata;
  logic [7:0]  revision;

  // the revision byte, from tie cells in the layout
  oam_revision #(
    .VALUE (BLOCK_ID[7:0])
  ) u_revision (
    .value (revision)
  );

  // register read
  always_comb begin
    csr_rdata = 32'd0;
    case (csr_index)
      INDEX_ID:             csr_rdata = {BLOCK_ID[31:8], revision};
      INDEX_STATUS:         csr_rdata = {20'd0, 4'(NUM_LANES), 7'd0, init_done};
      INDEX_PRESCALE:       csr_rdata = {24'd0, prescale};
      INDEX_WTR_TIME:       csr_rdata = {17'd0, wtr_time};
      INDEX_REFRESH_PASSES: csr_rdata = {20'd0, refresh_passes};
      default: begin
        if (csr_index[3]) begin
          csr_rdata = counter[csr_index[2:0]];
        end
      end
    endcase
  end

  logic        finish;
  logic        finish_error;
  logic [31:0] finish_rdata;

  // end of an access
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_rdata = 32'd0;
    case (state)
      ST_DECODE: begin
        if (decode_error || is_csr) begin
          finish = 1'b1;
          finish_error = decode_error;
          if (!decode_error && !access_write) begin
            finish_rdata = csr_rdata;
          end
        end
      end
      ST_PATH: begin
        finish = path_req_done;
        finish_rdata = access_write ? 32'd0 : path_req_rdata;
      end
      ST_SOFT_WAIT: begin
        finish = soft_done;
        finish_rdata = access_write ? 32'd0 : soft_rdata;
      end
      default: begin
        finish = 1'b0;
      end
    endcase
  end

  // Abandon a request that falls before its access ends. The access itself still runs to its end
  // inside the core, so that no lane or engine handshake is cut, but it gets no acknowledge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      abandoned <= 1'b0;
      ack <= 1'b0;
      path_req_valid <= '0;
      soft_valid <= 1'b0;
      soft_op <= SOFT_WRITE;
    end else begin
      path_req_valid <= '0;
      if (state != ST_IDLE && !request) begin
        abandoned <= 1'b1;
      end
      case (state)
        ST_IDLE: begin
          abandoned <= 1'b0;
          if (request) begin
            state <= ST_DECODE;
          end
        end
        ST_DECODE: begin
          if (!finish && is_path) begin
            for (int lane = 0; lane < NUM_LANES; lane++) begin
              path_req_valid[lane] <= (32'(path_lane) == lane);
            end
            state <= ST_PATH;
          end else if (!finish) begin
            soft_valid <= 1'b1;
            soft_op <= decode_op;
            state <= ST_SOFT_ISSUE;
          end
        end
        ST_SOFT_ISSUE: begin
          if (soft_taken) begin
            soft_valid <= 1'b0;
            state <= ST_SOFT_WAIT;
          end
        end
        ST_ACK: begin
          if (!request) begin
            ack <= 1'b0;
            state <= ST_IDLE;
          end
        end
        default: begin
          state <= state;
        end
      endcase
      if (finish) begin
        if (abandoned || !request) begin
          state <= ST_IDLE;
        end else begin
          ack <= 1'b1;
          state <= ST_ACK;
        end
      end
    end
  end

  // Read data and the response, held while ack is high and after it. The core reset clears
  // neither, because the bridge may still be sampling them behind its synchronized acknowledge.
  always_ff @(posedge clk) begin
    if (finish) begin
      ack_rdata <= finish_rdata;
      ack_error <= finish_error;
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= PRESCALE_RESET;
      wtr_time <= WTR_TIME_RESET;
      refresh_passes <= REFRESH_PASSES_RESET;
    end else if (state == ST_DECODE && is_csr && access_write) begin
      if (csr_index == INDEX_PRESCALE) begin
        prescale <= access_lower[7:0];
      end
      if (csr_index == INDEX_WTR_TIME) begin
        wtr_time <= access_lower;
      end
      if (csr_index == INDEX_REFRESH_PASSES) begin
        refresh_passes <= access_lower[11:0];
      end
    end
  end

  logic                 beat_pulse;
  logic [NUM_LANES-1:0] lane_frame_pulse;
  logic                 discard_pulse;
  logic [NUM_LANES-1:0] lane_discard_pulse;
  logic [NUM_LANES-1:0] lane_drop_pulse;
  logic                 sweep_pulse;
  logic                 update_pulse;
  logic                 message_pulse;
  logic                 owed_pulse;

  // Register the pulses next to the counters first, because they come from all over the block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_pulse <= 1'b0;
      lane_frame_pulse <= '0;
      discard_pulse <= 1'b0;
      lane_discard_pulse <= '0;
      lane_drop_pulse <= '0;
      sweep_pulse <= 1'b0;
      update_pulse <= 1'b0;
      message_pulse <= 1'b0;
      owed_pulse <= 1'b0;
    end else begin
      beat_pulse <= count_beat;
      lane_frame_pulse <= lane_count_frame;
      discard_pulse <= count_discard;
      lane_discard_pulse <= lane_count_discard;
      lane_drop_pulse <= lane_count_drop;
      sweep_pulse <= sweep_done;
      update_pulse <= count_update;
      message_pulse <= count_message;
      owed_pulse <= count_owed;
    end
  end

  logic [3:0] lane_frames;
  logic [3:0] lane_discards;
  logic [3:0] lane_drops;

  // lane pulses that fall in one cycle
  always_comb begin
    lane_frames = 4'd0;
    lane_discards = 4'd0;
    lane_drops = 4'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_frames = lane_frames + 4'(lane_frame_pulse[lane]);
      lane_discards = lane_discards + 4'(lane_discard_pulse[lane]);
      lane_drops = lane_drops + 4'(lane_drop_pulse[lane]);
    end
  end

  logic       beat_step;
  logic [3:0] frame_step;
  logic [3:0] discard_step;
  logic [3:0] drop_step;
  logic       sweep_step;
  logic       update_step;
  logic       message_step;
  logic       owed_step;

  // A frame counts when its lane takes it, so that every frame is counted once in frames, discards or drops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_step <= 1'b0;
      frame_step <= 4'd0;
      discard_step <= 4'd0;
      drop_step <= 4'd0;
      sweep_step <= 1'b0;
      update_step <= 1'b0;
      message_step <= 1'b0;
      owed_step <= 1'b0;
    end else begin
      beat_step <= beat_pulse;
      frame_step <= lane_frames;
      discard_step <= 4'(discard_pulse) + lane_discards;
      drop_step <= lane_drops;
      sweep_step <= sweep_pulse;
      update_step <= update_pulse;
      message_step <= message_pulse;
      owed_step <= owed_pulse;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        counter[index] <= 32'd0;
      end
    end else begin
      counter[CNT_BEATS] <= counter[CNT_BEATS] + 32'(beat_step);
      counter[CNT_FRAMES] <= counter[CNT_FRAMES] + 32'(frame_step);
      counter[CNT_DISCARDS] <= counter[CNT_DISCARDS] + 32'(discard_step);
      counter[CNT_DROPS] <= counter[CNT_DROPS] + 32'(drop_step);
      counter[CNT_SWEEPS] <= counter[CNT_SWEEPS] + 32'(sweep_step);
      counter[CNT_UPDATES] <= counter[CNT_UPDATES] + 32'(update_step);
      counter[CNT_MESSAGES] <= counter[CNT_MESSAGES] + 32'(message_step);
      counter[CNT_OWED] <= counter[CNT_OWED] + 32'(owed_step);
    end
  end

endmodule
