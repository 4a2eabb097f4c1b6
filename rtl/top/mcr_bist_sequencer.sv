module mcr_bist_sequencer (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            ahb_start,
  input  logic            tap_request,
  output logic [7:0]      tap_status,
  output logic            tap_status_toggle,
  input  logic            tap_status_taken,

  output logic            busy,
  output logic            done,
  output logic            pass,
  output logic            refused,
  output logic            held,
  output logic            source,
  output logic            drop_mode,

  output logic            bist_drop,
  output logic            bist_mode,
  output logic            bist_clear,
  output logic            bist_valid,
  output logic            bist_write,
  output logic [7:0]      bist_addr,
  output logic            bist_data,
  input  logic [7:0]      bist_empty,
  input  logic [7:0][5:0] bist_fail,
  input  logic [7:0][47:0] bist_fail_addr,

  output logic [47:0]     result_fail,
  output logic [47:0][7:0] result_addr
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARCH,
    FLUSH
  } state_t;

  // drain before the empty check, settle after clear, and wait for the last compare
  localparam int DRAIN_CYCLES = 64;
  localparam int SETTLE_CYCLES = 4;
  localparam int FLUSH_CYCLES = 32;

  state_t     state;
  logic [6:0] timer;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;
  logic       done_before;
  logic       pass_before;

  logic       request_seen;
  logic       armed;
  logic       tap_acknowledge;
  logic       tap_accepted;
  logic       tap_decide;
  logic       taken_seen;
  logic [5:0] settle;
  logic       start;
  logic       tap_taken;
  logic       ahb_taken;
  logic       all_empty;
  logic       any_fail;

  logic       op_valid;
  logic       op_write;
  logic       op_data;
  logic       single_op;
  logic       descending;
  logic       element_end;

  logic       seq_drop;
  logic       seq_mode;
  logic       seq_clear;
  logic       seq_valid;
  logic       seq_write;
  logic [7:0] seq_addr;
  logic       seq_data;
  logic [7:0] empty_q;

  // start request from the test clock
  mcr_sync u_request_sync (
    .clk (clk),
    .d   (tap_request),
    .q   (request_seen)
  );

  // a request already high when reset ends is refused, so arm only after it is seen low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
    end
  end

  assign tap_decide = request_seen && !tap_acknowledge;

  // ahb wins a start in the same cycle
  assign ahb_taken = ahb_start && state == IDLE;
  assign tap_taken = tap_decide && armed && state == IDLE && !ahb_start;
  assign start = ahb_taken || tap_taken;

  // A request that falls before it is acknowledged (a TAP reset) leaves no
  // answer behind, so the next request gets a decision of its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_acknowledge <= 1'b0;
      tap_accepted <= 1'b0;
    end else if (!request_seen) begin
      tap_acknowledge <= 1'b0;
    end else if (tap_decide) begin
      tap_acknowledge <= 1'b1;
      tap_accepted <= tap_taken;
    end
  end

  assign all_empty = empty_q == 8'hff;
  assign any_fail = result_fail != '0;

  // march c- element order
  always_comb begin
    single_op = element == 3'd0 || element == 3'd5;
    descending = element == 3'd3 || element == 3'd4;
    op_write = element == 3'd0 || second;
    if (element == 3'd0 || element == 3'd5) begin
      op_data = 1'b0;
    end else if (second) begin
      op_data = element == 3'd1 || element == 3'd3;
    end else begin
      op_data = element == 3'd2 || element == 3'd4;
    end
    element_end = index == 8'hff && (single_op || second);
  end

  assign op_valid = state == MARCH && timer == '0;

  // run control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= '0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      held <= 1'b0;
      source <= 1'b0;
      done_before <= 1'b0;
      pass_before <= 1'b0;
      seq_drop <= 1'b0;
      seq_mode <= 1'b0;
      seq_clear <= 1'b0;
    end else begin
      seq_clear <= 1'b0;

      if (ahb_start || tap_decide) begin
        refused <= !start;
        held <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            timer <= 7'(DRAIN_CYCLES - 1);
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 1'b0;
            source <= tap_taken;
            done_before <= done;
            pass_before <= pass;
            seq_drop <= 1'b1;
          end
        end

        DRAIN: begin
          if (timer != '0) begin
            timer <= timer - 7'd1;
          end else if (!all_empty) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= done_before;
            pass <= pass_before;
            refused <= 1'b1;
            held <= 1'b1;
            seq_drop <= 1'b0;
          end else begin
            state <= MARCH;
            timer <= 7'(SETTLE_CYCLES);
            element <= '0;
            index <= '0;
            second <= 1'b0;
            seq_mode <= 1'b1;
            seq_clear <= 1'b1;
          end
        end

        MARCH: begin
          if (timer != '0) begin
            timer <= timer - 7'd1;
          end else if (!single_op && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 8'd1;
            if (element_end) begin
              if (element == 3'd5) begin
                state <= FLUSH;
                timer <= 7'(FLUSH_CYCLES - 1);
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end

        FLUSH: begin
          if (timer != '0) begin
            timer <= timer - 7'd1;
          end else begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            pass <= !any_fail;
            seq_drop <= 1'b0;
            seq_mode <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // march command register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_write <= 1'b0;
      seq_addr <= '0;
      seq_data <= 1'b0;
    end else begin
      seq_valid <= op_valid;
      seq_write <= op_write;
      seq_addr <= descending ? ~index : index;
      seq_data <= op_data;
    end
  end

  assign drop_mode = seq_drop;

  // spine stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_drop <= 1'b0;
      bist_mode <= 1'b0;
      bist_clear <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      empty_q <= '0;
    end else begin
      bist_drop <= seq_drop;
      bist_mode <= seq_mode;
      bist_clear <= seq_clear;
      bist_valid <= seq_valid;
      bist_write <= seq_write;
      bist_addr <= seq_addr;
      bist_data <= seq_data;
      empty_q <= bist_empty;
    end
  end

  // status word for the tap
  mcr_sync u_taken_sync (
    .clk (clk),
    .d   (tap_status_taken),
    .q   (taken_seen)
  );

  // The word is published again each time the TAP has taken the last one,
  // and holds until the TAP's copy of the toggle returns. A reset can flip the
  // toggle outside that loop, so publishing waits 64 cycles after it, longer
  // than the TAP needs to take the word it already has at tck 50 MHz.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_status_toggle <= 1'b0;
      settle <= '1;
    end else if (settle != '0) begin
      settle <= settle - 6'd1;
    end else if (taken_seen == tap_status_toggle) begin
      tap_status_toggle <= ~tap_status_toggle;
    end
  end

  // no reset, so that a fabric reset never changes the word while the tap takes it
  always_ff @(posedge clk) begin
    if (rst_n && settle == '0 && taken_seen == tap_status_toggle) begin
      tap_status <= {tap_accepted, tap_acknowledge, source, held, refused, pass, done, busy};
    end
  end

  // results stay in the collars, which a start clears 64 cycles or more after done falls
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int k = 0; k < 6; k++) begin
        result_fail[6 * p + k] = bist_fail[p][k];
        result_addr[6 * p + k] = bist_fail_addr[p][8 * k +: 8];
      end
    end
  end

endmodule
