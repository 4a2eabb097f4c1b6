module mcr_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [127:0] beat_data,
  output logic         beat_left,
  output logic         ready_low,
  output logic         beat_held,

  output logic         egress_valid,
  output logic         egress_first,
  output logic [127:0] egress_data,
  input  logic         egress_ready
);

  // The crossbar starts a cell on this port only with room for all of it here, counted from beat_left, so an
  // arriving beat always has an entry. Seven entries cover a cell and the four cycles before a beat that
  // leaves is counted again, which keeps cells back to back.
  localparam int SPARES = 6;

  logic         reset_q;
  logic [2:0]   count;
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic         take;
  logic         next_valid;
  logic         next_first;
  logic [127:0] next_data;
  logic         ready_low_q;

  // local copy of the synchronized reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // spare entries, each on a gated clock
  // Every arriving beat is written at the write pointer, also one that goes
  // straight to the output register, which the read pointer then skips.
  logic [SPARES-1:0][127:0] spare_data;
  logic [SPARES-1:0]        spare_first;

  for (genvar entry = 0; entry < SPARES; entry++) begin : g_spare
    logic spare_clk;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && write_pointer == 3'(entry)),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      spare_data[entry] <= beat_data;
      spare_first[entry] <= beat_first;
    end
  end

  // next beat, chosen before ready arrives
  assign next_valid = (count != 3'd0) || beat_valid;
  assign next_first = (count != 3'd0) ? spare_first[read_pointer] : beat_first;
  assign next_data = (count != 3'd0) ? spare_data[read_pointer] : beat_data;

  // egress_ready arrives late, so it only selects between holding and the prepared beat
  assign take = !egress_valid || egress_ready;

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      egress_valid <= 1'b0;
      egress_first <= 1'b0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      beat_left <= 1'b0;
    end else begin
      if (take) begin
        egress_valid <= next_valid;
        egress_first <= next_first;
      end
      if (take) begin
        count <= count + 3'(beat_valid) - 3'(next_valid);
      end else begin
        count <= count + 3'(beat_valid);
      end
      if (beat_valid) begin
        write_pointer <= (write_pointer == 3'(SPARES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (take && next_valid) begin
        read_pointer <= (read_pointer == 3'(SPARES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      beat_left <= egress_valid && egress_ready;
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
      beat_held <= egress_valid || beat_valid;
    end
  end

  assign ready_low = ready_low_q;

endmodule
