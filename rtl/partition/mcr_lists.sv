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
  logic [NUM_CLASSES-1:0] picked;
  logic [NUM_CLASSES-1:0] pop;
  logic                   pick_enable;
  logic                   request_valid_q;

  assign pick_enable = ~request_valid_q & ~readout_full;

  // a head whose request is waiting claims nothing
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      aged[c] = wait_q[c][6] & ~(request_valid_q & picked[c]);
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
    .grant       (grant),
    .free_mask   (free_mask),
    .winner      (winner),
    .picked      (picked),
    .claim_valid (claim_valid),
    .claim_mask  (claim_mask)
  );

  // request register
  // A picked cell stays at the head of its class until its grant, when the
  // class pops it. A withdrawal therefore leaves the class as it was.
  logic [7:0]            picked_mask;
  logic [6:0]            picked_slot;
  logic [6:0]            fetch_slot;
  logic                  fetch;
  logic [CLASS_BITS-1:0] fetch_class;
  logic [CLASS_BITS-1:0] request_class_q;
  logic                  request_fetch_q;
  logic [6:0]            request_next_q;
  logic                  withdraw;

  always_comb begin
    picked_mask = '0;
    picked_slot = '0;
    fetch_slot = '0;
    fetch = 1'b0;
    fetch_class = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (winner[c]) begin
        picked_mask = picked_mask | head_mask_q[c];
        picked_slot = picked_slot | head_slot_q[c];
        fetch_slot = fetch_slot | next_slot_q[c];
        fetch = fetch | (~single_q[c] & ~next_is_tail_q[c]);
        fetch_class = fetch_class | CLASS_BITS'(c);
      end
    end
  end

  // a request that the free mask no longer covers is withdrawn
  assign withdraw = request_valid_q & ~grant & ((request_mask & ~free_mask) != 8'd0);

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      pop[c] = grant & picked[c];
    end
  end

  // A cell that joins while the request waits can make the successor no
  // longer the tail, after the pick decided that no read was needed. The read
  // is then made at the grant, from the successor as it stands then.
  logic                  late_fetch;
  logic                  enqueue_behind;
  logic                  enqueue_behind_pick;
  logic                  enqueue_last_q;
  logic                  enqueue_last_single_q;
  logic [CLASS_BITS-1:0] enqueue_last_class_q;
  logic [6:0]            enqueue_last_slot_q;

  assign enqueue_behind = enqueue & request_valid_q & (enqueue_class == request_class_q) & single_q[enqueue_class];

  // an enqueue in the cycle of the pick is matched a cycle later, to keep it off the pick
  always_ff @(posedge clk) begin
    if (reset) begin
      enqueue_last_q <= 1'b0;
    end else begin
      enqueue_last_q <= enqueue;
    end
    enqueue_last_single_q <= single_q[enqueue_class];
    enqueue_last_class_q <= enqueue_class;
    enqueue_last_slot_q <= enqueue_slot;
  end

  assign enqueue_behind_pick = enqueue_last_q & enqueue_last_single_q & request_valid_q & (enqueue_last_class_q == request_class_q);

  always_comb begin
    late_fetch = 1'b0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (picked[c]) begin
        late_fetch = late_fetch | (~single_q[c] & ~next_is_tail_q[c]);
      end
    end
    late_fetch = late_fetch & grant & ~request_fetch_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= (winner != '0) | (request_valid_q & ~grant & ~withdraw);
    end
    if (pick_enable) begin
      request_mask <= picked_mask;
      request_slot <= picked_slot;
      request_class_q <= fetch_class;
      request_fetch_q <= fetch;
      request_next_q <= fetch_slot;
    end else if (enqueue_behind) begin
      request_next_q <= enqueue_slot;
    end else if (enqueue_behind_pick) begin
      request_next_q <= enqueue_last_slot_q;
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
  assign descriptor_write = enqueue & valid_q[enqueue_class] & ~single_q[enqueue_class];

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
      read_q <= fetch | late_fetch;
      fetch_2_q <= read_q & ~(withdraw & (fetch_1_class_q == request_class_q));
      fetch_3_q <= fetch_2_q & ~(withdraw & (fetch_2_class_q == request_class_q));
    end
    read_address_q <= pick_enable ? fetch_slot : request_next_q;
    fetch_1_class_q <= pick_enable ? fetch_class : request_class_q;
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

  // successor reads that return before the grant wait here
  logic        held_valid_q;
  logic [14:0] held_q;
  logic        own_read;
  logic        hold;
  logic        deliver_now;
  logic [14:0] successor;

  // a read made at a grant can return while the next request waits
  assign own_read = fetch_3_q & request_valid_q & (fetch_3_class_q == request_class_q);
  assign hold = own_read & ~grant & ~withdraw;
  assign deliver_now = fetch_3_q & ~(own_read & ~grant);
  assign successor = held_valid_q ? held_q : returned;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
    end else begin
      held_valid_q <= hold | (held_valid_q & request_valid_q & ~grant & ~withdraw);
    end
    if (hold) begin
      held_q <= returned;
    end
  end

  // class updates
  logic [NUM_CLASSES-1:0] arrive;
  logic [NUM_CLASSES-1:0] fill;

  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      arrive[c] = enqueue & (enqueue_class == CLASS_BITS'(c));
      fill[c] = (deliver_now & (fetch_3_class_q == CLASS_BITS'(c))) | (held_valid_q & pop[c]);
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
      end else if (pop[c]) begin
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
            // the pop leaves one cell, so a new cell becomes its successor directly
            single_q[c] <= ~arrive[c];
            next_valid_q[c] <= arrive[c];
            next_is_tail_q[c] <= arrive[c];
            ready_q[c] <= 1'b1;
            if (arrive[c]) begin
              next_slot_q[c] <= enqueue_slot;
              next_mask_q[c] <= enqueue_mask;
              tail_slot_q[c] <= enqueue_slot;
            end
          end else if (fill[c]) begin
            next_valid_q[c] <= 1'b1;
            next_is_tail_q[c] <= ~arrive[c] & (successor[14:8] == tail_slot_q[c]);
            next_slot_q[c] <= successor[14:8];
            next_mask_q[c] <= successor[7:0];
            ready_q[c] <= 1'b1;
            if (arrive[c]) begin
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
        if (fill[c] && !next_valid_q[c]) begin
          next_valid_q[c] <= 1'b1;
          next_is_tail_q[c] <= ~arrive[c] & (successor[14:8] == tail_slot_q[c]);
          next_slot_q[c] <= successor[14:8];
          next_mask_q[c] <= successor[7:0];
          ready_q[c] <= 1'b1;
        end
      end
    end
  end

  assign busy = request_valid_q | read_q | fetch_2_q | fetch_3_q | write_q;

endmodule
