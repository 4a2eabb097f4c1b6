module mcr_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_pending,

  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [1:0]   bist_fail,
  output logic [15:0]  bist_fail_addr
);

  // write holding register
  logic         hold_valid_q;
  logic [7:0]   hold_address_q;
  logic [127:0] hold_data_q;
  logic         hold_clk;
  logic         do_write;

  // the read always wins, and the held beat goes in the next cycle, which
  // the alternating read sequence leaves to writes
  assign do_write = hold_valid_q & ~read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= write_valid | (hold_valid_q & ~do_write);
    end
  end

  mcr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (write_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_address_q <= write_address;
    hold_data_q <= write_data;
  end

  assign write_pending = hold_valid_q;

  // port
  logic       chip_enable;
  logic [7:0] address;

  assign chip_enable = read_valid | do_write;
  assign address = read_valid ? read_address : hold_address_q;

  mcr_sram_256x64 u_ram_lo (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .chip_enable    (chip_enable),
    .write_enable   (do_write),
    .address        (address),
    .write_data     (hold_data_q[63:0]),
    .read_data      (read_data[63:0]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[7:0])
  );

  mcr_sram_256x64 u_ram_hi (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .chip_enable    (chip_enable),
    .write_enable   (do_write),
    .address        (address),
    .write_data     (hold_data_q[127:64]),
    .read_data      (read_data[127:64]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[15:8])
  );

endmodule
