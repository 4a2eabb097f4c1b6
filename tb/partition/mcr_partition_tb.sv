`timescale 1ns/1ps

// Bench of one replication partition at its own pins
//
// The bench stands in for the spine around the partition: it writes the group table over the config port, sends
// cells on the ingress link within its credits, grants requests as the output arbiter would (free_mask all ones,
// grant one cycle after a request when grants are open), and takes every read-out beat. It holds the claim pins to
// the specification (Scheduler): a class whose head waits in the request register claims nothing however long it
// waits, and a head that waits in its class for the claim age claims its own bitmap. The top's bench cannot see
// these pins, because a blocked partition's claim does not reach the top's ports.
//
// +test=claim, +period_ns=N
module mcr_partition_tb;

  // pins
  logic         clk;
  logic         rst_n;
  logic         ingress_valid;
  logic         ingress_first;
  logic [127:0] ingress_data;
  logic         ingress_credit;
  logic         request_valid;
  logic [7:0]   request_mask;
  logic         claim_valid;
  logic [7:0]   claim_mask;
  logic         grant;
  logic [7:0]   free_mask;
  logic         readout_valid;
  logic         readout_first;
  logic [127:0] readout_data;
  logic         readout_ready;
  logic         config_valid;
  logic         config_write;
  logic [8:0]   config_addr;
  logic [31:0]  config_wdata;
  logic         config_done;
  logic [31:0]  config_rdata;
  logic         bist_empty;
  logic [5:0]   bist_fail;
  logic [47:0]  bist_fail_addr;
  logic [3:0]   scan_out;

  mcr_partition dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ingress_valid  (ingress_valid),
    .ingress_first  (ingress_first),
    .ingress_data   (ingress_data),
    .ingress_credit (ingress_credit),
    .request_valid  (request_valid),
    .request_mask   (request_mask),
    .claim_valid    (claim_valid),
    .claim_mask     (claim_mask),
    .grant          (grant),
    .free_mask      (free_mask),
    .readout_valid  (readout_valid),
    .readout_first  (readout_first),
    .readout_data   (readout_data),
    .readout_ready  (readout_ready),
    .config_valid   (config_valid),
    .config_write   (config_write),
    .config_addr    (config_addr),
    .config_wdata   (config_wdata),
    .config_done    (config_done),
    .config_rdata   (config_rdata),
    .bist_drop      (1'b0),
    .bist_empty     (bist_empty),
    .bist_mode      (1'b0),
    .bist_clear     (1'b0),
    .bist_valid     (1'b0),
    .bist_write     (1'b0),
    .bist_addr      (8'd0),
    .bist_data      (1'b0),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // the age at which a waiting head claims (interface specification, Egress ports, Reservation and progress)
  localparam int CLAIM_AGE = 64;
  // the most cycles from a head's arrival to its claim that the bench allows: the age and the pipeline
  localparam int CLAIM_BOUND = CLAIM_AGE + 16;

  real    period_ns;
  string  test_name;
  int     errors;
  int     cycle;
  int     credits;
  bit     grants_open;
  int     sent;
  int     received;
  int     beat_out;
  logic [127:0] expected [$];
  logic [127:0] current_cell [4];

  // clock and watchdog
  initial begin
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > 100000) begin
      fail("watchdog: still running after 100000 cycles");
      finish_bench();
    end
  end

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // credits, counted at the edges where the partition returns one
  always @(posedge clk) begin
    if (rst_n === 1'b1 && ingress_credit === 1'b1) credits = credits + 1;
  end

  // arbiter: a grant in the cycle after a request is seen, while grants are open
  always @(negedge clk) begin
    grant = grants_open && request_valid === 1'b1 && !grant;
  end

  // read-out: every beat taken, each cell compared with the next one sent, in order
  always @(posedge clk) begin
    if (rst_n === 1'b1 && readout_valid === 1'b1 && readout_ready === 1'b1) begin
      if ((readout_first === 1'b1) != (beat_out == 0)) fail($sformatf("readout_first wrong on beat %0d", beat_out));
      if (expected.size() == 0) begin
        fail("a beat was read out with no cell outstanding");
      end else if (readout_data !== expected[0]) begin
        fail($sformatf("beat %0d of cell %0d: %h, expected %h", beat_out, received, readout_data, expected[0]));
      end
      if (expected.size() != 0) void'(expected.pop_front());
      beat_out = (beat_out + 1) % 4;
      if (beat_out == 0) received = received + 1;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic table_write(input int word, input logic [31:0] value);
    int waited;
    @(negedge clk);
    config_valid = 1'b1;
    config_write = 1'b1;
    config_addr = 9'(word);
    config_wdata = value;
    @(negedge clk);
    config_valid = 1'b0;
    for (waited = 0; waited < 20 && config_done !== 1'b1; waited++) @(negedge clk);
    if (waited == 20) fail($sformatf("table write of word %0d not done in 20 cycles", word));
  endtask

  // one cell of four beats; beat 0 carries the group, the rest is a numbered payload
  task automatic send_cell(input int group);
    int waited;
    for (waited = 0; waited < 1000 && credits == 0; waited++) @(negedge clk);
    if (credits == 0) fail("no credit to send a cell");
    credits = credits - 1;
    for (int beat = 0; beat < 4; beat++) begin
      @(negedge clk);
      ingress_valid = 1'b1;
      ingress_first = beat == 0;
      ingress_data = {32'(sent), 32'(beat), 32'hC1A1_0000 | 32'(beat), 22'd0, 10'(group)};
      current_cell[beat] = ingress_data;
    end
    @(negedge clk);
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    for (int beat = 0; beat < 4; beat++) expected.push_back(current_cell[beat]);
    sent = sent + 1;
  endtask

  task automatic wait_request(input logic [7:0] mask, input string what);
    int waited;
    for (waited = 0; waited < 40 && request_valid !== 1'b1; waited++) @(negedge clk);
    if (request_valid !== 1'b1) fail($sformatf("%s: no request within 40 cycles", what));
    else if (request_mask !== mask) fail($sformatf("%s: request_mask %h, expected %h", what, request_mask, mask));
  endtask

  task automatic drain();
    int waited;
    grants_open = 1'b1;
    for (waited = 0; waited < 500 && received != sent; waited++) @(negedge clk);
    if (received != sent) fail($sformatf("%0d of %0d cells read out after 500 cycles", received, sent));
  endtask

  task automatic test_claim();
    int waited;
    // group g has bitmap g, so that the lone cells below meet every class the partition has
    for (int word = 0; word < 64; word++) begin
      table_write(word, {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)});
    end
    grants_open = 1'b1;
    send_cell(1);
    drain();

    // A cell that waits in the request register well past the claim age claims nothing, and its request stands.
    // Every nonzero bitmap is tried, one cell at a time.
    for (int bitmap = 1; bitmap < 256; bitmap++) begin
      grants_open = 1'b0;
      send_cell(bitmap);
      wait_request(8'(bitmap), $sformatf("lone cell %02h", bitmap));
      for (int count = 0; count < CLAIM_BOUND + 20; count++) begin
        @(negedge clk);
        if (claim_valid !== 1'b0) begin
          fail($sformatf("claim %h while the only cell (%02h) waits in the request register", claim_mask, bitmap));
        end
        if (request_valid !== 1'b1) fail($sformatf("the lone cell's request (%02h) fell with no grant", bitmap));
      end
      drain();
    end

    // A cell of another class behind the waiting request claims its own bitmap once its head has waited the
    // claim age, and no earlier than that, while the request still waits.
    grants_open = 1'b0;
    send_cell(4);
    wait_request(8'h04, "first request");
    send_cell(1);
    for (waited = 0; waited < CLAIM_BOUND && claim_valid !== 1'b1; waited++) @(negedge clk);
    if (claim_valid !== 1'b1) fail($sformatf("no claim %0d cycles after a head began to wait", CLAIM_BOUND));
    else if (claim_mask !== 8'h01) fail($sformatf("claim_mask %h, expected 01", claim_mask));
    else if (waited < CLAIM_AGE - 8) fail($sformatf("claim after %0d cycles, before the claim age", waited));
    if (request_valid !== 1'b1 || request_mask !== 8'h04) fail("the first request did not keep waiting");

    // Both leave in order once grants open; the claim lapses when its class is picked.
    drain();
    wait_cycles(4);
    if (claim_valid !== 1'b0) fail("the claim stands after its cell left");
    if (bist_empty !== 1'b1) fail("the partition is not empty after all cells left");
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    credits = 0;
    sent = 0;
    received = 0;
    beat_out = 0;
    grants_open = 1'b0;
    grant = 1'b0;
    free_mask = 8'hFF;
    readout_ready = 1'b1;
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_data = '0;
    config_valid = 1'b0;
    config_write = 1'b0;
    config_addr = '0;
    config_wdata = '0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "claim";
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    // the table clear ends and the first credits come from edge 280
    while (credits < 8) @(negedge clk);
    case (test_name)
      "claim": test_claim();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
