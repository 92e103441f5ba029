// Scan shift test of the final netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 20.0;
  localparam int EXTRA_CYCLES = 200;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // shift clocks, both at 25 MHz and in phase
  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) hclk = ~hclk;

  // Hold every functional input still and both resets released. test_mode takes the reset
  // synchronizer out of the path, and scan_en opens every clock gate.
  sanaga_oam dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ing_tvalid    (1'b0),
    .ing_tdata     (64'd0),
    .ing_tkeep     (8'd0),
    .ing_tlast     (1'b0),
    .ing_tuser     (12'd0),
    .fwd_valid     (),
    .fwd_ready     (1'b1),
    .fwd_data      (),
    .egr_tvalid    (),
    .egr_tready    (1'b1),
    .egr_tdata     (),
    .egr_tkeep     (),
    .egr_tlast     (),
    .egr_tuser     (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  bit sent [CHAINS][$];
  logic [31:0] pattern [CHAINS];
  int checked [CHAINS];
  int errors;

  initial begin
    // chain lengths from the plusargs
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("scan shift: FAIL, no length for chain %0d", chain);
        $fatal(1);
      end
      if (length[chain] > longest) longest = length[chain];
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Drive a new bit into every chain in the middle of each cycle, and compare what leaves each chain
    // with the bit that entered it as many cycles earlier as the chain has flops.
    errors = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= 20) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            end
          end
          checked[chain]++;
        end
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      if (cycle % 100 == 99) begin
        $display("scan shift: %0d cycles, %0d mismatches", cycle + 1, errors);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0d bits compared", chain, length[chain], checked[chain]);
    end
    if (errors != 0) begin
      $display("scan shift: FAIL, %0d mismatches", errors);
      $fatal(1);
    end
    $display("scan shift: PASS");
    $finish;
  end

endmodule
