module mcr_output_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      request_valid,
  input  logic [7:0][7:0] request_mask,
  input  logic [7:0]      claim_valid,
  input  logic [7:0][7:0] claim_mask,
  output logic [7:0]      grant,
  output logic [7:0][7:0] free_mask,

  input  logic [7:0]      output_stuck,
  input  logic [7:0]      output_ready_low,
  input  logic [7:0]      output_held,
  input  logic [7:0]      output_valid,
  input  logic [7:0]      output_full,
  input  logic [7:0]      output_filling,
  input  logic [7:0]      output_taken,
  input  logic [7:0]      partition_full,
  input  logic [7:0][7:0] partition_outputs,
  output logic [7:0]      grant_fire
);

  logic            reset_q;
  logic [7:0]      ready_low_q;
  logic [7:0]      held_q;
  logic [7:0][1:0] low_count;
  logic [7:0]      long_low_q;
  logic [7:0]      occupied;
  logic [7:0]      stalled;
  logic [7:0]      stuck_q;
  logic [7:0][7:0] free_next;
  logic [7:0][7:0] free_seen;
  logic [2:0]      pointer;
  logic [7:0][2:0] rank;
  logic [7:0][7:0] ahead;
  logic [7:0]      covered;
  logic [7:0]      blocked;
  logic [7:0]      waiting;
  logic [7:0]      claim_live;
  logic [7:0]      wants;
  logic [7:0]      reserver;
  logic [7:0]      head;
  logic [7:0]      eligible;
  logic [7:0][7:0] reserve_of;
  logic [7:0]      reserved;
  logic [7:0][7:0] withheld;
  logic [7:0][7:0] wanted_ahead;
  logic [2:0]      head_index;
  logic [7:0][7:0] others_waiting;
  logic [7:0]      short_full;
  logic [7:0]      fill_risk;

  // local copy of the synchronized reset
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // port flags, taken again in the spine one cycle after the pins
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      ready_low_q <= '0;
      held_q <= '0;
      stuck_q <= '0;
    end else begin
      ready_low_q <= output_ready_low;
      held_q <= output_held;
      stuck_q <= output_stuck;
    end
  end

  // ports seen not ready at four edges in a row
  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!reset_q || !ready_low_q[o]) begin
        low_count[o] <= '0;
        long_low_q[o] <= 1'b0;
      end else begin
        if (low_count[o] != 2'd3) begin
          low_count[o] <= low_count[o] + 2'd1;
        end
        long_low_q[o] <= low_count[o] == 2'd3;
      end
    end
  end

  // ahead[a][p]: a comes before p in the order that starts at the pointer
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rank[p] = 3'(p) - pointer;
    end
    for (int a = 0; a < 8; a++) begin
      for (int p = 0; p < 8; p++) begin
        ahead[a][p] = rank[a] < rank[p];
      end
    end
  end

  // A request is granted only while the free mask sent with it covers it,
  // because the partition withdraws it otherwise. A partition whose pass
  // queue is full, or has a pass for a port that is not ready, reserves
  // nothing by request or claim and takes no grant, so it never withholds
  // other outputs.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      covered[p] = (request_mask[p] & ~free_seen[p]) == '0;
      blocked[p] = partition_full[p] || ((partition_outputs[p] & ready_low_q) != '0);
    end
  end

  // a request is still waiting in the cycle of its grant pulse
  assign waiting = request_valid & ~grant & covered & ~blocked;

  // Only the 16-cycle stuck flag voids a claim, never a port that is not
  // ready for a cycle. Ready may toggle every cycle, and two ports that take
  // turns would otherwise void a claim on both of them for ever.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      claim_live[p] = claim_valid[p] && !blocked[p] && ((claim_mask[p] & stuck_q) == '0);
    end
  end

  assign wants = waiting | claim_live;

  // first in rotating order with a request or a live claim, and first with a request
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      reserver[p] = wants[p];
      head[p] = waiting[p];
      for (int a = 0; a < 8; a++) begin
        if (ahead[a][p] && wants[a]) begin
          reserver[p] = 1'b0;
        end
        if (ahead[a][p] && waiting[a]) begin
          head[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    reserved = '0;
    for (int p = 0; p < 8; p++) begin
      reserve_of[p] = (waiting[p] ? request_mask[p] : 8'h00) | (claim_live[p] ? claim_mask[p] : 8'h00);
      reserved = reserved | (reserver[p] ? reserve_of[p] : 8'h00);
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      withheld[p] = reserver[p] ? 8'h00 : reserved;
    end
  end

  // Outputs that a partition ahead is waiting for are left out of the free
  // mask. Otherwise every partition picks the class that the first one
  // picked, one is granted and the rest withdraw together, cycle after cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      wanted_ahead[p] = '0;
      for (int a = 0; a < 8; a++) begin
        if (ahead[a][p] && waiting[a]) begin
          wanted_ahead[p] = wanted_ahead[p] | request_mask[a];
        end
      end
    end
  end

  // A port that is not ready takes two queued passes, not three, which
  // limits the cells that partitions hold for it.
  assign short_full = ready_low_q & output_filling;

  // A stalled port takes no pass while a pass or a beat waits at it, since
  // the pass would only wait there and fill its partition's queue. An empty
  // port stays open, because a whole cell fits in the port's entries, and so
  // does a port that drops ready for fewer than four edges.
  assign occupied = output_taken | output_valid | held_q;
  assign stalled = long_low_q & occupied;

  // eligible: room in the queues on both sides, nothing withheld
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eligible[p] = waiting[p]
                 && ((request_mask[p] & (output_full | short_full | stalled)) == '0)
                 && ((request_mask[p] & withheld[p]) == '0);
    end
  end

  // grant unless an eligible partition ahead wants an overlapping output
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant_fire[p] = eligible[p];
      for (int a = 0; a < 8; a++) begin
        if (ahead[a][p] && eligible[a] && ((request_mask[a] & request_mask[p]) != '0)) begin
          grant_fire[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    head_index = '0;
    for (int p = 0; p < 8; p++) begin
      if (head[p]) begin
        head_index = 3'(p);
      end
    end
  end

  // the pointer leaves the first waiting partition only when it is granted
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      pointer <= '0;
    end else if ((head & grant_fire) != '0) begin
      pointer <= head_index + 3'd1;
    end
  end

  // An output whose queue a waiting request of another partition may fill
  // in this cycle shows as taken to that partition. The waiting requests
  // stand in for this cycle's grants, which come too late from the rotating
  // pick, and a partition's own grant needs no term because it picks nothing
  // in the cycle of its grant.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      others_waiting[p] = '0;
      for (int a = 0; a < 8; a++) begin
        if (a != p && waiting[a]) begin
          others_waiting[p] = others_waiting[p] | request_mask[a];
        end
      end
    end
  end

  assign fill_risk = output_filling | (ready_low_q & output_taken);

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      free_next[p] = ~(output_full | short_full | stalled | (others_waiting[p] & fill_risk) | withheld[p] | wanted_ahead[p]);
    end
  end

  // Two equal free mask registers: free_mask stands by the partition's pins
  // for its 20% budget, and free_seen by the grant logic.
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      grant <= '0;
      free_mask <= '0;
      free_seen <= '0;
    end else begin
      grant <= grant_fire;
      free_mask <= free_next;
      free_seen <= free_next;
    end
  end

endmodule
