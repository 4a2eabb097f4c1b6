module mcr_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [127:0] beat_data,
  output logic         beat_ready,
  output logic         stalled,
  output logic         ready_low,

  output logic         egress_valid,
  output logic         egress_first,
  output logic [127:0] egress_data,
  input  logic         egress_ready
);

  logic         spare_valid;
  logic         spare_first;
  logic [127:0] spare_data;
  logic         arrive;
  logic         take;
  logic         next_valid;
  logic         next_first;
  logic [127:0] next_data;

  // the spare entry is empty exactly when the crossbar may send
  assign beat_ready = !spare_valid;
  assign arrive = beat_valid && !spare_valid;

  // next beat, chosen before ready arrives
  assign next_valid = spare_valid || arrive;
  assign next_first = spare_valid ? spare_first : beat_first;
  assign next_data = spare_valid ? spare_data : beat_data;

  // egress_ready arrives late, so it only selects between holding and the prepared beat
  assign take = !egress_valid || egress_ready;

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      egress_first <= 1'b0;
    end else if (take) begin
      egress_valid <= next_valid;
      egress_first <= next_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      egress_data <= next_data;
    end
  end

  // spare entry for the beat in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
      spare_first <= 1'b0;
    end else begin
      spare_valid <= !take && next_valid;
      if (arrive) begin
        spare_first <= beat_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive) begin
      spare_data <= beat_data;
    end
  end

  // port stall and ready seen by the arbiter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stalled <= 1'b0;
      ready_low <= 1'b0;
    end else begin
      stalled <= egress_valid && !egress_ready;
      ready_low <= !egress_ready;
    end
  end

endmodule
