`timescale 1ns/1ps

package mcr_bench_pkg;

  localparam int LINKS = 8;
  localparam int PORTS = 8;
  localparam int SLOTS = 128;
  localparam int MACROS = 48;
  localparam int FIRST_CREDIT_EDGE = 280;
  localparam int LAST_INITIAL_CREDIT_EDGE = 407;
  localparam int LATENCY_LIMIT = 16;
  localparam int BIST_CYCLE_LIMIT = 3000;
  localparam int RESULT_HOLD_CYCLES = 64;
  localparam int TABLE_ACCESS_LIMIT = 24;
  localparam int CLAIM_WAIT_LIMIT = 1000;
  localparam int CLAIMED_CELL_LIMIT = 100;
  localparam int CLAIM_EDGE = 70;
  localparam int PICK_TO_EGRESS_EDGES = 9;
  localparam int BLOCKED_CLAIM_LIMIT = 40;
  localparam int CLASSES = 40;
  localparam logic [31:0] IDCODE_VALUE = 32'h14D43001;

  // register map
  localparam logic [15:0] UNIT_STATUS = 16'h2000;
  localparam logic [15:0] BIST_CTRL = 16'h2004;
  localparam logic [15:0] BIST_STATUS = 16'h2008;
  localparam logic [15:0] BIST_FAIL_LO = 16'h2010;
  localparam logic [15:0] BIST_FAIL_HI = 16'h2014;
  localparam logic [15:0] BIST_RESULT_BASE = 16'h2100;
  localparam logic [15:0] DROP_COUNT_BASE = 16'h2200;
  localparam logic [15:0] PROTOCOL_ERRORS_BASE = 16'h2240;

  // status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_PASS = 2;
  localparam int STATUS_REFUSED = 3;
  localparam int STATUS_HELD = 4;
  localparam int STATUS_SOURCE = 5;
  localparam int STATUS_WAITING = 6;
  localparam int STATUS_ACCEPTED = 7;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BIST_RESULT = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // ingress protocol faults a link can be told to make
  localparam int FAULT_NONE = 0;
  localparam int FAULT_GAP = 1;
  localparam int FAULT_EARLY_FIRST = 2;
  localparam int FAULT_STRAY_BEAT = 3;
  localparam int FAULT_NO_CREDIT = 4;

  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // Every beat carries its cell number, link and beat index, so a beat that
  // reaches the wrong port or arrives out of place is recognized at once.
  function automatic logic [127:0] beat_data(input int id, input int link, input int beat, input logic [9:0] group);
    logic [127:0] data;
    logic [31:0] seed;
    logic [31:0] filler;
    seed = mix(id * 4 + beat + 32'h5bd1e995);
    data[127:96] = mix(seed ^ 32'h1);
    data[95:64] = mix(seed ^ 32'h2);
    filler = mix(seed ^ 32'h3);
    data[63:48] = filler[15:0];
    data[47:16] = id;
    data[15] = 1'b1;
    data[14:12] = link[2:0];
    data[11:10] = beat[1:0];
    filler = mix(seed ^ 32'h4);
    data[9:0] = (beat == 0) ? group : filler[9:0];
    return data;
  endfunction

  // fanout class of a bitmap, as the header hashes it
  localparam logic [7:0] HASH_COLUMN [8] = '{8'ha3, 8'hb1, 8'hf6, 8'h3a, 8'h95, 8'h78, 8'h4a, 8'hc2};

  function automatic int fanout_class(input logic [7:0] bitmap);
    logic [7:0] mixed;
    mixed = 8'h0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (bitmap[bit_index]) mixed = mixed ^ HASH_COLUMN[bit_index];
    end
    return (int'(mixed) * CLASSES) >> 8;
  endfunction

  function automatic int count_ones(input logic [7:0] mask);
    int total;
    total = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      total += int'(mask[bit_index]);
    end
    return total;
  endfunction

endpackage
