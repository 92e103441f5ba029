// Event arbiter

module oam_event_arb
  import oam_pkg::*;
#(
  parameter int NUM_LANES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_LANES-1:0] lane_valid,
  output logic [NUM_LANES-1:0] lane_ready,
  input  event_t               lane_event [NUM_LANES],
  input  logic                 timer_valid,
  output logic                 timer_taken,
  input  logic [10:0]          timer_group,
  input  logic                 timer_wtr_pass,
  input  logic                 timer_refresh_pass,
  input  logic                 soft_valid,
  output logic                 soft_taken,
  input  event_t               soft_event,
  input  logic                 owed_set,
  input  logic                 update_room,
  input  logic                 message_room,
  output logic                 engine_valid,
  output event_t               engine_event
);

  localparam int SOURCES = NUM_LANES + 2;
  localparam int TIMER = NUM_LANES;
  localparam int SOFT = NUM_LANES + 1;

  // transport registers, one event per lane
  logic [NUM_LANES-1:0] held;
  event_t               held_event [NUM_LANES];
  logic [SOURCES-1:0]   grant;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_transport
    logic take;

    assign take = lane_valid[lane] && lane_ready[lane];

    // Ready comes from a register, so it is raised only when the register will be empty in the
    // next cycle; a lane moves at most one event in two cycles.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane] <= 1'b0;
        lane_ready[lane] <= 1'b0;
      end else begin
        held[lane] <= take || (held[lane] && !grant[lane]);
        lane_ready[lane] <= !(take || (held[lane] && !grant[lane]));
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        held_event[lane] <= lane_event[lane];
      end
    end
  end

  // requests; the timer and software wait out the cycle of their taken pulse
  logic [SOURCES-1:0] request;

  always_comb begin
    request = '0;
    request[NUM_LANES-1:0] = held;
    request[TIMER] = timer_valid && !timer_taken;
    request[SOFT] = soft_valid && !soft_taken;
  end

  // round robin: the lowest request above the last grant, else the lowest request
  logic [SOURCES-1:0] last;
  logic [SOURCES-1:0] above;
  logic [SOURCES-1:0] masked;

  always_comb begin
    above = ~((last << 1) - SOURCES'(1));
    masked = request & above;
    if (masked != '0) begin
      grant = masked & (~masked + SOURCES'(1));
    end else begin
      grant = request & (~request + SOURCES'(1));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= SOURCES'(1) << (SOURCES - 1);
    end else if (request != '0) begin
      last <= grant;
    end
  end

  // Owed-update scan. Each owed_set reloads a full pass from the current group, so a group
  // whose bit is set behind the scan is still visited. The scan offers while either FIFO has
  // room, because the engine sends the record that has room and keeps the other one owed.
  logic [11:0] scan_left;
  logic [10:0] scan_group;
  logic        scan_offer;

  assign scan_offer = request == '0 && scan_left != '0 && (update_room || message_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_left <= '0;
      scan_group <= '0;
    end else begin
      if (scan_offer) begin
        scan_group <= scan_group + 11'd1;
      end
      if (owed_set) begin
        scan_left <= 12'd2048;
      end else if (scan_offer) begin
        scan_left <= scan_left - 12'd1;
      end
    end
  end

  // winner to the engine
  event_t winner;

  always_comb begin
    winner = '0;
    winner.kind = EV_OWED;
    winner.group = scan_group;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (grant[lane]) begin
        winner = held_event[lane];
      end
    end
    if (grant[TIMER]) begin
      winner = '0;
      winner.kind = EV_TIMER;
      winner.group = timer_group;
      winner.data[1:0] = {timer_refresh_pass, timer_wtr_pass};
    end
    if (grant[SOFT]) begin
      winner = soft_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_valid <= 1'b0;
      timer_taken <= 1'b0;
      soft_taken <= 1'b0;
    end else begin
      engine_valid <= request != '0 || scan_offer;
      timer_taken <= grant[TIMER];
      soft_taken <= grant[SOFT];
    end
  end

  always_ff @(posedge clk) begin
    engine_event <= winner;
  end

endmodule
