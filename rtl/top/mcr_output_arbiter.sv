module mcr_output_arbiter (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [7:0]      request_valid,
  input  logic [7:0][7:0] request_mask,
  input  logic [7:0]      claim_valid,
  input  logic [7:0][7:0] claim_mask,
  output logic [7:0]      grant,
  output logic [7:0][7:0] free_mask,

  input  logic [7:0]      output_stalled,
  input  logic [7:0]      output_next_busy,
  input  logic [7:0]      partition_next_busy,
  output logic [7:0]      grant_fire
);

  logic [2:0]      pointer;
  logic [7:0][7:0] ahead;
  logic [7:0]      waiting;
  logic [7:0]      claim_live;
  logic [7:0]      wants;
  logic [7:0]      reserver;
  logic [7:0]      head;
  logic [7:0]      eligible;
  logic [7:0][7:0] reserve_of;
  logic [7:0]      reserved;
  logic [7:0][7:0] withheld;
  logic [2:0]      head_index;
  logic [7:0]      granted_outputs;

  // ahead[a][p]: a comes before p in the order that starts at the pointer
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int p = 0; p < 8; p++) begin
        ahead[a][p] = (3'(a - int'(pointer)) < 3'(p - int'(pointer)));
      end
    end
  end

  // a request is still waiting in the cycle of its grant pulse
  assign waiting = request_valid & ~grant;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      claim_live[p] = claim_valid[p] && ((claim_mask[p] & output_stalled) == '0);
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

  // eligible: next slots free on both sides, nothing withheld
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      eligible[p] = waiting[p]
                 && !partition_next_busy[p]
                 && ((request_mask[p] & output_next_busy) == '0)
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
    if (!rst_n) begin
      pointer <= '0;
    end else if ((head & grant_fire) != '0) begin
      pointer <= head_index + 3'd1;
    end
  end

  // an output granted in this cycle shows as taken for one cycle, which keeps the crossbar update off this path
  always_comb begin
    granted_outputs = '0;
    for (int p = 0; p < 8; p++) begin
      granted_outputs = granted_outputs | (grant_fire[p] ? request_mask[p] : 8'h00);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      free_mask <= '0;
    end else begin
      grant <= grant_fire;
      for (int p = 0; p < 8; p++) begin
        free_mask[p] <= ~(output_next_busy | granted_outputs | withheld[p]);
      end
    end
  end

endmodule
