// Switchover-table memory

module oam_sram_1024x8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [7:0]  rd_data,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [7:0]  wr_data
);

  logic        rd_csb_q;
  logic [9:0]  rd_addr_q;
  logic        wr_csb_q;
  logic [9:0]  wr_addr_q;
  logic [7:0]  wr_data_q;
  logic [7:0]  dout0_unused;
  logic [7:0]  dout1;

  // register the macro inputs beside its pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_csb_q <= 1'b1;
      wr_csb_q <= 1'b1;
    end else begin
      rd_csb_q <= ~rd_en;
      wr_csb_q <= ~wr_en;
    end
  end

  always_ff @(posedge clk) begin
    rd_addr_q <= rd_addr;
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
  end

  sky130_sram_1kbyte_1rw1r_8x1024_8 u_macro (
    .clk0   (clk),
    .csb0   (wr_csb_q),
    .web0   (1'b0),
    .wmask0 (1'b1),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (rd_csb_q),
    .addr1  (rd_addr_q),
    .dout1  (dout1)
  );

  // capture read data after the falling edge, with no logic in between
  always_ff @(posedge clk) begin
    rd_data <= dout1;
  end

endmodule
