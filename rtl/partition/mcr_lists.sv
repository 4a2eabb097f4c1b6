module mcr_lists #(
  parameter int NUM_CLASSES = 32,
  parameter int CLASS_BITS = $clog2(NUM_CLASSES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  enqueue,
  input  logic [CLASS_BITS-1:0] enqueue_class,
  input  logic [7:0]            enqueue_mask,
  input  logic [6:0]            enqueue_slot,

  input  logic [7:0]            free_mask,
  input  logic                  readout_full,
  input  logic                  grant,
  output logic                  request_valid,
  output logic [7:0]            request_mask,
  output logic [6:0]            request_slot,
  output logic                  claim_valid,
  output logic [7:0]            claim_mask,
  output logic                  busy,

  input  logic                  bist_mode,
  input  logic                  bist_clear,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic                  bist_fail,
  output logic [7:0]            bist_fail_addr
);

  // class state
  logic [NUM_CLASSES-1:0]      valid_q;
  logic [NUM_CLASSES-1:0]      single_q;
  logic [NUM_CLASSES-1:0]      next_valid_q;
  logic [NUM_CLASSES-1:0]      next_is_tail_q;
  logic [NUM_CLASSES-1:0]      ready_q;
  logic [NUM_CLASSES-1:0][6:0] head_slot_q;
  logic [NUM_CLASSES-1:0][7:0] head_mask_q;
  logic [NUM_CLASSES-1:0][6:0] next_slot_q;
  logic [NUM_CLASSES-1:0][7:0] next_mask_q;
  logic [NUM_CLASSES-1:0][6:0] tail_slot_q;
  logic [NUM_CLASSES-1:0][6:0] wait_q;
  logic [NUM_CLASSES-1:0]      aged;

  // scheduler
  logic [NUM_CLASSES-1:0] winner;
  logic                   pick_enable;
  logic                   request_valid_q;

  assign pick_enable = ~request_valid_q & ~readout_full;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      aged[c] = wait_q[c][6];
    end
  end

  mcr_scheduler #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_scheduler (
    .clk         (clk),
    .reset       (reset),
    .ready       (ready_q),
    .head_mask   (head_mask_q),
    .aged        (aged),
    .pick_enable (pick_enable),
    .free_mask   (free_mask),
    .winner      (winner),
    .claim_valid (claim_valid),
    .claim_mask  (claim_mask)
  );

  // request register
  logic [7:0]            picked_mask;
  logic [6:0]            picked_slot;
  logic [6:0]            picked_age;
  logic [6:0]            fetch_slot;
  logic                  fetch;
  logic [CLASS_BITS-1:0] fetch_class;
  logic [CLASS_BITS-1:0] request_class_q;
  logic [6:0]            request_age_q;
  logic                  withdraw;

  always_comb begin
    picked_mask = '0;
    picked_slot = '0;
    picked_age = '0;
    fetch_slot = '0;
    fetch = 1'b0;
    fetch_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (winner[c]) begin
        picked_mask = picked_mask | head_mask_q[c];
        picked_slot = picked_slot | head_slot_q[c];
        picked_age = picked_age | wait_q[c];
        fetch_slot = fetch_slot | next_slot_q[c];
        fetch = fetch | (~single_q[c] & ~next_is_tail_q[c]);
        fetch_class = fetch_class | CLASS_BITS'(c);
      end
    end
  end

  // a request that the free mask no longer covers is withdrawn, and its cell
  // goes back to the head of its class
  assign withdraw = request_valid_q & ~grant & ((request_mask & ~free_mask) != 8'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= (winner != '0) | (request_valid_q & ~grant & ~withdraw);
    end
    if (winner != '0) begin
      request_mask <= picked_mask;
      request_slot <= picked_slot;
      request_class_q <= fetch_class;
      request_age_q <= picked_age;
    end else if (request_valid_q && !request_age_q[6]) begin
      request_age_q <= request_age_q + 7'd1;
    end
  end

  assign request_valid = request_valid_q;

  // descriptor writes at the tail
  logic [6:0] enqueue_tail;
  logic       descriptor_write;
  logic       write_q;
  logic [6:0] write_address_q;
  logic [14:0] write_data_q;

  assign enqueue_tail = tail_slot_q[enqueue_class];
  // the tail's descriptor is written even when the successor flops take the
  // cell, so that a withdrawn cell can push its class head back into them
  assign descriptor_write = enqueue & valid_q[enqueue_class];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
    end else begin
      write_q <= descriptor_write;
    end
    write_address_q <= enqueue_tail;
    write_data_q <= {enqueue_slot, enqueue_mask};
  end

  // descriptor reads for the new head's successor
  logic                  read_q;
  logic [6:0]            read_address_q;
  logic [CLASS_BITS-1:0] fetch_1_class_q;
  logic [CLASS_BITS-1:0] fetch_2_class_q;
  logic [CLASS_BITS-1:0] fetch_3_class_q;
  logic                  fetch_2_q;
  logic                  fetch_3_q;
  logic                  bypass_2_q;
  logic                  bypass_3_q;
  logic [14:0]           bypass_2_data_q;
  logic [14:0]           bypass_3_data_q;
  logic [63:0]           descriptor;
  logic [14:0]           returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q <= 1'b0;
      fetch_2_q <= 1'b0;
      fetch_3_q <= 1'b0;
    end else begin
      // a withdrawal cancels the successor read of its class
      read_q <= fetch;
      fetch_2_q <= read_q & ~(withdraw & (fetch_1_class_q == request_class_q));
      fetch_3_q <= fetch_2_q & ~(withdraw & (fetch_2_class_q == request_class_q));
    end
    read_address_q <= fetch_slot;
    fetch_1_class_q <= fetch_class;
    fetch_2_class_q <= fetch_1_class_q;
    fetch_3_class_q <= fetch_2_class_q;
    bypass_2_q <= read_q & write_q & (read_address_q == write_address_q);
    bypass_3_q <= bypass_2_q;
    bypass_2_data_q <= write_data_q;
    bypass_3_data_q <= bypass_2_data_q;
  end

  mcr_regfile_128x64 u_descriptor_ram (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_enable    (read_q),
    .read_address   (read_address_q),
    .read_data      (descriptor),
    .write_enable   (write_q),
    .write_address  (write_address_q),
    .write_data     ({49'd0, write_data_q}),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr)
  );

  // the macro's result for a read and write of one word in one cycle is not used
  assign returned = bypass_3_q ? bypass_3_data_q : descriptor[14:0];

  // class updates
  logic [NUM_CLASSES-1:0] arrive;
  logic [NUM_CLASSES-1:0] fill;
  logic [NUM_CLASSES-1:0] restore;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      arrive[c] = enqueue & (enqueue_class == CLASS_BITS'(c));
      restore[c] = withdraw & (request_class_q == CLASS_BITS'(c));
      fill[c] = fetch_3_q & (fetch_3_class_q == CLASS_BITS'(c)) & ~next_valid_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (reset) begin
        valid_q[c] <= 1'b0;
        single_q[c] <= 1'b0;
        next_valid_q[c] <= 1'b0;
        next_is_tail_q[c] <= 1'b0;
        ready_q[c] <= 1'b0;
        wait_q[c] <= '0;
      end else if (restore[c]) begin
        // the withdrawn cell is the head again and the old head its successor
        valid_q[c] <= 1'b1;
        ready_q[c] <= 1'b1;
        head_slot_q[c] <= request_slot;
        head_mask_q[c] <= request_mask;
        wait_q[c] <= request_age_q;
        if (arrive[c]) begin
          tail_slot_q[c] <= enqueue_slot;
        end
        if (!valid_q[c] && !arrive[c]) begin
          single_q[c] <= 1'b1;
          next_valid_q[c] <= 1'b0;
          tail_slot_q[c] <= request_slot;
        end else if (!valid_q[c]) begin
          single_q[c] <= 1'b0;
          next_valid_q[c] <= 1'b1;
          next_is_tail_q[c] <= 1'b1;
          next_slot_q[c] <= enqueue_slot;
          next_mask_q[c] <= enqueue_mask;
        end else begin
          single_q[c] <= 1'b0;
          next_valid_q[c] <= 1'b1;
          next_is_tail_q[c] <= single_q[c] & ~arrive[c];
          next_slot_q[c] <= head_slot_q[c];
          next_mask_q[c] <= head_mask_q[c];
        end
      end else if (winner[c]) begin
        wait_q[c] <= '0;
        if (single_q[c]) begin
          valid_q[c] <= arrive[c];
          ready_q[c] <= arrive[c];
          if (arrive[c]) begin
            head_slot_q[c] <= enqueue_slot;
            head_mask_q[c] <= enqueue_mask;
            tail_slot_q[c] <= enqueue_slot;
          end
        end else begin
          head_slot_q[c] <= next_slot_q[c];
          head_mask_q[c] <= next_mask_q[c];
          if (next_is_tail_q[c]) begin
            // the pick leaves one cell, so a new cell becomes its successor directly
            single_q[c] <= ~arrive[c];
            next_valid_q[c] <= arrive[c];
            next_is_tail_q[c] <= arrive[c];
            ready_q[c] <= 1'b1;
            if (arrive[c]) begin
              next_slot_q[c] <= enqueue_slot;
              next_mask_q[c] <= enqueue_mask;
              tail_slot_q[c] <= enqueue_slot;
            end
          end else begin
            next_valid_q[c] <= 1'b0;
            ready_q[c] <= 1'b0;
            if (arrive[c]) begin
              tail_slot_q[c] <= enqueue_slot;
            end
          end
        end
      end else begin
        if (valid_q[c] && !wait_q[c][6]) begin
          wait_q[c] <= wait_q[c] + 7'd1;
        end
        if (arrive[c]) begin
          tail_slot_q[c] <= enqueue_slot;
          if (!valid_q[c]) begin
            valid_q[c] <= 1'b1;
            single_q[c] <= 1'b1;
            next_valid_q[c] <= 1'b0;
            ready_q[c] <= 1'b1;
            head_slot_q[c] <= enqueue_slot;
            head_mask_q[c] <= enqueue_mask;
            wait_q[c] <= '0;
          end else if (single_q[c]) begin
            single_q[c] <= 1'b0;
            next_valid_q[c] <= 1'b1;
            next_is_tail_q[c] <= 1'b1;
            next_slot_q[c] <= enqueue_slot;
            next_mask_q[c] <= enqueue_mask;
          end else begin
            next_is_tail_q[c] <= 1'b0;
          end
        end
        // a successor written by an enqueue wins over a read in flight
        if (fill[c]) begin
          next_valid_q[c] <= 1'b1;
          next_is_tail_q[c] <= ~arrive[c] & (returned[14:8] == tail_slot_q[c]);
          next_slot_q[c] <= returned[14:8];
          next_mask_q[c] <= returned[7:0];
          ready_q[c] <= 1'b1;
        end
      end
    end
  end

  assign busy = request_valid_q | read_q | fetch_2_q | fetch_3_q | write_q;

endmodule
