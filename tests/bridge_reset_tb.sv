// Bridge response to a core reset

`timescale 1ns/1ps

module bridge_reset_tb;

  import oam_pkg::*;

  localparam real HCLK_PERIOD = 20.0;
  localparam logic [15:0] UNLISTED = 16'h0040;
  localparam logic [31:0] BLOCK_ID = 32'h5A0A_0000;
  localparam int INIT_CYCLES = 40;
  localparam int WAIT_LIMIT = 32;

  // The core reset falls RESET_LEAD before an hclk edge at the register unit and CLEAR_SKEW later at the
  // bridge, as the two ends of the reset net can see it in the layout.
  localparam real RESET_LEAD = 0.2;
  localparam real CLEAR_SKEW = 0.4;

  logic clk;
  logic hclk;
  logic hresetn;
  logic rst_n;
  logic core_rst_n;
  logic init_done;

  // bus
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

  // handshake
  logic req;
  logic [15:0] req_addr;
  logic req_write;
  logic [31:0] req_wdata;
  logic ack;
  logic [31:0] ack_rdata;
  logic ack_error;

  // engine side of the register unit, answered by nobody
  logic [7:0] prescale;
  logic [14:0] wtr_time;
  logic [11:0] refresh_passes;
  logic [7:0] fault_period;
  logic ais_hold;
  logic [7:0] path_req_valid;
  logic path_req_write;
  logic [8:0] path_req_entry;
  logic [16:0] path_req_wdata;
  logic path_req_done = 1'b0;
  logic [31:0] path_req_rdata = '0;
  logic soft_valid;
  logic soft_taken = 1'b0;
  event_t soft_event;
  logic soft_done = 1'b0;
  logic [31:0] soft_rdata = '0;
  logic count_beat = 1'b0;
  logic count_discard = 1'b0;
  logic [7:0] lane_count_frame = '0;
  logic [7:0] lane_count_discard = '0;
  logic [7:0] lane_count_drop = '0;
  logic [7:0] lane_count_fault = '0;
  logic [7:0] lane_count_expiry = '0;
  logic sweep_done = 1'b0;
  logic count_update = 1'b0;
  logic count_message = 1'b0;
  logic count_owed = 1'b0;

  // Both units connect by name, so that the bench builds whether or not the bridge has a core_rst_n port.
  oam_ahb_bridge u_bridge (.*);

  oam_regs #(
    .NUM_LANES (8)
  ) u_regs (.*);

  assign ahb_hready = ahb_hreadyout;

  initial begin
    clk = 0;
    forever #5 clk = ~clk;
  end

  initial begin
    hclk = 0;
    #3;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2.0);
      hclk = 0;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // stand-in for initialization, which ends a fixed time after the core reset
  int init_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= 0;
      init_done <= 1'b0;
    end else if (init_count < INIT_CYCLES) begin
      init_count <= init_count + 1;
    end else begin
      init_done <= 1'b1;
    end
  end

  int errors;

  task automatic fail(string text);
    errors++;
    $display("%0.1f ns: ERROR %s", $realtime, text);
  endtask

  // Run one read at a time and sample its data phase 1 ns after each edge. read_resp is 0 for OKAY, 1 for
  // ERROR and 2 for an illegal response.
  logic [15:0] read_address;
  bit read_go;
  bit read_done;
  int read_resp;
  logic [31:0] read_data;
  string read_trace;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    read_go = 0;
    read_done = 0;
    forever begin
      int waits;
      bit error_first;
      wait (read_go);
      read_go = 0;
      @(posedge hclk);
      #1;
      ahb_hsel = 1;
      ahb_haddr = read_address;
      ahb_htrans = 2'd2;
      ahb_hwrite = 0;
      while (ahb_hready !== 1'b1) begin
        @(posedge hclk);
        #1;
      end
      @(posedge hclk);
      #1;
      ahb_hsel = 0;
      ahb_htrans = 2'd0;
      waits = 0;
      error_first = 0;
      read_trace = "";
      while (1) begin
        read_trace = {read_trace, $sformatf(" %0d%0d", ahb_hreadyout, ahb_hresp)};
        if (ahb_hreadyout === 1'b1) break;
        error_first = ahb_hresp === 1'b1;
        waits++;
        if (waits > WAIT_LIMIT) break;
        @(posedge hclk);
        #1;
      end
      read_data = ahb_hrdata;
      if (waits > WAIT_LIMIT) read_resp = 2;
      else if (ahb_hresp === 1'b0 && !error_first) read_resp = 0;
      else if (ahb_hresp === 1'b1 && error_first) read_resp = 1;
      else read_resp = 2;
      read_done = 1;
    end
  end

  task automatic start_read(logic [15:0] address);
    read_address = address;
    read_done = 0;
    read_go = 1;
  endtask

  function automatic string response_text(int resp);
    case (resp)
      0: return "OKAY";
      1: return "ERROR";
      default: return "an illegal response";
    endcase
  endfunction

  task automatic read_expect(logic [15:0] address, int resp);
    start_read(address);
    wait (read_done);
    $display("%0.1f ns: read of %04h got %s (HREADYOUT, HRESP per cycle:%s)", $realtime, address,
             response_text(read_resp), read_trace);
    if (read_resp != resp) fail($sformatf("read of %04h got %s, expected %s", address, response_text(read_resp),
                                          response_text(resp)));
  endtask

  task automatic release_resets();
    rst_n = 1;
    core_rst_n = 1;
    wait (init_done);
    repeat (4) @(posedge hclk);
  endtask

  initial begin
    realtime edge_at;
    errors = 0;
    hresetn = 0;
    rst_n = 0;
    core_rst_n = 0;
    repeat (5) @(posedge hclk);
    #1;
    hresetn = 1;
    release_resets();

    // check both responses without a reset
    read_expect(16'h0000, 0);
    if (read_data[31:16] !== BLOCK_ID[31:16]) fail($sformatf("ID reads %08h", read_data));
    read_expect(UNLISTED, 1);

    // reset the core in the cycle in which the bridge first sees the acknowledge of an ERROR access
    wait (ack === 1'b0);
    repeat (3) @(posedge hclk);
    $display("%0.1f ns: read of %04h with rst_n falling %0.1f ns before the edge that takes the acknowledge",
             $realtime, UNLISTED, RESET_LEAD);
    start_read(UNLISTED);
    wait (req === 1'b1);
    wait (ack === 1'b1);
    if (ack_error !== 1'b1) fail("the register unit did not answer ERROR");
    do begin
      @(posedge hclk);
      edge_at = $realtime + HCLK_PERIOD;
      #0.1;
    end while (u_bridge.acknowledged !== 1'b1);
    #(edge_at - RESET_LEAD - $realtime);
    rst_n = 0;
    #(CLEAR_SKEW);
    core_rst_n = 0;
    $display("%0.1f ns: rst_n low at the register unit, %0.1f ns: at the bridge", edge_at - RESET_LEAD,
             edge_at - RESET_LEAD + CLEAR_SKEW);
    wait (read_done);
    $display("%0.1f ns: read of %04h got %s (HREADYOUT, HRESP per cycle:%s)", $realtime, UNLISTED,
             response_text(read_resp), read_trace);
    if (read_resp != 1) fail($sformatf("read of %04h cut by rst_n got %s, expected ERROR", UNLISTED,
                                       response_text(read_resp)));

    // expect ERROR until initialization ends, then OKAY again
    repeat (4) @(posedge hclk);
    read_expect(16'h0000, 1);
    release_resets();
    read_expect(16'h0000, 0);

    if (errors == 0) begin
      $display("bridge reset: PASS");
      $finish;
    end
    $display("bridge reset: FAIL, %0d errors", errors);
    $error("bridge reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    fail("watchdog");
    $display("bridge reset: FAIL, %0d errors", errors);
    $error("bridge reset: watchdog");
    $finish;
  end

endmodule
