module mcr_tap (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             fabric_rst_n,
  input  logic             test_mode,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             tdo_en,

  output logic             bist_request,
  input  logic [7:0]       bist_status,
  input  logic             bist_status_toggle,
  output logic             bist_status_taken,
  input  logic             bist_done,
  input  logic [47:0]      result_fail,
  input  logic [47:0][7:0] result_addr
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BIST_RESULT = 4'b1010;
  localparam logic [31:0] IDCODE = 32'h14D4_3001;

  logic        rst_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic [31:0] dr_shifted;
  logic [31:0] dr_capture;
  logic [5:0]  dr_length;
  logic [5:0]  macro_index;
  logic        last_accepted;

  logic        toggle_seen;
  logic        toggle_taken;
  logic [7:0]  status_held;
  logic        acknowledge_seen;
  logic        accepted_seen;
  logic        done_seen;
  logic        fabric_reset_n;
  logic        fabric_ready;
  logic        result_done;
  logic        result_captured;
  logic [31:0] dr_held;
  logic [7:0]  status_word;
  logic [8:0]  result_word;

  mcr_reset_sync u_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // fabric reset in the tck domain
  mcr_reset_sync u_fabric_reset_sync (
    .clk       (tck),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_reset_n)
  );

  // The copy above falls at once, between tck edges, so only done takes it. The status word takes the reset
  // from this synchronizer, which changes at tck edges alone.
  mcr_sync u_fabric_reset_seen (
    .clk (tck),
    .d   (fabric_reset_n),
    .q   (fabric_ready)
  );

  // fabric status, taken as a whole word when its toggle changes
  mcr_sync u_toggle_sync (
    .clk (tck),
    .d   (bist_status_toggle),
    .q   (toggle_seen)
  );

  // no reset, so that a TAP reset leaves the handshake with the fabric side as it is
  always_ff @(posedge tck) begin
    toggle_taken <= toggle_seen;
  end

  // A fabric reset clears the word and stops loads until the reset has ended here, by when the toggle that the
  // reset flipped has been taken, so the word from before the reset is never loaded late.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_held <= '0;
    end else if (!fabric_ready) begin
      status_held <= '0;
    end else if (toggle_seen != toggle_taken) begin
      status_held <= bist_status;
    end
  end

  assign bist_status_taken = toggle_taken;
  assign acknowledge_seen = status_held[6];
  assign accepted_seen = status_held[7];

  // done alone for the result words, which it qualifies
  mcr_sync u_done_sync (
    .clk (tck),
    .d   (bist_done),
    .q   (done_seen)
  );

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= '0;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= 4'b0001;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        instruction <= ir_shift;
        default:          ;
      endcase
    end
  end

  assign status_word = {last_accepted, bist_request, status_held[5:0]};

  // The fabric reset drops done at once, more than a clk period before the collars clear. It opens again only
  // once the done synchronizer has seen the fall.
  assign result_done = done_seen && fabric_reset_n && fabric_ready;

  // fail and address read as zero until done is seen
  // indexed select, so that synthesis builds a tree rather than a chain of 48
  always_comb begin
    result_word = '0;
    if (done_seen && macro_index < 6'd48) begin
      result_word = {result_fail[macro_index], result_addr[macro_index]};
    end
  end

  always_comb begin
    dr_capture = '0;
    dr_length = 6'd1;
    case (instruction)
      IR_IDCODE: begin
        dr_capture = IDCODE;
        dr_length = 6'd32;
      end
      IR_BIST_CTRL: begin
        dr_capture[0] = bist_request;
      end
      IR_BIST_STATUS: begin
        dr_capture[7:0] = status_word;
        dr_length = 6'd8;
      end
      IR_BIST_RESULT: begin
        dr_capture[15:0] = {result_done, result_word, macro_index};
        dr_length = 6'd16;
      end
      default: ;
    endcase
  end

  // A capture can meet the fall of the fabric reset, and then take done low with the result bits set, or take
  // the collars as they clear under a done that is still high in the synchronizer. The result bits therefore
  // follow the captured done, and are cleared at the next edge when it is low, before they can shift out.
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      result_captured <= 1'b0;
    end else begin
      result_captured <= state == CAPTURE_DR && instruction == IR_BIST_RESULT;
    end
  end

  always_comb begin
    dr_held = dr_shift;
    if (result_captured && !dr_shift[15]) begin
      dr_held[14:6] = '0;
    end
  end

  // tdi enters at the top of the selected length, bit 0 leaves first
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (i == int'(dr_length) - 1) begin
        dr_shifted[i] = tdi;
      end else if (i < 31) begin
        dr_shifted[i] = dr_held[i + 1];
      end else begin
        dr_shifted[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: dr_shift <= dr_capture;
        SHIFT_DR:   dr_shift <= dr_shifted;
        default:    dr_shift <= dr_held;
      endcase
    end
  end

  // start handshake and result index
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      last_accepted <= 1'b0;
      macro_index <= '0;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        bist_request <= 1'b0;
      end else if (bist_request && acknowledge_seen) begin
        bist_request <= 1'b0;
        last_accepted <= accepted_seen;
      end else if (state == UPDATE_DR && instruction == IR_BIST_CTRL && dr_shift[0] && !bist_request && !acknowledge_seen) begin
        bist_request <= 1'b1;
      end
      if (state == UPDATE_DR && instruction == IR_BIST_RESULT) begin
        macro_index <= dr_shift[5:0];
      end
    end
  end

  // output on the falling edge
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? ir_shift[0] : dr_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
