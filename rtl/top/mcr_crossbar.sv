module mcr_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            grant_fire,
  input  logic [7:0][7:0]       request_mask,

  input  logic [7:0]            readout_valid,
  input  logic [7:0]            readout_first,
  input  logic [7:0][127:0]     readout_data,
  output logic [7:0]            readout_ready,

  output logic [7:0]            out_valid,
  output logic [7:0]            out_first,
  output logic [7:0][127:0]     out_data,
  input  logic [7:0]            out_ready,

  output logic [7:0]            output_next_busy,
  output logic [7:0]            partition_next_busy
);

  // per output: owning partition and the one granted behind it, one-hot
  logic [7:0][7:0] owner;
  logic [7:0][7:0] next_owner;
  logic [7:0][7:0] owner_after;
  logic [7:0][7:0] next_owner_after;

  // per partition: the pass streaming now and the pass granted behind it
  logic [7:0]      active_valid;
  logic [7:0][7:0] active_mask;
  logic [7:0]      pending_valid;
  logic [7:0][7:0] pending_mask;
  logic [7:0][1:0] beat_count;

  logic [7:0]      can_take;
  logic [7:0]      transfer;
  logic [7:0]      last_beat;
  logic [7:0][7:0] owned_by;
  logic [7:0][7:0] select;
  logic [7:0][7:0] granted_to;
  logic [7:0]      release_output;
  logic [7:0]      load;
  logic [7:0][127:0] selected_data;

  // output register can take a beat
  assign can_take = ~out_valid | out_ready;

  // transpose ownership, and select only the streaming pass's outputs
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      for (int p = 0; p < 8; p++) begin
        owned_by[p][o] = owner[o][p];
        select[o][p] = owner[o][p] && active_mask[p][o];
        granted_to[o][p] = grant_fire[p] && request_mask[p][o];
      end
    end
  end

  // a pass moves only when it owns every output and all of them can take the beat
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      readout_ready[p] = active_valid[p] && ((~active_mask[p] | (owned_by[p] & can_take)) == 8'hff);
    end
  end

  assign transfer = readout_valid & readout_ready;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      last_beat[p] = transfer[p] && (beat_count[p] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (transfer[p]) begin
          beat_count[p] <= readout_first[p] ? 2'd1 : beat_count[p] + 2'd1;
        end
      end
    end
  end

  // an output is released when its owner's last pass on it ends
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      release_output[o] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (owner[o][p] && last_beat[p] && active_mask[p][o] && !(pending_valid[p] && pending_mask[p][o])) begin
          release_output[o] = 1'b1;
        end
      end
    end
  end

  // ownership update
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      owner_after[o] = owner[o];
      next_owner_after[o] = next_owner[o];
      if (release_output[o]) begin
        if (next_owner[o] != '0) begin
          owner_after[o] = next_owner[o];
          next_owner_after[o] = '0;
        end else begin
          owner_after[o] = granted_to[o];
        end
      end else if (granted_to[o] != '0) begin
        if (owner[o] != '0 && owner[o] != granted_to[o]) begin
          next_owner_after[o] = granted_to[o];
        end else begin
          owner_after[o] = granted_to[o];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
      next_owner <= '0;
    end else begin
      owner <= owner_after;
      next_owner <= next_owner_after;
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_next_busy[o] = next_owner[o] != '0;
    end
  end

  // partition passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= '0;
      active_mask <= '0;
      pending_valid <= '0;
      pending_mask <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (last_beat[p]) begin
          if (pending_valid[p]) begin
            active_mask[p] <= pending_mask[p];
            pending_valid[p] <= 1'b0;
          end else begin
            active_valid[p] <= grant_fire[p];
            active_mask[p] <= request_mask[p];
          end
        end else if (grant_fire[p]) begin
          if (active_valid[p]) begin
            pending_valid[p] <= 1'b1;
            pending_mask[p] <= request_mask[p];
          end else begin
            active_valid[p] <= 1'b1;
            active_mask[p] <= request_mask[p];
          end
        end
      end
    end
  end

  assign partition_next_busy = pending_valid;

  // output registers on the spine
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      load[o] = (select[o] & transfer) != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_first <= '0;
    end else begin
      for (int o = 0; o < 8; o++) begin
        out_valid[o] <= load[o] || (out_valid[o] && !out_ready[o]);
        if (can_take[o]) begin
          out_first[o] <= (select[o] & readout_first) != '0;
        end
      end
    end
  end

  // one-hot and-or select of the owner's beat
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      selected_data[o] = '0;
      for (int p = 0; p < 8; p++) begin
        selected_data[o] = selected_data[o] | ({128{select[o][p]}} & readout_data[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (can_take[o]) begin
        out_data[o] <= selected_data[o];
      end
    end
  end

endmodule
