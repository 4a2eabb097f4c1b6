module mcr_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ingress0_valid,
  input  logic         ingress0_first,
  input  logic [127:0] ingress0_data,
  output logic         ingress0_credit,

  input  logic         ingress1_valid,
  input  logic         ingress1_first,
  input  logic [127:0] ingress1_data,
  output logic         ingress1_credit,

  input  logic         ingress2_valid,
  input  logic         ingress2_first,
  input  logic [127:0] ingress2_data,
  output logic         ingress2_credit,

  input  logic         ingress3_valid,
  input  logic         ingress3_first,
  input  logic [127:0] ingress3_data,
  output logic         ingress3_credit,

  input  logic         ingress4_valid,
  input  logic         ingress4_first,
  input  logic [127:0] ingress4_data,
  output logic         ingress4_credit,

  input  logic         ingress5_valid,
  input  logic         ingress5_first,
  input  logic [127:0] ingress5_data,
  output logic         ingress5_credit,

  input  logic         ingress6_valid,
  input  logic         ingress6_first,
  input  logic [127:0] ingress6_data,
  output logic         ingress6_credit,

  input  logic         ingress7_valid,
  input  logic         ingress7_first,
  input  logic [127:0] ingress7_data,
  output logic         ingress7_credit,

  output logic         egress0_valid,
  output logic         egress0_first,
  output logic [127:0] egress0_data,
  input  logic         egress0_ready,

  output logic         egress1_valid,
  output logic         egress1_first,
  output logic [127:0] egress1_data,
  input  logic         egress1_ready,

  output logic         egress2_valid,
  output logic         egress2_first,
  output logic [127:0] egress2_data,
  input  logic         egress2_ready,

  output logic         egress3_valid,
  output logic         egress3_first,
  output logic [127:0] egress3_data,
  input  logic         egress3_ready,

  output logic         egress4_valid,
  output logic         egress4_first,
  output logic [127:0] egress4_data,
  input  logic         egress4_ready,

  output logic         egress5_valid,
  output logic         egress5_first,
  output logic [127:0] egress5_data,
  input  logic         egress5_ready,

  output logic         egress6_valid,
  output logic         egress6_first,
  output logic [127:0] egress6_data,
  input  logic         egress6_ready,

  output logic         egress7_valid,
  output logic         egress7_first,
  output logic [127:0] egress7_data,
  input  logic         egress7_ready,

  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                   rst_sync_n;
  logic [7:0]             partition_rst_n;

  logic [7:0]             request_valid;
  logic [7:0][7:0]        request_mask;
  logic [7:0]             claim_valid;
  logic [7:0][7:0]        claim_mask;
  logic [7:0]             grant;
  logic [7:0]             grant_fire;
  logic [7:0][7:0]        free_mask;
  logic [7:0]             readout_valid;
  logic [7:0]             readout_first;
  logic [7:0][127:0]      readout_data;
  logic [7:0]             readout_ready;

  logic [7:0]             output_valid;
  logic [7:0]             output_first;
  logic [7:0][127:0]      output_data;
  logic [7:0]             output_left;
  logic [7:0]             output_stuck;
  logic [7:0]             output_ready_low;
  logic [7:0]             output_held;
  logic [7:0]             output_full;
  logic [7:0]             output_filling;
  logic [7:0]             output_taken;
  logic [7:0]             partition_full;
  logic [7:0][7:0]        partition_outputs;

  logic [7:0]             config_request;
  logic                   config_request_write;
  logic [8:0]             config_request_addr;
  logic [31:0]            config_request_wdata;
  logic                   config_response_done;
  logic [31:0]            config_response_rdata;
  logic [7:0]             config_valid;
  logic                   config_write;
  logic [8:0]             config_addr;
  logic [31:0]            config_wdata;
  logic [7:0]             config_done;
  logic [7:0][31:0]       config_rdata;

  logic                   bist_drop;
  logic                   bist_mode;
  logic                   bist_clear;
  logic                   bist_valid;
  logic                   bist_write;
  logic [7:0]             bist_addr;
  logic                   bist_data;
  logic [7:0]             bist_empty;
  logic [7:0][5:0]        bist_fail;
  logic [7:0][47:0]       bist_fail_addr;

  logic                   ahb_bist_start;
  logic                   tap_bist_request;
  logic [7:0]             tap_bist_status;
  logic                   tap_bist_status_toggle;
  logic                   tap_bist_status_taken;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_pass;
  logic                   bist_refused;
  logic                   bist_held;
  logic                   bist_source;
  logic                   drop_mode;
  logic [47:0]            result_fail;
  logic [47:0][7:0]       result_addr;

  // fabric reset
  mcr_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_sync_n)
  );

  // each partition registers its reset once at its own edge
  assign partition_rst_n = {8{rst_sync_n}};

  mcr_partition u_partition0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .ingress_valid  (ingress0_valid),
    .ingress_first  (ingress0_first),
    .ingress_data   (ingress0_data),
    .ingress_credit (ingress0_credit),
    .request_valid  (request_valid[0]),
    .request_mask   (request_mask[0]),
    .claim_valid    (claim_valid[0]),
    .claim_mask     (claim_mask[0]),
    .grant          (grant[0]),
    .free_mask      (free_mask[0]),
    .readout_valid  (readout_valid[0]),
    .readout_first  (readout_first[0]),
    .readout_data   (readout_data[0]),
    .readout_ready  (readout_ready[0]),
    .config_valid   (config_valid[0]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[0]),
    .config_rdata   (config_rdata[0]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[0]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  mcr_partition u_partition1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .ingress_valid  (ingress1_valid),
    .ingress_first  (ingress1_first),
    .ingress_data   (ingress1_data),
    .ingress_credit (ingress1_credit),
    .request_valid  (request_valid[1]),
    .request_mask   (request_mask[1]),
    .claim_valid    (claim_valid[1]),
    .claim_mask     (claim_mask[1]),
    .grant          (grant[1]),
    .free_mask      (free_mask[1]),
    .readout_valid  (readout_valid[1]),
    .readout_first  (readout_first[1]),
    .readout_data   (readout_data[1]),
    .readout_ready  (readout_ready[1]),
    .config_valid   (config_valid[1]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[1]),
    .config_rdata   (config_rdata[1]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[1]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  mcr_partition u_partition2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .ingress_valid  (ingress2_valid),
    .ingress_first  (ingress2_first),
    .ingress_data   (ingress2_data),
    .ingress_credit (ingress2_credit),
    .request_valid  (request_valid[2]),
    .request_mask   (request_mask[2]),
    .claim_valid    (claim_valid[2]),
    .claim_mask     (claim_mask[2]),
    .grant          (grant[2]),
    .free_mask      (free_mask[2]),
    .readout_valid  (readout_valid[2]),
    .readout_first  (readout_first[2]),
    .readout_data   (readout_data[2]),
    .readout_ready  (readout_ready[2]),
    .config_valid   (config_valid[2]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[2]),
    .config_rdata   (config_rdata[2]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[2]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[2]),
    .bist_fail_addr (bist_fail_addr[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  mcr_partition u_partition3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .ingress_valid  (ingress3_valid),
    .ingress_first  (ingress3_first),
    .ingress_data   (ingress3_data),
    .ingress_credit (ingress3_credit),
    .request_valid  (request_valid[3]),
    .request_mask   (request_mask[3]),
    .claim_valid    (claim_valid[3]),
    .claim_mask     (claim_mask[3]),
    .grant          (grant[3]),
    .free_mask      (free_mask[3]),
    .readout_valid  (readout_valid[3]),
    .readout_first  (readout_first[3]),
    .readout_data   (readout_data[3]),
    .readout_ready  (readout_ready[3]),
    .config_valid   (config_valid[3]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[3]),
    .config_rdata   (config_rdata[3]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[3]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[3]),
    .bist_fail_addr (bist_fail_addr[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  mcr_partition u_partition4 (
    .clk            (clk),
    .rst_n          (partition_rst_n[4]),
    .ingress_valid  (ingress4_valid),
    .ingress_first  (ingress4_first),
    .ingress_data   (ingress4_data),
    .ingress_credit (ingress4_credit),
    .request_valid  (request_valid[4]),
    .request_mask   (request_mask[4]),
    .claim_valid    (claim_valid[4]),
    .claim_mask     (claim_mask[4]),
    .grant          (grant[4]),
    .free_mask      (free_mask[4]),
    .readout_valid  (readout_valid[4]),
    .readout_first  (readout_first[4]),
    .readout_data   (readout_data[4]),
    .readout_ready  (readout_ready[4]),
    .config_valid   (config_valid[4]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[4]),
    .config_rdata   (config_rdata[4]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[4]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[4]),
    .bist_fail_addr (bist_fail_addr[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  mcr_partition u_partition5 (
    .clk            (clk),
    .rst_n          (partition_rst_n[5]),
    .ingress_valid  (ingress5_valid),
    .ingress_first  (ingress5_first),
    .ingress_data   (ingress5_data),
    .ingress_credit (ingress5_credit),
    .request_valid  (request_valid[5]),
    .request_mask   (request_mask[5]),
    .claim_valid    (claim_valid[5]),
    .claim_mask     (claim_mask[5]),
    .grant          (grant[5]),
    .free_mask      (free_mask[5]),
    .readout_valid  (readout_valid[5]),
    .readout_first  (readout_first[5]),
    .readout_data   (readout_data[5]),
    .readout_ready  (readout_ready[5]),
    .config_valid   (config_valid[5]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[5]),
    .config_rdata   (config_rdata[5]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[5]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[5]),
    .bist_fail_addr (bist_fail_addr[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  mcr_partition u_partition6 (
    .clk            (clk),
    .rst_n          (partition_rst_n[6]),
    .ingress_valid  (ingress6_valid),
    .ingress_first  (ingress6_first),
    .ingress_data   (ingress6_data),
    .ingress_credit (ingress6_credit),
    .request_valid  (request_valid[6]),
    .request_mask   (request_mask[6]),
    .claim_valid    (claim_valid[6]),
    .claim_mask     (claim_mask[6]),
    .grant          (grant[6]),
    .free_mask      (free_mask[6]),
    .readout_valid  (readout_valid[6]),
    .readout_first  (readout_first[6]),
    .readout_data   (readout_data[6]),
    .readout_ready  (readout_ready[6]),
    .config_valid   (config_valid[6]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[6]),
    .config_rdata   (config_rdata[6]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[6]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[6]),
    .bist_fail_addr (bist_fail_addr[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  mcr_partition u_partition7 (
    .clk            (clk),
    .rst_n          (partition_rst_n[7]),
    .ingress_valid  (ingress7_valid),
    .ingress_first  (ingress7_first),
    .ingress_data   (ingress7_data),
    .ingress_credit (ingress7_credit),
    .request_valid  (request_valid[7]),
    .request_mask   (request_mask[7]),
    .claim_valid    (claim_valid[7]),
    .claim_mask     (claim_mask[7]),
    .grant          (grant[7]),
    .free_mask      (free_mask[7]),
    .readout_valid  (readout_valid[7]),
    .readout_first  (readout_first[7]),
    .readout_data   (readout_data[7]),
    .readout_ready  (readout_ready[7]),
    .config_valid   (config_valid[7]),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done[7]),
    .config_rdata   (config_rdata[7]),
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty[7]),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail[7]),
    .bist_fail_addr (bist_fail_addr[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'h0;

  mcr_output_arbiter u_arbiter (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .request_valid          (request_valid),
    .request_mask           (request_mask),
    .claim_valid            (claim_valid),
    .claim_mask             (claim_mask),
    .grant                  (grant),
    .free_mask              (free_mask),
    .output_stuck           (output_stuck),
    .output_ready_low       (output_ready_low),
    .output_held            (output_held),
    .output_valid           (output_valid),
    .output_full            (output_full),
    .output_filling         (output_filling),
    .output_taken           (output_taken),
    .partition_full         (partition_full),
    .partition_outputs      (partition_outputs),
    .grant_fire             (grant_fire)
  );

  mcr_crossbar u_crossbar (
    .clk                    (clk),
    .rst_n                  (rst_sync_n),
    .scan_en                (scan_en),
    .grant_fire             (grant_fire),
    .request_mask           (request_mask),
    .readout_valid          (readout_valid),
    .readout_first          (readout_first),
    .readout_data           (readout_data),
    .readout_ready          (readout_ready),
    .out_valid              (output_valid),
    .out_first              (output_first),
    .out_data               (output_data),
    .out_left               (output_left),
    .output_full            (output_full),
    .output_filling         (output_filling),
    .output_taken           (output_taken),
    .output_stuck           (output_stuck),
    .partition_full         (partition_full),
    .partition_outputs      (partition_outputs)
  );

  mcr_egress u_egress0 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[0]),
    .beat_first   (output_first[0]),
    .beat_data    (output_data[0]),
    .beat_left    (output_left[0]),
    .ready_low    (output_ready_low[0]),
    .beat_held    (output_held[0]),
    .egress_valid (egress0_valid),
    .egress_first (egress0_first),
    .egress_data  (egress0_data),
    .egress_ready (egress0_ready)
  );

  mcr_egress u_egress1 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[1]),
    .beat_first   (output_first[1]),
    .beat_data    (output_data[1]),
    .beat_left    (output_left[1]),
    .ready_low    (output_ready_low[1]),
    .beat_held    (output_held[1]),
    .egress_valid (egress1_valid),
    .egress_first (egress1_first),
    .egress_data  (egress1_data),
    .egress_ready (egress1_ready)
  );

  mcr_egress u_egress2 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[2]),
    .beat_first   (output_first[2]),
    .beat_data    (output_data[2]),
    .beat_left    (output_left[2]),
    .ready_low    (output_ready_low[2]),
    .beat_held    (output_held[2]),
    .egress_valid (egress2_valid),
    .egress_first (egress2_first),
    .egress_data  (egress2_data),
    .egress_ready (egress2_ready)
  );

  mcr_egress u_egress3 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[3]),
    .beat_first   (output_first[3]),
    .beat_data    (output_data[3]),
    .beat_left    (output_left[3]),
    .ready_low    (output_ready_low[3]),
    .beat_held    (output_held[3]),
    .egress_valid (egress3_valid),
    .egress_first (egress3_first),
    .egress_data  (egress3_data),
    .egress_ready (egress3_ready)
  );

  mcr_egress u_egress4 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[4]),
    .beat_first   (output_first[4]),
    .beat_data    (output_data[4]),
    .beat_left    (output_left[4]),
    .ready_low    (output_ready_low[4]),
    .beat_held    (output_held[4]),
    .egress_valid (egress4_valid),
    .egress_first (egress4_first),
    .egress_data  (egress4_data),
    .egress_ready (egress4_ready)
  );

  mcr_egress u_egress5 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[5]),
    .beat_first   (output_first[5]),
    .beat_data    (output_data[5]),
    .beat_left    (output_left[5]),
    .ready_low    (output_ready_low[5]),
    .beat_held    (output_held[5]),
    .egress_valid (egress5_valid),
    .egress_first (egress5_first),
    .egress_data  (egress5_data),
    .egress_ready (egress5_ready)
  );

  mcr_egress u_egress6 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[6]),
    .beat_first   (output_first[6]),
    .beat_data    (output_data[6]),
    .beat_left    (output_left[6]),
    .ready_low    (output_ready_low[6]),
    .beat_held    (output_held[6]),
    .egress_valid (egress6_valid),
    .egress_first (egress6_first),
    .egress_data  (egress6_data),
    .egress_ready (egress6_ready)
  );

  mcr_egress u_egress7 (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .beat_valid   (output_valid[7]),
    .beat_first   (output_first[7]),
    .beat_data    (output_data[7]),
    .beat_left    (output_left[7]),
    .ready_low    (output_ready_low[7]),
    .beat_held    (output_held[7]),
    .egress_valid (egress7_valid),
    .egress_first (egress7_first),
    .egress_data  (egress7_data),
    .egress_ready (egress7_ready)
  );

  mcr_ahb_slave u_ahb_slave (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .config_request (config_request),
    .config_write   (config_request_write),
    .config_addr    (config_request_addr),
    .config_wdata   (config_request_wdata),
    .config_done    (config_response_done),
    .config_rdata   (config_response_rdata),
    .bist_start     (ahb_bist_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_refused   (bist_refused),
    .bist_held      (bist_held),
    .bist_source    (bist_source),
    .drop_mode      (drop_mode),
    .result_fail    (result_fail),
    .result_addr    (result_addr)
  );

  mcr_config_bus u_config_bus (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .request        (config_request),
    .request_write  (config_request_write),
    .request_addr   (config_request_addr),
    .request_wdata  (config_request_wdata),
    .response_done  (config_response_done),
    .response_rdata (config_response_rdata),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done),
    .config_rdata   (config_rdata)
  );

  mcr_bist_sequencer u_bist_sequencer (
    .clk               (clk),
    .rst_n             (rst_sync_n),
    .ahb_start         (ahb_bist_start),
    .tap_request       (tap_bist_request),
    .tap_status        (tap_bist_status),
    .tap_status_toggle (tap_bist_status_toggle),
    .tap_status_taken  (tap_bist_status_taken),
    .busy              (bist_busy),
    .done              (bist_done),
    .pass              (bist_pass),
    .refused           (bist_refused),
    .held              (bist_held),
    .source            (bist_source),
    .drop_mode         (drop_mode),
    .bist_drop         (bist_drop),
    .bist_mode         (bist_mode),
    .bist_clear        (bist_clear),
    .bist_valid        (bist_valid),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_empty        (bist_empty),
    .bist_fail         (bist_fail),
    .bist_fail_addr    (bist_fail_addr),
    .result_fail       (result_fail),
    .result_addr       (result_addr)
  );

  mcr_tap u_tap (
    .tck                (tck),
    .trst_n             (trst_n),
    .fabric_rst_n       (rst_n),
    .test_mode          (test_mode),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .bist_request       (tap_bist_request),
    .bist_status        (tap_bist_status),
    .bist_status_toggle (tap_bist_status_toggle),
    .bist_status_taken  (tap_bist_status_taken),
    .bist_done          (bist_done),
    .result_fail        (result_fail),
    .result_addr        (result_addr)
  );

endmodule
