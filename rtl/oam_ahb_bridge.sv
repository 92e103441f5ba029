// AHB-Lite slave bridge

module oam_ahb_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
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

  typedef enum logic [1:0] {
    ST_READY,
    ST_START,
    ST_WAIT,
    ST_ERROR
  } bridge_state_t;

  bridge_state_t state;
  logic          core_ready;
  logic          acknowledged;

  // Clear this synchronizer with the core reset and not with hresetn, so that the bridge answers
  // ERROR as soon as the core enters reset and still knows the core's state in the first cycle
  // after hresetn. The flag is low whenever the core reset is released, so the release is safe.
  oam_sync u_init_sync (
    .clk      (hclk),
    .rst_n    (core_rst_n),
    .async_in (init_done),
    .sync_out (core_ready)
  );

  // acknowledge from the core
  oam_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .async_in (ack),
    .sync_out (acknowledged)
  );

  logic transfer;
  logic transfer_bad;

  // SEQ and NONSEQ are served alike, as are IDLE and BUSY, so only bit 1 of the type is read.
  logic unused_sequential;
  assign unused_sequential = ahb_htrans[0];

  // address phase
  assign transfer = (state == ST_READY) && ahb_hsel && ahb_hready && ahb_htrans[1];
  assign transfer_bad = (ahb_hsize != SIZE_WORD) || (ahb_haddr[1:0] != 2'b00) || !core_ready;

  // bridge state and response
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= ST_READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      req <= 1'b0;
    end else begin
      case (state)
        ST_READY: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= transfer_bad;
            state <= transfer_bad ? ST_ERROR : ST_START;
          end
        end
        ST_START: begin
          if (!core_ready) begin
            ahb_hresp <= 1'b1;
            state <= ST_ERROR;
          end else if (!acknowledged) begin
            req <= 1'b1;
            state <= ST_WAIT;
          end
        end
        ST_WAIT: begin
          if (!core_ready) begin
            req <= 1'b0;
            ahb_hresp <= 1'b1;
            state <= ST_ERROR;
          end else if (acknowledged) begin
            req <= 1'b0;
            if (ack_error) begin
              ahb_hresp <= 1'b1;
              state <= ST_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              state <= ST_READY;
            end
          end
        end
        ST_ERROR: begin
          ahb_hreadyout <= 1'b1;
          state <= ST_READY;
        end
        default: begin
          state <= ST_READY;
        end
      endcase
    end
  end

  // read data
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (state == ST_WAIT && core_ready && acknowledged && !ack_error) begin
      ahb_hrdata <= ack_rdata;
    end
  end

  // Hold the request fields from the address phase until the acknowledge. Write data is taken in
  // the first data-phase cycle, because the master holds it there until the transfer ends.
  logic [15:2] request_addr;

  always_ff @(posedge hclk) begin
    if (transfer) begin
      request_addr <= ahb_haddr[15:2];
      req_write <= ahb_hwrite;
    end
    if (state == ST_START && !acknowledged && req_write) begin
      req_wdata <= ahb_hwdata;
    end
  end

  assign req_addr = {request_addr, 2'b00};

endmodule
