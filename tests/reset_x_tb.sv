// Four-state reset test of the final netlist

`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_HALF = 4.8075;
  localparam realtime HCLK_HALF = 10.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1500;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  logic        fwd_valid;
  logic [39:0] fwd_data;
  logic        egr_tvalid;
  logic [63:0] egr_tdata;
  logic [7:0]  egr_tkeep;
  logic        egr_tlast;
  logic [11:0] egr_tuser;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [15:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(HCLK_HALF) hclk = ~hclk;

  // Every input is idle and known; the links take data and test mode is off.
  sanaga_oam dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ing_tvalid    (1'b0),
    .ing_tdata     (64'd0),
    .ing_tkeep     (8'd0),
    .ing_tlast     (1'b0),
    .ing_tuser     (12'd0),
    .fwd_valid     (fwd_valid),
    .fwd_ready     (1'b1),
    .fwd_data      (fwd_data),
    .egr_tvalid    (egr_tvalid),
    .egr_tready    (1'b1),
    .egr_tdata     (egr_tdata),
    .egr_tkeep     (egr_tkeep),
    .egr_tlast     (egr_tlast),
    .egr_tuser     (egr_tuser),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  int unknown;
  bit checking = 1'b0;

  // Count a control output that is unknown while checking.
  task automatic check_output(string name, logic value, string clock);
    if (checking && $isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $display("reset x: %s is %b at %t (%s)", name, value, $realtime, clock);
      end
    end
  endtask

  always @(negedge clk) begin
    check_output("fwd_valid", fwd_valid, "clk");
    check_output("egr_tvalid", egr_tvalid, "clk");
    check_output("egr_tlast", egr_tlast, "clk");
  end

  always @(negedge hclk) begin
    check_output("ahb_hreadyout", ahb_hreadyout, "hclk");
    check_output("ahb_hresp", ahb_hresp, "hclk");
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    unknown = 0;
    $display("reset x: both resets asserted from an unknown start");

    // Check from the third core cycle in reset, once the asynchronous resets have reached the outputs.
    repeat (3) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Release hresetn on an hclk edge, as the system does, and rst_n between clock edges.
    @(posedge hclk);
    hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset x: both resets released at %t", $realtime);

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 250 == 0) begin
        $display("reset x: %0d core cycles after reset, %0d unknown control outputs", cycle, unknown);
      end
    end

    if (unknown != 0) begin
      $error("reset x: FAIL, control outputs were unknown %0d times", unknown);
    end else begin
      $display("reset x: PASS");
    end
    $finish;
  end

endmodule
