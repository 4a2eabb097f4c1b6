module mcr_scheduler #(
  parameter int NUM_CLASSES = 32
) (
  input  logic                       clk,
  input  logic                       reset,

  input  logic [NUM_CLASSES-1:0]     ready,
  input  logic [NUM_CLASSES-1:0][7:0] head_mask,
  input  logic [NUM_CLASSES-1:0]     aged,
  input  logic                       pick_enable,
  input  logic                       grant,
  input  logic [7:0]                 free_mask,
  output logic [NUM_CLASSES-1:0]     winner,
  output logic [NUM_CLASSES-1:0]     picked,

  output logic                       claim_valid,
  output logic [7:0]                 claim_mask
);

  function automatic logic [NUM_CLASSES-1:0] first_set(input logic [NUM_CLASSES-1:0] bits);
    logic [NUM_CLASSES-1:0] below;
    below = bits << 1;
    for (int step = 1; step < NUM_CLASSES; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [NUM_CLASSES-1:0] after(input logic [NUM_CLASSES-1:0] onehot);
    logic [NUM_CLASSES-1:0] above;
    above = onehot << 1;
    for (int step = 1; step < NUM_CLASSES; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // eligibility
  logic [NUM_CLASSES-1:0] eligible;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      eligible[c] = ready[c] & pick_enable & ((head_mask[c] & ~free_mask) == 8'd0);
    end
  end

  // rotating pick, with the claimed class first
  logic [NUM_CLASSES-1:0] after_q;
  logic [NUM_CLASSES-1:0] claim_select_q;
  logic                   claim_valid_q;
  logic [NUM_CLASSES-1:0] upper;
  logic                   claim_hit;

  assign upper = eligible & after_q;
  assign claim_hit = claim_valid_q & ((eligible & claim_select_q) != '0);

  always_comb begin
    if (claim_hit) begin
      winner = claim_select_q;
    end else if (upper != '0) begin
      winner = first_set(upper);
    end else begin
      winner = first_set(eligible);
    end
  end

  // The rotation moves on from the last granted class, not the last pick.
  // Partitions that withdraw the same class together then pick different
  // classes next, because their last grants differ.
  logic [NUM_CLASSES-1:0] last_winner_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      after_q <= '0;
    end else if (grant) begin
      after_q <= after(last_winner_q);
    end
    if (pick_enable) begin
      last_winner_q <= winner;
    end
  end

  assign picked = last_winner_q;

  // claim of the first aged class in rotating order
  logic [NUM_CLASSES-1:0] aged_upper;
  logic [NUM_CLASSES-1:0] aged_first;
  logic [7:0]             aged_mask;
  logic [7:0]             claim_mask_q;

  assign aged_upper = aged & after_q;
  assign aged_first = (aged_upper != '0) ? first_set(aged_upper) : first_set(aged);

  always_comb begin
    aged_mask = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (aged_first[c]) begin
        aged_mask = aged_mask | head_mask[c];
      end
    end
  end

  // The claim stands through the pick and the request until its class is
  // granted. The arbiter judges the request against the free mask of the
  // cycle before, so a claim that fell at the pick would let the reservation
  // move on and the request be withdrawn.
  always_ff @(posedge clk) begin
    if (reset) begin
      claim_valid_q <= 1'b0;
    end else if (claim_valid_q) begin
      claim_valid_q <= !grant || ((picked & claim_select_q) == '0);
    end else begin
      claim_valid_q <= aged != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!claim_valid_q) begin
      claim_select_q <= aged_first;
      claim_mask_q <= aged_mask;
    end
  end

  assign claim_valid = claim_valid_q;
  assign claim_mask = claim_mask_q;

endmodule
