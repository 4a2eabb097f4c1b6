module mcr_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         grant,
  input  logic [6:0]   request_slot,
  output logic         full,

  output logic         read_valid,
  output logic         read_bank,
  output logic [7:0]   read_address,
  input  logic [127:0] bank_a_data,
  input  logic [127:0] bank_b_data,

  output logic         readout_valid,
  output logic         readout_first,
  output logic [127:0] readout_data,
  input  logic         readout_ready,

  output logic         free,
  output logic [6:0]   free_slot,
  output logic         busy
);

  // granted cells: the one being read and one waiting
  logic       current_valid_q;
  logic [6:0] current_slot_q;
  logic [1:0] current_beat_q;
  logic       waiting_valid_q;
  logic [6:0] waiting_slot_q;

  // beats read or queued, counted from registered state only
  logic       beat_1_q;
  logic       beat_2_q;
  logic [1:0] count_q;
  logic       output_valid_q;
  logic [2:0] occupancy;
  logic       issue;
  logic       advance;
  logic       open;

  assign occupancy = 3'(count_q) + 3'(output_valid_q) + 3'(beat_1_q) + 3'(beat_2_q);
  assign issue = current_valid_q & (occupancy <= 3'd3);
  assign advance = issue & (current_beat_q == 2'd3);
  assign open = ~current_valid_q | advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid_q <= 1'b0;
      current_beat_q <= '0;
      waiting_valid_q <= 1'b0;
    end else if (open) begin
      current_valid_q <= waiting_valid_q | grant;
      current_beat_q <= '0;
      waiting_valid_q <= waiting_valid_q & grant;
    end else begin
      if (issue) begin
        current_beat_q <= current_beat_q + 2'd1;
      end
      waiting_valid_q <= waiting_valid_q | grant;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      current_slot_q <= waiting_valid_q ? waiting_slot_q : request_slot;
    end
    if (grant) begin
      waiting_slot_q <= request_slot;
    end
  end

  assign full = waiting_valid_q;
  assign read_valid = issue;
  assign read_bank = current_beat_q[0];
  assign read_address = {current_slot_q, current_beat_q[1]};

  // beat tags, aligned with the banks' registered read data
  logic       first_1_q;
  logic       first_2_q;
  logic       last_1_q;
  logic       last_2_q;
  logic       bank_1_q;
  logic       bank_2_q;
  logic [6:0] slot_1_q;
  logic [6:0] slot_2_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_1_q <= 1'b0;
      beat_2_q <= 1'b0;
    end else begin
      beat_1_q <= issue;
      beat_2_q <= beat_1_q;
    end
    first_1_q <= current_beat_q == 2'd0;
    first_2_q <= first_1_q;
    last_1_q <= current_beat_q == 2'd3;
    last_2_q <= last_1_q;
    bank_1_q <= current_beat_q[0];
    bank_2_q <= bank_1_q;
    slot_1_q <= current_slot_q;
    slot_2_q <= slot_1_q;
  end

  // beat fifo; every arriving beat is written, and one taken straight into
  // the output register is skipped by the read pointer
  logic [136:0] arriving;
  logic [136:0] fifo [3];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   fifo_clk;
  logic         load;

  assign arriving = {first_2_q, last_2_q, slot_2_q, bank_2_q ? bank_b_data : bank_a_data};

  for (genvar entry = 0; entry < 3; entry++) begin : g_entry
    mcr_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_2_q & (write_pointer_q == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (fifo_clk[entry])
    );

    logic [136:0] value_q;

    always_ff @(posedge fifo_clk[entry]) begin
      value_q <= arriving;
    end

    assign fifo[entry] = value_q;
  end

  // output register; readout_ready reaches only this register and the counts
  logic [136:0] next_beat;
  logic         output_first_q;
  logic         output_last_q;
  logic [6:0]   output_slot_q;
  logic [127:0] output_data_q;

  assign next_beat = (count_q != 2'd0) ? fifo[read_pointer_q] : arriving;
  assign load = (~output_valid_q | readout_ready) & ((count_q != 2'd0) | beat_2_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      output_valid_q <= 1'b0;
    end else begin
      if (beat_2_q) begin
        write_pointer_q <= (write_pointer_q == 2'd2) ? 2'd0 : write_pointer_q + 2'd1;
      end
      if (load) begin
        read_pointer_q <= (read_pointer_q == 2'd2) ? 2'd0 : read_pointer_q + 2'd1;
      end
      count_q <= count_q + 2'(beat_2_q) - 2'(load);
      output_valid_q <= load | (output_valid_q & ~readout_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_first_q <= 1'b0;
    end else if (load) begin
      output_first_q <= next_beat[136];
    end
    if (load) begin
      {output_last_q, output_slot_q, output_data_q} <= next_beat[135:0];
    end
  end

  assign readout_valid = output_valid_q;
  assign readout_first = output_first_q;
  assign readout_data = output_data_q;

  // the slot is freed once the last beat has transferred
  logic       free_q;
  logic [6:0] free_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_q <= 1'b0;
    end else begin
      free_q <= output_valid_q & readout_ready & output_last_q;
    end
    free_slot_q <= output_slot_q;
  end

  assign free = free_q;
  assign free_slot = free_slot_q;
  assign busy = current_valid_q | waiting_valid_q | beat_1_q | beat_2_q | (count_q != 2'd0) | output_valid_q;

endmodule
