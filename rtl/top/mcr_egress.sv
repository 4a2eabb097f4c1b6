module mcr_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [127:0] beat_data,
  output logic         room,
  output logic         ready_low,
  output logic         beat_held,

  output logic         egress_valid,
  output logic         egress_first,
  output logic [127:0] egress_data,
  input  logic         egress_ready
);

  logic         reset_q;
  logic         room_q;
  logic [1:0]   count;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   spare_first;
  logic         arrive;
  logic         take;
  logic         next_valid;
  logic         next_first;
  logic [127:0] next_data;
  logic [1:0]   count_hold;
  logic [1:0]   count_take;
  logic [1:0]   count_next;
  logic         room_hold;
  logic         room_take;
  logic         room_next;
  logic         ready_low_q;

  // local copy of the synchronized reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // The crossbar sends on a copy of room taken one cycle later in the spine,
  // so room promises space for two more beats: the one in flight and the one
  // sent on the copy that was taken before this edge. room_q is the same copy
  // kept here, and a beat arrives exactly when the crossbar sends it.
  assign arrive = beat_valid && room_q;

  // spare entries
  // Every arriving beat is written at the write pointer, also one that goes
  // straight to the output register, which the read pointer then skips.
  logic [1:0][127:0] spare_words;

  for (genvar entry = 0; entry < 2; entry++) begin : g_spare
    logic [127:0] spare_data;

    always_ff @(posedge clk) begin
      if (arrive && write_pointer == 1'(entry)) begin
        spare_data <= beat_data;
      end
    end

    assign spare_words[entry] = spare_data;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (arrive && write_pointer == 1'(entry)) begin
        spare_first[entry] <= beat_first;
      end
    end
  end

  // next beat, chosen before ready arrives
  assign next_valid = (count != 2'd0) || arrive;
  assign next_first = (count != 2'd0) ? spare_first[read_pointer] : beat_first;
  assign next_data = (count != 2'd0) ? spare_words[read_pointer] : beat_data;

  // egress_ready arrives late, so it only selects between holding and the prepared beat
  assign take = !egress_valid || egress_ready;

  // The count and room are prepared for both outcomes and take selects between them, so that egress_ready
  // meets only a mux on its way to the flags. Through the sums it had left no setup slack for the hold
  // buffers that the flags need at the fast corner.
  assign count_hold = count + 2'(arrive);
  assign count_take = count + 2'(arrive) - 2'(next_valid);
  assign room_hold = 3'(egress_valid) + 3'(count_hold) < 3'd2;
  assign room_take = 3'(next_valid) + 3'(count_take) < 3'd2;
  assign count_next = take ? count_take : count_hold;
  assign room_next = take ? room_take : room_hold;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      egress_valid <= 1'b0;
      egress_first <= 1'b0;
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      room <= 1'b0;
      room_q <= 1'b0;
    end else begin
      if (take) begin
        egress_valid <= next_valid;
        egress_first <= next_first;
      end
      count <= count_next;
      if (arrive) begin
        write_pointer <= !write_pointer;
      end
      if (take && next_valid) begin
        read_pointer <= !read_pointer;
      end
      room <= room_next;
      room_q <= room;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      egress_data <= next_data;
    end
  end

  // port ready, registered by the pin
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_low_q <= 1'b0;
    end else begin
      ready_low_q <= !egress_ready;
    end
  end

  // A beat is held or arriving. The flag leaves egress_ready out, to keep it
  // off that input's short budget, so it may stay high a cycle after the
  // last beat has left.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      beat_held <= 1'b0;
    end else begin
      beat_held <= egress_valid || arrive;
    end
  end

  assign ready_low = ready_low_q;

endmodule
