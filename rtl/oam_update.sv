// Forwarding updates and message egress

module oam_update
  import oam_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            update_valid,
  input  update_record_t  update_record,
  input  logic            message_valid,
  input  message_record_t message_record,
  output logic            update_room,
  output logic            message_room,
  output logic            fwd_valid,
  input  logic            fwd_ready,
  output logic [39:0]     fwd_data,
  output logic            egr_tvalid,
  input  logic            egr_tready,
  output logic [63:0]     egr_tdata,
  output logic [7:0]      egr_tkeep,
  output logic            egr_tlast,
  output logic [11:0]     egr_tuser,
  output logic            count_update,
  output logic            count_message
);

  localparam int DEPTH = 4;

  // forwarding updates

  update_record_t update_slot [DEPTH];
  logic [2:0]     update_count;
  logic [1:0]     update_head;
  logic [1:0]     update_tail;
  logic [13:0]    sequence_number;
  logic           update_sent;
  logic           update_load;
  logic           update_bypass;
  update_record_t update_next;

  assign update_sent = fwd_valid && fwd_ready;

  // The output register loads when it is empty or sending, from the FIFO head, or straight from
  // the engine when the FIFO is empty.
  always_comb begin
    update_load = 1'b0;
    update_bypass = 1'b0;
    update_next = update_slot[update_head];
    if (!fwd_valid || update_sent) begin
      if (update_count != '0) begin
        update_load = 1'b1;
      end else if (update_valid) begin
        update_load = 1'b1;
        update_bypass = 1'b1;
        update_next = update_record;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
      update_head <= '0;
      update_tail <= '0;
      update_room <= 1'b1;
      sequence_number <= '0;
      fwd_valid <= 1'b0;
      count_update <= 1'b0;
    end else begin
      update_count <= update_count + 3'(update_valid && !update_bypass) - 3'(update_load && !update_bypass);
      if (update_valid && !update_bypass) begin
        update_tail <= update_tail + 2'd1;
      end
      if (update_load && !update_bypass) begin
        update_head <= update_head + 2'd1;
      end
      // room for one more record next cycle: the output register and four places hold five
      update_room <= 4'(update_count) + 4'(update_valid) + 4'(fwd_valid) - 4'(update_sent) < 4'd5;
      if (update_load) begin
        sequence_number <= sequence_number + 14'd1;
        fwd_valid <= 1'b1;
      end else if (update_sent) begin
        fwd_valid <= 1'b0;
      end
      count_update <= update_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_bypass) begin
      update_slot[update_tail] <= update_record;
    end
    if (update_load) begin
      fwd_data <= {update_next.ring, update_next.group, update_next.selected,
                   update_next.west_forward, update_next.east_forward, update_next.state,
                   update_next.local_request, update_next.remote_request, sequence_number};
    end
  end

  // messages, two beats each

  message_record_t message_slot [DEPTH];
  logic [2:0]      message_count;
  logic [1:0]      message_head;
  logic [1:0]      message_tail;
  logic            beat_sent;
  logic            message_sent;
  logic            message_load;
  logic            message_bypass;
  message_record_t message_next;
  logic [31:0]     payload;

  assign beat_sent = egr_tvalid && egr_tready;
  assign message_sent = beat_sent && egr_tlast;

  always_comb begin
    message_load = 1'b0;
    message_bypass = 1'b0;
    message_next = message_slot[message_head];
    if (!egr_tvalid || message_sent) begin
      if (message_count != '0) begin
        message_load = 1'b1;
      end else if (message_valid) begin
        message_load = 1'b1;
        message_bypass = 1'b1;
        message_next = message_record;
      end
    end
  end

  // payload word of the first beat
  always_comb begin
    payload = '0;
    payload[29:26] = message_next.request;
    if (!message_next.ring) begin
      payload[31:30] = 2'b01;
      payload[25:24] = 2'b10;
      payload[23] = message_next.revertive;
      payload[8] = message_next.fpath;
      payload[0] = message_next.path;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_count <= '0;
      message_head <= '0;
      message_tail <= '0;
      message_room <= 1'b1;
      egr_tvalid <= 1'b0;
      egr_tlast <= 1'b0;
      count_message <= 1'b0;
    end else begin
      message_count <= message_count + 3'(message_valid && !message_bypass)
                     - 3'(message_load && !message_bypass);
      if (message_valid && !message_bypass) begin
        message_tail <= message_tail + 2'd1;
      end
      if (message_load && !message_bypass) begin
        message_head <= message_head + 2'd1;
      end
      // the output register holds its record until the second beat leaves
      message_room <= 4'(message_count) + 4'(message_valid) + 4'(egr_tvalid) - 4'(message_sent) < 4'd5;
      if (message_load) begin
        egr_tvalid <= 1'b1;
      end else if (message_sent) begin
        egr_tvalid <= 1'b0;
      end
      if (message_load) begin
        egr_tlast <= 1'b0;
      end else if (beat_sent && !egr_tlast) begin
        egr_tlast <= 1'b1;
      end
      count_message <= message_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (message_valid && !message_bypass) begin
      message_slot[message_tail] <= message_record;
    end
    if (message_load) begin
      egr_tdata <= {8'h10, 8'h00, message_next.ring ? ACH_RPS : ACH_PSC, payload};
      egr_tkeep <= 8'hFF;
      egr_tuser <= {message_next.direction, message_next.group};
    end else if (beat_sent && !egr_tlast) begin
      egr_tdata <= '0;
      egr_tkeep <= 8'hF0;
    end
  end

endmodule
