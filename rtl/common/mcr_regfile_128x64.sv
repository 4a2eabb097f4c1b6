module mcr_regfile_128x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic        bist_fail,
  output logic [7:0]  bist_fail_addr
);

  // collar operation, registered beside the macro
  logic       test_q;
  logic       test_clear_q;
  logic       test_valid_q;
  logic       test_write_q;
  logic [6:0] test_addr_q;
  logic       test_data_q;

  // operations above word 127 leave this macro alone
  always_ff @(posedge clk) begin
    if (reset) begin
      test_q <= 1'b0;
      test_clear_q <= 1'b0;
      test_valid_q <= 1'b0;
    end else begin
      test_q <= bist_mode;
      test_clear_q <= bist_clear;
      test_valid_q <= bist_mode & bist_valid & ~bist_addr[7];
    end
    test_write_q <= bist_write;
    test_addr_q <= bist_addr[6:0];
    test_data_q <= bist_data;
  end

  // macro pins
  logic        macro_read;
  logic [6:0]  macro_read_address;
  logic        macro_write;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;

  always_comb begin
    if (test_q) begin
      macro_read = test_valid_q & ~test_write_q;
      macro_read_address = test_addr_q;
      macro_write = test_valid_q & test_write_q;
      macro_write_address = test_addr_q;
      macro_write_data = {64{test_data_q}};
    end else begin
      macro_read = read_enable;
      macro_read_address = read_address;
      macro_write = write_enable;
      macro_write_address = write_address;
      macro_write_data = write_data;
    end
  end

  fakeregfile_128x64 u_macro (
    .rdata_out (macro_read_data),
    .wdata_in  (macro_write_data),
    .raddr_in  (macro_read_address),
    .waddr_in  (macro_write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .wclk      (clk),
    .rclk      (clk)
  );

  // read data register
  logic read_issued_q;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= macro_read;
    end
  end

  mcr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_issued_q),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_read_data;
  end

  // compare
  logic       check_1_q;
  logic       check_2_q;
  logic [6:0] check_1_addr_q;
  logic [6:0] check_2_addr_q;
  logic       check_1_data_q;
  logic       check_2_data_q;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_1_q <= 1'b0;
      check_2_q <= 1'b0;
    end else begin
      check_1_q <= test_valid_q & ~test_write_q;
      check_2_q <= check_1_q;
    end
    check_1_addr_q <= test_addr_q;
    check_2_addr_q <= check_1_addr_q;
    check_1_data_q <= test_data_q;
    check_2_data_q <= check_1_data_q;
  end

  assign mismatch = check_2_q & (read_data != {64{check_2_data_q}});

  always_ff @(posedge clk) begin
    if (reset || test_clear_q) begin
      bist_fail <= 1'b0;
      bist_fail_addr <= '0;
    end else if (mismatch && !bist_fail) begin
      bist_fail <= 1'b1;
      bist_fail_addr <= {1'b0, check_2_addr_q};
    end
  end

endmodule
