module mcr_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_bank,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_pending,

  input  logic         read_valid,
  input  logic         read_bank,
  input  logic [7:0]   read_address,
  output logic [127:0] bank_a_data,
  output logic [127:0] bank_b_data,

  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [3:0]   bist_fail,
  output logic [31:0]  bist_fail_addr
);

  logic pending_a;
  logic pending_b;

  // bank a holds beats 0 and 2, bank b beats 1 and 3
  mcr_bank u_bank_a (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (write_valid & ~write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_pending  (pending_a),
    .read_valid     (read_valid & ~read_bank),
    .read_address   (read_address),
    .read_data      (bank_a_data),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[1:0]),
    .bist_fail_addr (bist_fail_addr[15:0])
  );

  mcr_bank u_bank_b (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (write_valid & write_bank),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_pending  (pending_b),
    .read_valid     (read_valid & read_bank),
    .read_address   (read_address),
    .read_data      (bank_b_data),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[3:2]),
    .bist_fail_addr (bist_fail_addr[31:16])
  );

  assign write_pending = pending_a | pending_b;

endmodule
