// Lane queue with a registered head

module oam_lane_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  // The head register is one of the DEPTH places, so the store behind it holds one fewer.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_BITS = $clog2(STORE + 1);
  localparam logic [POINTER_BITS-1:0] LAST_PLACE = POINTER_BITS'(STORE - 1);
  localparam logic [COUNT_BITS-1:0] STORE_FULL = COUNT_BITS'(STORE);

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   store_count;
  logic                    load_head;
  logic                    from_store;
  logic                    bypass;
  logic                    store_push;
  logic                    head_clk;

  // decide where the pushed word goes
  always_comb begin
    load_head = ~head_valid | pop;
    from_store = 1'b0;
    bypass = 1'b0;
    store_push = push;
    if (load_head && store_count != '0) begin
      from_store = 1'b1;
    end
    if (load_head && store_count == '0 && push) begin
      bypass = 1'b1;
      store_push = 1'b0;
    end
  end

  assign full = head_valid & (store_count == STORE_FULL);

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      store_count <= '0;
    end else begin
      if (load_head) begin
        head_valid <= from_store | bypass;
      end
      if (from_store) begin
        read_pointer <= (read_pointer == LAST_PLACE) ? '0 : read_pointer + 1'b1;
      end
      if (store_push) begin
        write_pointer <= (write_pointer == LAST_PLACE) ? '0 : write_pointer + 1'b1;
      end
      if (store_push && !from_store) begin
        store_count <= store_count + 1'b1;
      end
      if (from_store && !store_push) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

  // head register
  oam_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (from_store | bypass),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  // Select the oldest place with a full compare, because the pointer never reaches the unused codes.
  logic [WIDTH-1:0] oldest;

  always_comb begin
    oldest = '0;
    for (int place = 0; place < STORE; place++) begin
      if (read_pointer == POINTER_BITS'(place)) begin
        oldest = store[place];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    head_data <= from_store ? oldest : push_data;
  end

  // store places
  for (genvar place = 0; place < STORE; place++) begin : g_place
    logic             place_clk;
    logic [WIDTH-1:0] place_data;

    oam_clock_gate u_gate (
      .clk       (clk),
      .enable    (store_push && write_pointer == POINTER_BITS'(place)),
      .scan_en   (scan_en),
      .gated_clk (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_data <= push_data;
    end

    assign store[place] = place_data;
  end

endmodule
