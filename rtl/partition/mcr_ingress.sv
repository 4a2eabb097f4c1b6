module mcr_ingress (
  input  logic       clk,
  input  logic       reset,
  input  logic       rst_n,

  input  logic       in_valid,
  input  logic       in_first,
  input  logic       drop_mode,

  output logic       lookup,
  output logic [6:0] lookup_slot,
  output logic       complete,

  output logic       write_valid,
  output logic       write_bank,
  output logic [7:0] write_address,

  input  logic       header_free,
  input  logic [6:0] header_free_slot,
  input  logic       readout_free,
  input  logic [6:0] readout_free_slot,

  output logic       credit,
  output logic [1:0] drops,
  output logic [1:0] errors,
  output logic       busy,
  output logic       none_held
);

  function automatic logic [127:0] first_set(input logic [127:0] bits);
    logic [127:0] below;
    below = bits << 1;
    for (int step = 1; step < 128; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [6:0] encode(input logic [127:0] onehot);
    logic [6:0] index;
    index = '0;
    for (int i = 0; i < 128; i++) begin
      if (onehot[i]) begin
        index = index | 7'(i);
      end
    end
    return index;
  endfunction

  // cell framing
  logic       active_q;
  logic       keep_q;
  logic [1:0] beat_q;
  logic [6:0] slot_q;
  logic [7:0] link_credits_q;
  logic       next_valid_q;
  logic [6:0] next_slot_q;

  logic start;
  logic proceed;
  logic stray;
  logic gap;
  logic restart;
  logic accept;
  logic no_credit;
  logic discard;
  logic keep;
  logic abort_kept;

  assign start = in_valid & in_first;
  assign proceed = active_q & in_valid & ~in_first;
  assign stray = ~active_q & in_valid & ~in_first;
  assign gap = active_q & ~in_valid;
  assign restart = active_q & start;
  assign accept = start & (link_credits_q != 8'd0);
  assign no_credit = start & (link_credits_q == 8'd0);
  assign discard = accept & (drop_mode | ~next_valid_q);
  assign keep = accept & ~drop_mode & next_valid_q;
  assign abort_kept = (gap | restart) & keep_q;

  assign complete = proceed & keep_q & (beat_q == 2'd3);
  assign lookup = keep;
  assign lookup_slot = next_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      active_q <= 1'b0;
      keep_q <= 1'b0;
      beat_q <= '0;
    end else if (start) begin
      active_q <= 1'b1;
      keep_q <= keep;
      beat_q <= 2'd1;
    end else if (proceed) begin
      active_q <= beat_q != 2'd3;
      beat_q <= beat_q + 2'd1;
    end else if (gap) begin
      active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot_q <= next_slot_q;
    end
  end

  // beat writes
  logic [1:0] write_beat;
  logic [6:0] write_slot;

  assign write_valid = keep | (proceed & keep_q);
  assign write_beat = start ? 2'd0 : beat_q;
  assign write_slot = start ? next_slot_q : slot_q;
  assign write_bank = write_beat[0];
  assign write_address = {write_slot, write_beat[1]};

  // counts
  assign errors = {1'b0, gap | restart | stray} + {1'b0, no_credit};
  assign drops = {1'b0, abort_kept} + {1'b0, discard | no_credit};

  // free-slot map with a preselected next slot
  logic [127:0] free_map_q;
  logic [127:0] freed;
  logic [127:0] refill;
  logic         take;

  assign freed = (abort_kept ? 128'd1 << slot_q : '0) |
                 (header_free ? 128'd1 << header_free_slot : '0) |
                 (readout_free ? 128'd1 << readout_free_slot : '0);
  assign take = ~next_valid_q | keep;
  assign refill = take ? first_set(free_map_q) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map_q <= '1;
      next_valid_q <= 1'b0;
    end else begin
      free_map_q <= (free_map_q & ~refill) | freed;
      if (take) begin
        next_valid_q <= |free_map_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      next_slot_q <= encode(refill);
    end
  end

  // cells held
  logic [7:0] held_q;
  logic [1:0] released;

  assign released = 2'(abort_kept) + 2'(header_free) + 2'(readout_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      held_q <= '0;
    end else begin
      held_q <= held_q + 8'(keep) - 8'(released);
    end
  end

  // credit return; the first of the 128 initial credits is at edge 280 when
  // the partition's rst_n is first sampled high at edge 2
  localparam int CREDIT_LOAD = 275;

  logic [8:0] start_count_q;
  logic       started_q;
  logic [7:0] owed_q;
  logic       credit_q;
  logic       give;

  assign give = owed_q != 8'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_count_q <= '0;
      started_q <= 1'b0;
    end else if (!started_q) begin
      start_count_q <= start_count_q + 9'd1;
      started_q <= start_count_q == 9'(CREDIT_LOAD);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owed_q <= '0;
    end else if (!started_q && start_count_q == 9'(CREDIT_LOAD)) begin
      owed_q <= 8'd128;
    end else begin
      owed_q <= owed_q - 8'(give) + 8'(released) + 8'(discard);
    end
  end

  // the pin term drops the credit one edge sooner when rst_n falls
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= give & rst_n;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_credits_q <= '0;
    end else begin
      link_credits_q <= link_credits_q + 8'(credit_q) - 8'(accept);
    end
  end

  assign credit = credit_q;
  // only kept cells count, because a dropped cell touches no macro
  assign busy = keep | (active_q & keep_q);
  assign none_held = held_q == 8'd0;

endmodule
