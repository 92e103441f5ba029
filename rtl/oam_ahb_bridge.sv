// AHB-Lite slave bridge

module oam_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        init_done,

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

  output logic        req,
  output logic [15:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  // ST_DONE is the last cycle of an acknowledged access, ST_ERROR_FIRST and ST_ERROR_LAST the two
  // cycles of an ERROR response
  typedef enum logic [2:0] {
    ST_READY,
    ST_START,
    ST_WAIT,
    ST_DONE,
    ST_ERROR_FIRST,
    ST_ERROR_LAST
  } bridge_state_t;

  bridge_state_t state;
  logic          core_ready;
  logic          core_live;
  logic          alive;
  logic          acknowledged;
  logic          done_error;

  // Neither reset clears these two samples of init_done, so that the bridge still knows the
  // core's state in the first cycle after hresetn. The synchronizer admits a rise of the flag;
  // core_live takes its fall at the next hclk edge, so that an access that rst_n cuts gets ERROR
  // even when its acknowledge has already crossed. Every decision reads them as registers.
  oam_sync u_init_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .async_in (init_done),
    .sync_out (core_ready)
  );

  always_ff @(posedge hclk) begin
    core_live <= init_done;
  end

  assign alive = core_ready && core_live;

  // acknowledge from the core
  oam_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (ack),
    .sync_out (acknowledged)
  );

  // response, decoded from the state; an acknowledged access ends OKAY only if the core was
  // still out of reset at the edge that ended its wait
  always_comb begin
    case (state)
      ST_READY: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b0;
      end
      ST_DONE: begin
        ahb_hreadyout = core_live && !done_error;
        ahb_hresp = !core_live || done_error;
      end
      ST_ERROR_FIRST: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b1;
      end
      ST_ERROR_LAST: begin
        ahb_hreadyout = 1'b1;
        ahb_hresp = 1'b1;
      end
      default: begin
        ahb_hreadyout = 1'b0;
        ahb_hresp = 1'b0;
      end
    endcase
  end

  logic transfer;
  logic transfer_bad;

  // SEQ and NONSEQ are served alike, as are IDLE and BUSY, so only bit 1 of the type is read.
  logic unused_sequential;
  assign unused_sequential = ahb_htrans[0];

  // address phase, in any cycle that ends a data phase
  assign transfer = ahb_hreadyout && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad = (ahb_hsize != SIZE_WORD) || (ahb_haddr[1:0] != 2'b00) || !alive;

  // bridge state and request
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= ST_READY;
      req <= 1'b0;
    end else begin
      case (state)
        ST_START: begin
          if (!alive) begin
            state <= ST_ERROR_FIRST;
          end else if (!acknowledged) begin
            req <= 1'b1;
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (!alive) begin
            req <= 1'b0;
            state <= ST_ERROR_FIRST;
          end else if (acknowledged) begin
            req <= 1'b0;
            state <= ST_DONE;
          end
        end
        ST_ERROR_FIRST: begin
          state <= ST_ERROR_LAST;
        end
        default: begin
          if (!ahb_hreadyout) begin
            state <= ST_ERROR_LAST;
          end else if (transfer) begin
            state <= transfer_bad ? ST_ERROR_FIRST : ST_START;
          end else begin
            state <= ST_READY;
          end
        end
      endcase
    end
  end

  // response and read data of the acknowledge
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      done_error <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else if (state == ST_WAIT && alive && acknowledged) begin
      done_error <= ack_error;
      if (!ack_error) begin
        ahb_hrdata <= ack_rdata;
      end
    end
  end

  // Hold the request fields from the address phase until the acknowledge. Write data is taken in
  // the first data-phase cycle, because the master holds it there until the transfer ends. While
  // hresetn is low the bus is ignored and the fields keep the request that it cut, which the core
  // may still be taking.
  logic [15:2] request_addr;

  always_ff @(posedge hclk) begin
    if (transfer && hresetn) begin
      request_addr <= ahb_haddr[15:2];
      req_write <= ahb_hwrite;
    end
    if (state == ST_START && !acknowledged && req_write) begin
      req_wdata <= ahb_hwdata;
    end
  end

  assign req_addr = {request_addr, 2'b00};

endmodule
