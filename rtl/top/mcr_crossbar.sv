module mcr_crossbar (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0]            grant_fire,
  input  logic [7:0][7:0]       request_mask,

  input  logic [7:0]            readout_valid,
  input  logic [7:0]            readout_first,
  input  logic [7:0][127:0]     readout_data,
  output logic [7:0]            readout_ready,

  output logic [7:0]            out_valid,
  output logic [7:0]            out_first,
  output logic [7:0][127:0]     out_data,
  input  logic [7:0]            out_left,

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

  // entries of an egress port, the output register and its six spares
  localparam logic [2:0] PORT_ENTRIES = 3'd7;

  // local copies of the synchronized reset, one for each partition's side and one for each output
  logic [7:0] partition_reset_q;
  logic [7:0] output_reset_q;

  always_ff @(posedge clk) begin
    partition_reset_q <= {8{rst_n}};
    output_reset_q <= {8{rst_n}};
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

  logic [7:0][DEPTH-1:0][7:0] pass_queue;
  logic [7:0][DEPTH-1:0][7:0] pass_queue_after;
  logic [7:0][1:0]            beat_count;

  logic              pass_placed;
  logic [7:0]        started;
  logic [7:0]        parked;
  logic [7:0]        servable;
  logic [7:0]        new_head;
  logic [7:0]        fresh;
  logic [7:0][7:0]   ranked;
  logic [7:0][7:0]   older;
  logic [7:0]        transfer;
  logic [7:0]        last_beat;
  logic [7:0][7:0]   active_mask;
  logic [7:0][7:0]   candidate;
  logic [7:0]        started_on;
  logic [7:0][7:0]   select;
  logic [7:0][7:0]   selected_by;
  logic [7:0]        start_on;
  logic [7:0]        load;
  logic [7:0][127:0] selected_data;
  logic [7:0][2:0]   credit;
  logic [7:0][2:0]   credit_next;
  logic [7:0]        room;

  // A pass starts only when every one of its outputs has room for the whole
  // cell in its egress port, so once started it never waits on a port. A pass
  // that has not started and lacks that room at one of its outputs is parked,
  // and its other outputs serve other passes meanwhile.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      active_mask[p] = pass_queue[p][0];
      started[p] = beat_count[p] != 2'd0;
      parked[p] = !started[p] && ((active_mask[p] & ~room) != '0);
      servable[p] = (active_mask[p] != '0) && !parked[p];
    end
  end

  // Each output serves the pass that has started on it, or else the oldest
  // servable pass at the head of a partition's queue. The age order is the
  // order in which passes reached the heads, the same at every output, so
  // the oldest servable pass is picked by all its outputs.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      started_on[o] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        candidate[o][p] = servable[p] && active_mask[p][o];
        started_on[o] = started_on[o] | (active_mask[p][o] && started[p]);
      end
      for (int p = 0; p < 8; p++) begin
        select[o][p] = candidate[o][p] && (started[p] || !started_on[o]);
        for (int q = 0; q < 8; q++) begin
          if (candidate[o][q] && ranked[q][p] && !started[p]) begin
            select[o][p] = 1'b0;
          end
        end
        selected_by[p][o] = select[o][p];
      end
    end
  end

  // a pass moves when every one of its outputs serves it
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      move[p] = (active_mask[p] != '0) && ((~active_mask[p] | selected_by[p]) == 8'hff);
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

  // head and skid registers, each on a gated clock
  for (genvar p = 0; p < 8; p++) begin : g_landing
    logic head_clk;
    logic skid_clk;

    mcr_clock_gate u_head_gate (
      .clk       (clk),
      .enable    (head_open[p]),
      .scan_en   (scan_en),
      .gated_clk (head_clk)
    );

    mcr_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (push[p]),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge head_clk) begin
      head_first[p] <= skid_valid[p] ? skid_first[p] : readout_first[p];
      head_data[p] <= skid_valid[p] ? skid_data[p] : readout_data[p];
    end

    always_ff @(posedge skid_clk) begin
      skid_first[p] <= readout_first[p];
      skid_data[p] <= readout_data[p];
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

  // pass queues: pop the finished pass, then append the grant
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
      new_head[p] = (grant_fire[p] && pass_queue[p][0] == '0) || (last_beat[p] && (grant_fire[p] || pass_queue[p][1] != '0));
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!partition_reset_q[p]) begin
        pass_queue[p] <= '0;
      end else begin
        pass_queue[p] <= pass_queue_after[p];
      end
    end
  end

  // A pass that reaches its head is younger than every other head. Two that
  // arrive together are ordered by partition. The order is kept one cycle
  // behind, with the heads that arrived at the last edge marked fresh, to
  // keep the head updates off the path into it.
  always_comb begin
    for (int a = 0; a < 8; a++) begin
      for (int b = 0; b < 8; b++) begin
        if (a == b) begin
          ranked[a][b] = 1'b0;
        end else if (fresh[a] && fresh[b]) begin
          ranked[a][b] = a < b;
        end else if (fresh[a]) begin
          ranked[a][b] = 1'b0;
        end else if (fresh[b]) begin
          ranked[a][b] = 1'b1;
        end else begin
          ranked[a][b] = older[a][b];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (!partition_reset_q[p]) begin
        fresh[p] <= 1'b0;
        for (int b = 0; b < 8; b++) begin
          older[p][b] <= p < b;
        end
      end else begin
        fresh[p] <= new_head[p];
        older[p] <= ranked[p];
      end
    end
  end

  // Port credits
  // A started cell takes room for its four beats, and each beat that leaves
  // the port gives its entry back.
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      start_on[o] = (select[o] & transfer & ~started) != '0;
      credit_next[o] = credit[o] - (start_on[o] ? 3'd4 : 3'd0) + 3'(out_left[o]);
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < 8; o++) begin
      if (!output_reset_q[o]) begin
        credit[o] <= PORT_ENTRIES;
        room[o] <= 1'b1;
      end else begin
        credit[o] <= credit_next[o];
        room[o] <= credit_next[o] >= 3'd4;
      end
    end
  end

  // Queue levels for the arbiter
  // A pass counts at an output unless its partition's head is parked for
  // room at another output. Such passes wait on another port and must not
  // keep grants from this one.
  logic [7:0][7:0]   waits_elsewhere;
  logic [7:0][7:0][1:0] passes_at;
  logic [7:0][3:0]   level;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int o = 0; o < 8; o++) begin
        waits_elsewhere[p][o] = parked[p] && ((active_mask[p] & ~room & ~(8'h01 << o)) != '0);
        passes_at[p][o] = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
          passes_at[p][o] = passes_at[p][o] + 2'(pass_queue[p][entry][o]);
        end
      end
    end
    for (int o = 0; o < 8; o++) begin
      level[o] = '0;
      for (int p = 0; p < 8; p++) begin
        level[o] = level[o] + (waits_elsewhere[p][o] ? 4'd0 : 4'(passes_at[p][o]));
      end
      output_full[o] = level[o] >= 4'd3;
      output_filling[o] = level[o] >= 4'd2;
      output_taken[o] = level[o] != 4'd0;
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
  // cycles counts as stuck. A pass there waits on a port that is not ready,
  // directly or through another pass, so a claim on it must not hold the
  // claim's other outputs idle.
  logic [7:0][4:0] idle_count;
  logic [7:0]      output_busy;
  logic [7:0]      output_moved;

  always_comb begin
    for (int o = 0; o < 8; o++) begin
      output_busy[o] = output_taken[o] || (credit[o] != PORT_ENTRIES);
      output_moved[o] = load[o] || out_left[o];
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
        out_valid[o] <= load[o];
        if (load[o]) begin
          out_first[o] <= (select[o] & head_first) != '0;
        end
      end
    end
  end

  // one-hot and-or select of the served pass's beat
  always_comb begin
    for (int o = 0; o < 8; o++) begin
      selected_data[o] = '0;
      for (int p = 0; p < 8; p++) begin
        selected_data[o] = selected_data[o] | ({128{select[o][p]}} & head_data[p]);
      end
    end
  end

  // output data registers, each on a gated clock
  for (genvar o = 0; o < 8; o++) begin : g_output
    logic output_clk;

    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load[o]),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      out_data[o] <= selected_data[o];
    end
  end

endmodule
