module mcr_partition #(
  parameter int NUM_CLASSES = 40
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingress_valid,
  input  logic         ingress_first,
  input  logic [127:0] ingress_data,
  output logic         ingress_credit,

  output logic         request_valid,
  output logic [7:0]   request_mask,
  output logic         claim_valid,
  output logic [7:0]   claim_mask,
  input  logic         grant,
  input  logic [7:0]   free_mask,

  output logic         readout_valid,
  output logic         readout_first,
  output logic [127:0] readout_data,
  input  logic         readout_ready,

  input  logic         config_valid,
  input  logic         config_write,
  input  logic [8:0]   config_addr,
  input  logic [31:0]  config_wdata,
  output logic         config_done,
  output logic [31:0]  config_rdata,

  input  logic         bist_drop,
  output logic         bist_empty,
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_valid,
  input  logic         bist_write,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  output logic [5:0]   bist_fail,
  output logic [47:0]  bist_fail_addr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int CLASS_BITS = $clog2(NUM_CLASSES);

  // reset register
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = ~reset_n_q;

  // input registers
  logic         in_valid_q;
  logic         in_first_q;
  logic [127:0] in_data_q;
  logic         config_valid_q;
  logic         config_write_q;
  logic [8:0]   config_addr_q;
  logic [31:0]  config_wdata_q;
  logic         drop_q;
  logic         test_q;
  logic         test_clear_q;
  logic         test_valid_q;
  logic         test_write_q;
  logic [7:0]   test_addr_q;
  logic         test_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      config_valid_q <= 1'b0;
      drop_q <= 1'b0;
      test_q <= 1'b0;
      test_clear_q <= 1'b0;
      test_valid_q <= 1'b0;
    end else begin
      in_valid_q <= ingress_valid;
      in_first_q <= ingress_first;
      config_valid_q <= config_valid;
      drop_q <= bist_drop;
      test_q <= bist_mode;
      test_clear_q <= bist_clear;
      test_valid_q <= bist_valid;
    end
    in_data_q <= ingress_data;
    config_write_q <= config_write;
    config_addr_q <= config_addr;
    config_wdata_q <= config_wdata;
    test_write_q <= bist_write;
    test_addr_q <= bist_addr;
    test_data_q <= bist_data;
  end

  // ingress
  logic       lookup;
  logic [6:0] lookup_slot;
  logic       complete;
  logic       write_valid;
  logic       write_bank;
  logic [7:0] write_address;
  logic       header_free;
  logic [6:0] header_free_slot;
  logic       readout_free;
  logic [6:0] readout_free_slot;
  logic [1:0] ingress_drops;
  logic [1:0] errors;
  logic       ingress_busy;
  logic       none_held;

  mcr_ingress u_ingress (
    .clk               (clk),
    .reset             (reset),
    .rst_n             (rst_n),
    .in_valid          (in_valid_q),
    .in_first          (in_first_q),
    .drop_mode         (drop_q),
    .lookup            (lookup),
    .lookup_slot       (lookup_slot),
    .complete          (complete),
    .write_valid       (write_valid),
    .write_bank        (write_bank),
    .write_address     (write_address),
    .header_free       (header_free),
    .header_free_slot  (header_free_slot),
    .readout_free      (readout_free),
    .readout_free_slot (readout_free_slot),
    .credit            (ingress_credit),
    .drops             (ingress_drops),
    .errors            (errors),
    .busy              (ingress_busy),
    .none_held         (none_held)
  );

  // header
  logic                  table_request;
  logic                  table_write;
  logic [7:0]            table_address;
  logic [31:0]           table_write_data;
  logic                  table_grant;
  logic [31:0]           table_read_data;
  logic                  enqueue;
  logic [CLASS_BITS-1:0] enqueue_class;
  logic [7:0]            enqueue_mask;
  logic [6:0]            enqueue_slot;
  logic                  header_busy;

  mcr_header #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_header (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .lookup           (lookup),
    .lookup_group     (in_data_q[9:0]),
    .lookup_slot      (lookup_slot),
    .complete         (complete),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data),
    .enqueue          (enqueue),
    .enqueue_class    (enqueue_class),
    .enqueue_mask     (enqueue_mask),
    .enqueue_slot     (enqueue_slot),
    .drop             (header_free),
    .drop_slot        (header_free_slot),
    .busy             (header_busy),
    .bist_mode        (test_q),
    .bist_clear       (test_clear_q),
    .bist_valid       (test_valid_q),
    .bist_write       (test_write_q),
    .bist_addr        (test_addr_q),
    .bist_data        (test_data_q),
    .bist_fail        (bist_fail[5]),
    .bist_fail_addr   (bist_fail_addr[47:40])
  );

  // cell buffer
  logic         write_pending;
  logic         read_valid;
  logic         read_bank;
  logic [7:0]   read_address;
  logic [127:0] bank_a_data;
  logic [127:0] bank_b_data;

  mcr_buffer u_buffer (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_data     (in_data_q),
    .write_pending  (write_pending),
    .read_valid     (read_valid),
    .read_bank      (read_bank),
    .read_address   (read_address),
    .bank_a_data    (bank_a_data),
    .bank_b_data    (bank_b_data),
    .bist_mode      (test_q),
    .bist_clear     (test_clear_q),
    .bist_valid     (test_valid_q),
    .bist_write     (test_write_q),
    .bist_addr      (test_addr_q),
    .bist_data      (test_data_q),
    .bist_fail      (bist_fail[3:0]),
    .bist_fail_addr (bist_fail_addr[31:0])
  );

  // class lists and scheduler
  logic       readout_full;
  logic [6:0] request_slot;
  logic       lists_busy;

  mcr_lists #(
    .NUM_CLASSES (NUM_CLASSES)
  ) u_lists (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .enqueue        (enqueue),
    .enqueue_class  (enqueue_class),
    .enqueue_mask   (enqueue_mask),
    .enqueue_slot   (enqueue_slot),
    .free_mask      (free_mask),
    .readout_full   (readout_full),
    .grant          (grant),
    .request_valid  (request_valid),
    .request_mask   (request_mask),
    .request_slot   (request_slot),
    .claim_valid    (claim_valid),
    .claim_mask     (claim_mask),
    .busy           (lists_busy),
    .bist_mode      (test_q),
    .bist_clear     (test_clear_q),
    .bist_valid     (test_valid_q),
    .bist_write     (test_write_q),
    .bist_addr      (test_addr_q),
    .bist_data      (test_data_q),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[39:32])
  );

  // read-out
  logic readout_busy;

  mcr_readout u_readout (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .grant         (grant),
    .request_slot  (request_slot),
    .full          (readout_full),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_address  (read_address),
    .bank_a_data   (bank_a_data),
    .bank_b_data   (bank_b_data),
    .readout_valid (readout_valid),
    .readout_first (readout_first),
    .readout_data  (readout_data),
    .readout_ready (readout_ready),
    .free          (readout_free),
    .free_slot     (readout_free_slot),
    .busy          (readout_busy)
  );

  // configuration space
  mcr_config u_config (
    .clk              (clk),
    .reset            (reset),
    .config_valid     (config_valid_q),
    .config_write     (config_write_q),
    .config_addr      (config_addr_q),
    .config_wdata     (config_wdata_q),
    .config_done      (config_done),
    .config_rdata     (config_rdata),
    .ingress_drops    (ingress_drops),
    .header_drop      (header_free),
    .errors           (errors),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_grant      (table_grant),
    .table_read_data  (table_read_data)
  );

  // drain status
  always_ff @(posedge clk) begin
    if (reset) begin
      bist_empty <= 1'b0;
    end else begin
      bist_empty <= none_held & ~ingress_busy & ~header_busy & ~write_pending & ~lists_busy & ~readout_busy;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
