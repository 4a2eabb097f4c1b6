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
  input  logic [7:0]            out_room,

  output logic [7:0]            output_full,
  output logic [7:0]            output_filling,
  output logic [7:0]            output_taken,
  output logic [7:0]            output_stuck,
  output logic [7:0]            partition_full,
  output logic [7:0][7:0]       partition_outputs
);

  // Three passes deep: one streaming, one being read from the banks and one
  // granted. Fewer leaves a gap at line rate and at every hand-over between
  // two partitions on one output, because a grant takes six cycles to data.
  localparam int DEPTH = 3;

  // local copies of the synchronized reset, one for each partition's side and one for each output
  logic [7:0] partition_reset_q;
  logic [7:0] output_reset_q;

  always_ff @(posedge clk) begin
    partition_reset_q <= {8{rst_n}};
    output_reset_q <= {8{rst_n}};
  end

  // room at the egress ports, taken again in the spine
  logic [7:0] out_ready;

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!output_reset_q[o]) begin
        out_ready[o] <= 1'b0;
      end else begin
        out_ready[o] <= out_room[o];
      end
    end
  end

  // Read-out landing stage
  // Each partition's beat is registered at its place on the spine before the
  // output select. readout_ready comes from the skid entry's valid, so a beat
  // that the partition sends while the head waits is kept in the skid entry.
  logic [7:0]        head_valid;
  logic [7:0]        head_first;
  logic [7:0][127:0] head_data;
  logic [7:0]        skid_valid;
  logic [7:0]        skid_first;
  logic [7:0][127:0] skid_data;
  logic [7:0]        push;
  logic [7:0]        head_open;
  logic [7:0]        move;

  assign readout_ready = ~skid_valid;
  assign push = readout_valid & readout_ready;

  logic [7:0][DEPTH-1:0][7:0] owner_queue;
  logic [7:0][DEPTH-1:0][7:0] owner_queue_after;
  logic [7:0][DEPTH-1:0][7:0] pass_queue;
  logic [7:0][DEPTH-1:0][7:0] pass_queue_after;
  logic [7:0][1:0]            beat_count;

  logic              owner_placed;
  logic              pass_placed;
  logic [7:0]        can_take;
  logic [7:0]        transfer;
  logic [7:0]        last_beat;
  logic [7:0][7:0]   owned_by;
  logic [7:0][7:0]   active_mask;
  logic [7:0][7:0]   select;
  logic [7:0][7:0]   granted_to;
  logic [7:0]        release_output;
  logic [7:0]        load;
  logic [7:0][127:0] selected_data;

  // output register can take a beat
  assign can_take = ~out_valid | out_ready;

  // the head of each queue owns the output or streams
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      active_mask[p] = pass_queue[p][0];
    end
    for (int o = 0; o < 8; o++) begin
      for (int p = 0; p < 8; p++) begin
        owned_by[p][o] = owner_queue[o][0][p];
        select[o][p] = owner_queue[o][0][p] && active_mask[p][o];
        granted_to[o][p] = grant_fire[p] && request_mask[p][o];
      end
    end
  end

  // a pass moves only when it owns every output and all of them can take the beat
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      move[p] = (active_mask[p] != '0) && ((~active_mask[p] | (owned_by[p] & can_take)) == 8'hff);
    end
  end

  assign transfer = head_valid & move;
  assign head_open = ~head_valid | transfer;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!partition_reset_q[p]) begin
        head_valid[p] <= 1'b0;
        skid_valid[p] <= 1'b0;
      end else if (head_open[p]) begin
        head_valid[p] <= skid_valid[p] | push[p];
        skid_valid[p] <= skid_valid[p] & push[p];
      end else begin
        skid_valid[p] <= skid_valid[p] | push[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (head_open[p]) begin
        head_first[p] <= skid_valid[p] ? skid_first[p] : readout_first[p];
        head_data[p] <= skid_valid[p] ? skid_data[p] : readout_data[p];
      end
      if (push[p]) begin
        skid_first[p] <= readout_first[p];
        skid_data[p] <= readout_data[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      last_beat[p] = transfer[p] && (beat_count[p] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!partition_reset_q[p]) begin
        beat_count[p] <= '0;
      end else if (transfer[p]) begin
        beat_count[p] <= head_first[p] ? 2'd1 : beat_count[p] + 2'd1;
      end
    end
  end

  // an output moves to the next pass in its queue when the owner's pass ends
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      release_output[o] = (select[o] & last_beat) != '0;
    end
  end

  // queue updates: pop the finished pass, then append the grant
  always_comb begin
    owner_placed = 1'b0;
    for (int o = 0; o < 8; o++) begin
      owner_queue_after[o] = owner_queue[o];
      if (release_output[o]) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          owner_queue_after[o][entry] = owner_queue[o][entry + 1];
        end
        owner_queue_after[o][DEPTH-1] = '0;
      end
      if (granted_to[o] != '0) begin
        owner_placed = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (!owner_placed && owner_queue_after[o][entry] == '0) begin
            owner_queue_after[o][entry] = granted_to[o];
            owner_placed = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    pass_placed = 1'b0;
    for (int p = 0; p < 8; p++) begin
      pass_queue_after[p] = pass_queue[p];
      if (last_beat[p]) begin
        for (int entry = 0; entry < DEPTH - 1; entry++) begin
          pass_queue_after[p][entry] = pass_queue[p][entry + 1];
        end
        pass_queue_after[p][DEPTH-1] = '0;
      end
      if (grant_fire[p]) begin
        pass_placed = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          if (!pass_placed && pass_queue_after[p][entry] == '0) begin
            pass_queue_after[p][entry] = request_mask[p];
            pass_placed = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!output_reset_q[o]) begin
        owner_queue[o] <= '0;
      end else begin
        owner_queue[o] <= owner_queue_after[o];
      end
    end
    for (int p = 0; p < 8; p++) begin
      if (!partition_reset_q[p]) begin
        pass_queue[p] <= '0;
      end else begin
        pass_queue[p] <= pass_queue_after[p];
      end
    end
  end

  // queue levels for the arbiter
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_full[o] = owner_queue[o][DEPTH-1] != '0;
      output_filling[o] = owner_queue[o][DEPTH-2] != '0;
      output_taken[o] = owner_queue[o][0] != '0;
    end
    for (int p = 0; p < 8; p++) begin
      partition_full[p] = pass_queue[p][DEPTH-1] != '0;
      partition_outputs[p] = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        partition_outputs[p] = partition_outputs[p] | pass_queue[p][entry];
      end
    end
  end

  // An output with a pass or a beat waiting that has moved no beat for 16
  // cycles counts as stuck. Its head pass waits on a port that is not ready,
  // directly or through another pass, so a claim on it must not hold the
  // claim's other outputs idle.
  logic [7:0][4:0] idle_count;
  logic [7:0]      output_busy;
  logic [7:0]      output_moved;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_busy[o] = (owner_queue[o][0] != '0) || out_valid[o];
      output_moved[o] = load[o] || (out_valid[o] && out_ready[o]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!output_reset_q[o]) begin
        idle_count[o] <= '0;
      end else begin
        if (output_moved[o] || !output_busy[o]) begin
          idle_count[o] <= '0;
        end else if (!idle_count[o][4]) begin
          idle_count[o] <= idle_count[o] + 5'd1;
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_stuck[o] = idle_count[o][4];
    end
  end

  // output registers on the spine
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      load[o] = (select[o] & transfer) != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!output_reset_q[o]) begin
        out_valid[o] <= 1'b0;
        out_first[o] <= 1'b0;
      end else begin
        out_valid[o] <= load[o] || (out_valid[o] && !out_ready[o]);
        if (can_take[o]) begin
          out_first[o] <= (select[o] & head_first) != '0;
        end
      end
    end
  end

  // one-hot and-or select of the owner's beat
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      selected_data[o] = '0;
      for (int p = 0; p < 8; p++) begin
        selected_data[o] = selected_data[o] | ({128{select[o][p]}} & head_data[p]);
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
