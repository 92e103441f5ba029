// Time base and group timer

module oam_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  prescale,
  input  logic [11:0] refresh_passes,

  output logic [41:0] eighth_count,

  output logic        timer_valid,
  input  logic        timer_taken,
  output logic [10:0] timer_group,
  output logic        timer_wtr_pass,
  output logic        timer_refresh_pass
);

  localparam int CODES = 7;

  // the group timer makes 2,048 visits in 3,300 ticks
  localparam logic [11:0] VISIT_STEP = 12'd2048;
  localparam logic [11:0] VISIT_PERIOD = 12'd3300;
  localparam logic [11:0] VISIT_THRESHOLD = VISIT_PERIOD - VISIT_STEP;

  logic [7:0] cycle_count;
  logic [7:0] cycle_reload;
  logic       us_tick;

  // microsecond tick, prescale 0 acting as 1
  assign cycle_reload = (prescale == 8'd0) ? 8'd0 : prescale - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 8'd0;
      us_tick <= 1'b0;
    end else begin
      us_tick <= (cycle_count == 8'd0);
      if (cycle_count == 8'd0) begin
        cycle_count <= cycle_reload;
      end else begin
        cycle_count <= cycle_count - 8'd1;
      end
    end
  end

  // The eighths of codes 1 to 6 are a cascade of small dividers (1,250 us, then by 10, 10, 10, 6
  // and 10), so that no counter is longer than 11 bits. Each stage adds one cycle of offset only.
  logic [CODES-1:0] eighth_tick;

  for (genvar code = 0; code < CODES; code++) begin : g_eighth
    localparam int DIVISOR = (code == 0) ? 413 : (code == 1) ? 1250 : (code == 5) ? 6 : 10;
    localparam int WIDTH = $clog2(DIVISOR);
    localparam logic [WIDTH-1:0] LAST = WIDTH'(DIVISOR - 1);

    logic             step;
    logic [WIDTH-1:0] divider;

    if (code < 2) begin : g_from_tick
      assign step = us_tick;
    end else begin : g_from_stage
      assign step = eighth_tick[code-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        divider <= '0;
        eighth_tick[code] <= 1'b0;
        eighth_count[code*6 +: 6] <= 6'd0;
      end else begin
        eighth_tick[code] <= step && (divider == LAST);
        if (step) begin
          if (divider == LAST) begin
            divider <= '0;
          end else begin
            divider <= divider + 1'b1;
          end
        end
        if (eighth_tick[code]) begin
          eighth_count[code*6 +: 6] <= eighth_count[code*6 +: 6] + 6'd1;
        end
      end
    end
  end

  logic [11:0] accumulator;
  logic        visit_due;
  logic [4:0]  pass_count;
  logic [11:0] refresh_count;
  logic [11:0] refresh_next;
  logic        refresh_due;
  logic        pass_end;
  logic        last_group;

  // visit pacing, held while a visit waits
  assign visit_due = us_tick && !timer_valid && (accumulator >= VISIT_THRESHOLD);
  assign pass_end = timer_valid && timer_taken && last_group;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 12'd0;
    end else if (us_tick && !timer_valid) begin
      if (accumulator >= VISIT_THRESHOLD) begin
        accumulator <= accumulator - VISIT_THRESHOLD;
      end else begin
        accumulator <= accumulator + VISIT_STEP;
      end
    end
  end

  // Work out the refresh flag of the next pass ahead of time, in two registered steps, because
  // the pass number and REFRESH_PASSES are stable for the whole of a pass.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_next <= 12'd2;
      refresh_due <= 1'b0;
    end else begin
      refresh_next <= timer_refresh_pass ? 12'd1 : refresh_count + 12'd1;
      refresh_due <= refresh_next >= refresh_passes;
    end
  end

  // visit, group and pass state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_valid <= 1'b0;
      timer_group <= 11'd0;
      timer_wtr_pass <= 1'b0;
      timer_refresh_pass <= 1'b0;
      pass_count <= 5'd0;
      refresh_count <= 12'd1;
      last_group <= 1'b0;
    end else begin
      // A visit is raised at least one cycle after the group moves on, so the flag is in time.
      last_group <= (timer_group == 11'd2047);
      if (visit_due) begin
        timer_valid <= 1'b1;
      end else if (timer_taken) begin
        timer_valid <= 1'b0;
      end
      if (timer_valid && timer_taken) begin
        timer_group <= timer_group + 11'd1;
      end
      if (pass_end) begin
        pass_count <= pass_count + 5'd1;
        timer_wtr_pass <= (pass_count == 5'd30);
        refresh_count <= refresh_next;
        timer_refresh_pass <= refresh_due;
      end
    end
  end

endmodule
