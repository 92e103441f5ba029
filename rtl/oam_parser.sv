// Ingress frame parser

module oam_parser
  import oam_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  input  logic                 ing_tvalid,
  input  logic [63:0]          ing_tdata,
  input  logic [7:0]           ing_tkeep,
  input  logic                 ing_tlast,
  input  logic [11:0]          ing_tuser,

  output frame_record_t        record,
  output logic [NUM_LANES-1:0] record_valid,
  output logic                 count_beat,
  output logic                 count_discard
);

  // byte enables of a full beat and of the last beat
  localparam logic [7:0] KEEP_FULL = 8'hFF;
  localparam logic [7:0] KEEP_LAST = 8'hF0;

  localparam logic [4:0] DIAG_DETECT_EXPIRED = 5'd1;

  logic        beat_valid;
  logic [7:0]  beat_version;
  logic [15:0] beat_type;
  logic [5:0]  beat_code;
  logic [7:0]  beat_path;
  logic [7:0]  beat_keep;
  logic        beat_last;
  logic [11:0] beat_user;

  // ingress register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_tvalid;
    end
  end

  // The reserved byte of the channel header (bits 55:48) is ignored on reception, and of the payload
  // word only the request or diagnostic code (bits 29:24) and the Path field (bits 7:0) are used, so
  // the other bits are not registered.
  logic [7:0]  unused_reserved;
  logic [17:0] unused_payload;
  assign unused_reserved = ing_tdata[55:48];
  assign unused_payload = {ing_tdata[31:30], ing_tdata[23:8]};

  always_ff @(posedge clk) begin
    beat_version <= ing_tdata[63:56];
    beat_type <= ing_tdata[47:32];
    beat_code <= ing_tdata[29:24];
    beat_path <= ing_tdata[7:0];
    beat_keep <= ing_tkeep;
    beat_last <= ing_tlast;
    beat_user <= ing_tuser;
  end

  logic       in_frame;
  logic [1:0] beat_count;
  logic       frame_good;
  logic [2:0] frame_lane;
  logic [2:0] header_kind;
  logic       lane_exists;
  logic [1:0] last_index;
  logic       first_beat;
  logic       frame_accept;

  // decode the channel header
  always_comb begin
    header_kind = FRAME_NONE;
    if (beat_version == 8'h10) begin
      case (beat_type)
        ACH_BFD_CC: header_kind = FRAME_CC;
        ACH_PSC:    header_kind = FRAME_PSC;
        ACH_RPS:    header_kind = FRAME_RPS;
        default:    header_kind = FRAME_NONE;
      endcase
    end
  end

  // reduce the payload word to the bits that the lanes use
  logic [DATA_BITS-1:0] header_data;

  always_comb begin
    header_data = '0;
    case (header_kind)
      FRAME_CC: header_data[0] = beat_code[4:0] == DIAG_DETECT_EXPIRED;
      FRAME_PSC: header_data = {beat_path != '0, beat_code[5:2]};
      FRAME_RPS: header_data[3:0] = beat_code[5:2];
      default: header_data = '0;
    endcase
  end

  assign lane_exists = 32'(beat_user[11:9]) < NUM_LANES;
  assign first_beat = !in_frame;

  // index of the last beat of the open frame
  always_comb begin
    last_index = 2'd1;
    if (record.kind == FRAME_CC) begin
      last_index = 2'd3;
    end
  end

  assign frame_accept = !first_beat && frame_good && (beat_keep == KEEP_LAST) && (beat_count == last_index);

  // frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      beat_count <= 2'd0;
      frame_good <= 1'b0;
    end else if (beat_valid) begin
      in_frame <= !beat_last;
      if (first_beat) begin
        beat_count <= 2'd1;
        frame_good <= (header_kind != FRAME_NONE) && lane_exists && init_done && (beat_keep == KEEP_FULL);
      end else begin
        if (beat_count != 2'd3) begin
          beat_count <= beat_count + 2'd1;
        end
        frame_good <= frame_good && (beat_keep == KEEP_FULL) && (beat_count != last_index);
      end
    end
  end

  logic record_load;
  logic record_clk;

  assign record_load = beat_valid && first_beat;

  oam_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  // The record register loads on the first beat and is read with the pulse after the last, so the
  // next frame cannot overwrite it before the lanes have taken it.
  always_ff @(posedge record_clk) begin
    record.kind <= header_kind;
    record.entry <= beat_user[8:0];
    record.data <= header_data;
    frame_lane <= beat_user[11:9];
  end

  // record and counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= '0;
      count_beat <= 1'b0;
      count_discard <= 1'b0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        record_valid[lane] <= beat_valid && beat_last && frame_accept && (32'(frame_lane) == lane);
      end
      count_beat <= beat_valid;
      count_discard <= beat_valid && beat_last && !frame_accept;
    end
  end

endmodule
