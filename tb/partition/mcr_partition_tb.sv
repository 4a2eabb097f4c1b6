`timescale 1ns/1ps

module mcr_partition_tb;

  import mcr_bench_pkg::*;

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
  logic         bist_drop;
  logic         bist_empty;
  logic         bist_mode;
  logic         bist_clear;
  logic         bist_valid;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [5:0]   bist_fail;
  logic [47:0]  bist_fail_addr;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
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
    .bist_drop      (bist_drop),
    .bist_empty     (bist_empty),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .bist_valid     (bist_valid),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail),
    .bist_fail_addr (bist_fail_addr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Edges are counted from the first edge at which the partition samples rst_n high, which is edge 2 of the
  // interface specification's count at the top's rst_n.
  localparam int FIRST_CREDIT = FIRST_CREDIT_EDGE - 2;
  localparam int LAST_INITIAL_CREDIT = LAST_INITIAL_CREDIT_EDGE - 2;
  localparam int CLEAR_END = 256;
  localparam int CLAIM_FROM_HEAD = 66;
  localparam int CLAIM_FROM_INGRESS = CLAIM_FROM_HEAD + 4;
  localparam int REQUEST_FROM_INGRESS = 6;
  localparam int READOUT_FROM_GRANT = 4;
  localparam int CONFIG_LIMIT = 4;
  localparam int DRAIN_CYCLES = 64;
  localparam int SPINE_LATENCY = 6;

  // run control
  real         period_ns;
  string       test_name;
  int          seed_value;
  int          errors;
  bit          verbose;
  int          watchdog_cycles;
  logic [63:0] random_state;

  // edge counts, kept at the rising edge and read at the falling edge
  int cycle;
  int since_reset;
  int edges_in_reset;
  int coming;

  // spine outputs as driven for the coming edge
  bit         grant_driven;
  bit         grant_previous;
  logic [7:0] free_driven;

  // knobs set by the sequencer
  bit          hold_reset;
  bit          junk_in_reset;
  bit          link_enable;
  int          link_rate;
  int          link_budget;
  int          link_group_base;
  int          link_group_count;
  int          link_repeat;
  int          link_last_group;
  bit          link_next_group_valid;
  int          link_next_group;
  int          link_fault;
  bit          drop_knob;
  int          grant_percent;
  bit          manual_grant;
  bit          grant_knob;
  logic [7:0]  free_block;
  int          free_flicker;
  int          ready_percent [PORTS];
  int          others_kind;
  int          others_rate;
  int          claim_watch_edge;
  logic [7:0]  claim_watch_mask;
  int          request_watch_edge;
  int          readout_watch_edge;
  bit          empty_watch;

  // group table shadow and expected counters
  logic [31:0] table_word [256];
  int          expected_drops;
  int          expected_protocol_errors;

  // scoreboard
  typedef struct {
    int         group;
    logic [7:0] bitmap;
    bit         kept;
    int         start_edge;
    bit         granted;
    int         grant_edge;
    bit         complete;
  } cell_record_t;

  cell_record_t cells [$];
  int           epoch_first_cell;
  int           outstanding;
  int           pending [256][$];
  int           last_grant_edge [256];
  int           granted_queue [$];
  int           readout_cell;
  int           readout_beat;
  int           readout_beats;
  int           grants_seen;
  int           withdrawals;
  int           claims_seen;
  int           last_activity_edge;
  int           last_start_edge;
  int           worst_latency;

  // previous edge, for the hold and rise checks
  bit           previous_live;
  bit           previous_request;
  logic [7:0]   previous_request_mask;
  bit           request_expected;
  bit           request_expected_valid;
  int           request_rise_edge;
  int           claim_rise_edge;
  logic [7:0]   request_rise_mask;
  logic [7:0]   previous_free;
  bit           previous_claim;
  logic [7:0]   previous_claim_mask;
  bit           previous_readout;
  bit           previous_readout_ready;
  bit           previous_readout_first;
  logic [127:0] previous_readout_data;

  // link
  int credits;
  int credit_floor;
  int link_beat;
  int link_cell;
  int link_sent;

  // configuration port
  bit          config_request;
  bit          config_busy;
  bit          config_request_write;
  int          config_request_address;
  logic [31:0] config_request_data;
  logic [31:0] config_result;
  int          config_valid_edge;
  int          config_done_edge;

  // BIST collar pins, as the sequencer's spine stage drives them
  bit          bist_abort;
  bit          bist_drop_knob;
  bit          bist_mode_knob;
  bit          bist_clear_knob;
  bit          bist_valid_knob;
  bit          bist_write_knob;
  logic [7:0]  bist_addr_knob;
  bit          bist_data_knob;

  // A spine of the testbench's own: the specification's output arbiter, a crossbar with a pass queue per partition
  // and an owner queue per output, each three passes deep, the read-out landing registers and the egress ports. This
  // crossbar counts no credits and parks no pass, so it is not the top's crossbar of the specification; the
  // partition is held to its boundary rules (interface specification, Partition boundary) whichever spine drives
  // it. Partition 0 is the DUT and partitions 1 to 7 stand in for the others.
  bit          spine_grant [LINKS];
  logic [7:0]  spine_free [LINKS];
  bit          spine_ready;
  int          spine_priority;
  int          landing;
  logic [7:0]  pass_mask [256];
  int          pass_left [256];
  int          pass_start [256];
  int          next_pass;
  int          owner_queue [PORTS][$];
  int          pass_queue [LINKS][$];
  int          stuck_count [PORTS];
  bit          stuck_seen [PORTS];
  int          stall_count [PORTS];
  bit          ready_low_pins [PORTS];
  bit          ready_low_seen [PORTS];
  bit          port_ready [PORTS];
  int          port_beats [PORTS];

  // the other seven partitions
  localparam int OTHER_HEADS = 16;
  localparam int HEAD_EMPTY = 0;
  localparam int HEAD_WAITING = 1;
  localparam int HEAD_PICKED = 2;
  bit          other_valid [LINKS];
  logic [7:0]  other_mask [LINKS];
  int          other_head;
  logic [7:0]  other_heads [LINKS][OTHER_HEADS];
  int          other_head_state [LINKS][OTHER_HEADS];
  int          other_age [LINKS][OTHER_HEADS];
  int          other_pick [LINKS];
  bit          other_claim_valid [LINKS];
  int          other_claim [LINKS];
  int          other_backlog [LINKS];
  int          other_granted;

  // clock and watchdog
  initial begin
    period_ns = 1.176;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b1) begin
      since_reset = since_reset + 1;
      edges_in_reset = 0;
    end else begin
      since_reset = -1;
      edges_in_reset = edges_in_reset + 1;
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: still running after %0d cycles", watchdog_cycles));
      finish_bench();
    end
  end

  // reporting
  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR cycle %0d edge %0d: %s", cycle + 1, since_reset + 1, message);
    if (errors == 40) $display("ERROR further errors not printed");
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int random_below(input int limit);
    logic [63:0] x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    if (limit <= 1) return 0;
    return int'(x[62:31] % limit);
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100) return 1'b1;
    if (percent <= 0) return 1'b0;
    return random_below(100) < percent;
  endfunction

  function automatic logic [7:0] four_outputs();
    logic [7:0] mask;
    mask = 8'h0;
    while (count_ones(mask) < 4) mask[random_below(8)] = 1'b1;
    return mask;
  endfunction

  function automatic logic [7:0] any_bitmap();
    case (random_below(4))
      0: return 8'(1 << random_below(8));
      1: return four_outputs();
      2: return 8'(random_below(255) + 1);
      default: return 8'(1 << random_below(8)) | 8'(1 << random_below(8));
    endcase
  endfunction

  function automatic logic [7:0] shadow_bitmap(input int group);
    logic [31:0] word;
    word = table_word[(group / 4) % 256];
    return word[8 * (group % 4) +: 8];
  endfunction

  // scoreboard
  function automatic int new_cell(input int group, input bit cut_short);
    cell_record_t record;
    record.group = group;
    record.kept = !cut_short && !drop_knob && !bist_drop_knob;
    record.bitmap = record.kept ? shadow_bitmap(group) : 8'h0;
    record.start_edge = coming;
    record.granted = 1'b0;
    record.grant_edge = 0;
    record.complete = 1'b0;
    if (record.bitmap == 8'h0) begin
      expected_drops = expected_drops + 1;
    end else begin
      outstanding = outstanding + 1;
      pending[record.bitmap].push_back(cells.size());
    end
    cells.push_back(record);
    return cells.size() - 1;
  endfunction

  // a cell cut short by a protocol error is dropped whatever its bitmap
  function automatic void cut_short_cell(input int id);
    if (cells[id].bitmap != 8'h0) begin
      outstanding = outstanding - 1;
      void'(pending[cells[id].bitmap].pop_back());
      expected_drops = expected_drops + 1;
    end
    cells[id].bitmap = 8'h0;
  endfunction

  // a fabric reset discards every cell held and every credit owed
  function automatic void flush_partition();
    epoch_first_cell = cells.size();
    outstanding = 0;
    for (int bitmap = 0; bitmap < 256; bitmap++) begin
      pending[bitmap].delete();
      last_grant_edge[bitmap] = -1000;
    end
    granted_queue.delete();
    readout_beat = 0;
    credits = 0;
    link_beat = -1;
    expected_drops = 0;
    expected_protocol_errors = 0;
    for (int word = 0; word < 256; word++) table_word[word] = 32'h0;
    previous_live = 1'b0;
    previous_request = 1'b0;
    previous_claim = 1'b0;
    previous_readout = 1'b0;
    request_expected_valid = 1'b0;
    request_rise_edge = -1000;
    claim_rise_edge = -1000;
    request_rise_mask = 8'h0;
    claim_watch_edge = -1;
    request_watch_edge = -1;
    readout_watch_edge = -1;
    config_busy = 1'b0;
    config_request = 1'b0;
    spine_reset();
  endfunction

  // spine
  function automatic void spine_reset();
    for (int partition = 0; partition < LINKS; partition++) begin
      spine_grant[partition] = 1'b0;
      spine_free[partition] = 8'h0;
      pass_queue[partition].delete();
      other_valid[partition] = 1'b0;
      other_backlog[partition] = 0;
      other_pick[partition] = 0;
      other_claim[partition] = 0;
      other_claim_valid[partition] = 1'b0;
      for (int head = 0; head < OTHER_HEADS; head++) other_head_state[partition][head] = HEAD_EMPTY;
    end
    for (int port = 0; port < PORTS; port++) begin
      owner_queue[port].delete();
      stuck_count[port] = 0;
      stuck_seen[port] = 1'b0;
      stall_count[port] = 0;
      ready_low_pins[port] = 1'b0;
      ready_low_seen[port] = 1'b0;
    end
    spine_ready = 1'b1;
    spine_priority = 0;
    landing = 0;
  endfunction

  function automatic logic [7:0] other_bitmap(input int partition);
    case (others_kind)
      1: return 8'(1 << partition);
      2: return four_outputs();
      default: return any_bitmap();
    endcase
  endfunction

  // other partitions: class heads, picks, withdrawals and aged claims
  function automatic void others_edge();
    for (int partition = 1; partition < LINKS; partition++) begin
      if (others_kind != 0 && other_backlog[partition] < SLOTS && chance(others_rate)) begin
        other_backlog[partition] = other_backlog[partition] + 1;
      end
      for (int head = 0; head < OTHER_HEADS; head++) begin
        if (other_head_state[partition][head] == HEAD_EMPTY && other_backlog[partition] > 0) begin
          other_head_state[partition][head] = HEAD_WAITING;
          other_heads[partition][head] = other_bitmap(partition);
          other_age[partition][head] = 0;
          other_backlog[partition] = other_backlog[partition] - 1;
        end else if (other_head_state[partition][head] != HEAD_EMPTY) begin
          other_age[partition][head] = other_age[partition][head] + 1;
        end
      end
      if (spine_grant[partition]) begin
        other_valid[partition] = 1'b0;
        other_head_state[partition][other_pick[partition]] = HEAD_EMPTY;
      end else if (other_valid[partition]) begin
        if ((other_mask[partition] & ~spine_free[partition]) != 8'h0) begin
          other_valid[partition] = 1'b0;
          other_head_state[partition][other_pick[partition]] = HEAD_WAITING;
        end
      end else begin
        for (int step = 0; step < OTHER_HEADS; step++) begin
          int head;
          head = (other_head + step) % OTHER_HEADS;
          if (other_claim_valid[partition]) head = (other_claim[partition] + step) % OTHER_HEADS;
          if (other_head_state[partition][head] == HEAD_WAITING &&
              (other_heads[partition][head] & ~spine_free[partition]) == 8'h0) begin
            other_valid[partition] = 1'b1;
            other_mask[partition] = other_heads[partition][head];
            other_pick[partition] = head;
            other_head_state[partition][head] = HEAD_PICKED;
            break;
          end
        end
      end
      if (other_claim_valid[partition] && other_head_state[partition][other_claim[partition]] == HEAD_EMPTY) begin
        other_claim_valid[partition] = 1'b0;
      end
      if (!other_claim_valid[partition]) begin
        for (int head = 0; head < OTHER_HEADS; head++) begin
          if (other_head_state[partition][head] == HEAD_WAITING && other_age[partition][head] >= CLAIM_FROM_HEAD) begin
            other_claim_valid[partition] = 1'b1;
            other_claim[partition] = head;
            break;
          end
        end
      end
    end
    other_head = (other_head + 1) % OTHER_HEADS;
  endfunction

  function automatic void queue_pass(input int partition, input logic [7:0] mask);
    pass_mask[next_pass] = mask;
    pass_left[next_pass] = 4;
    pass_start[next_pass] = coming + SPINE_LATENCY;
    pass_queue[partition].push_back(next_pass);
    for (int port = 0; port < PORTS; port++) begin
      if (mask[port]) owner_queue[port].push_back(next_pass);
    end
    next_pass = (next_pass + 1) % 256;
    if (partition != 0) other_granted = other_granted + 1;
  endfunction

  // one edge of the arbiter and crossbar, from the values that edge samples
  function automatic void spine_edge(input bit transfer);
    bit         requesting [LINKS];
    logic [7:0] requested [LINKS];
    bit         claiming [LINKS];
    logic [7:0] claimed [LINKS];
    bit         blocked [LINKS];
    bit         waiting [LINKS];
    bit         live [LINKS];
    bit         eligible [LINKS];
    bit         granted [LINKS];
    logic [7:0] sent_free [LINKS];
    logic [7:0] full;
    logic [7:0] filling;
    logic [7:0] taken;
    logic [7:0] short_full;
    logic [7:0] fill_risk;
    logic [7:0] stalled;
    logic [7:0] ready_low;
    logic [7:0] stuck;
    logic [7:0] reserved;
    logic [7:0] wanted;
    logic [7:0] moved;
    logic [7:0] outputs;
    int         reserver;
    int         first_waiting;

    for (int partition = 0; partition < LINKS; partition++) begin
      if (partition == 0) begin
        requesting[0] = request_valid === 1'b1;
        requested[0] = request_mask;
        claiming[0] = claim_valid === 1'b1;
        claimed[0] = claim_mask;
        sent_free[0] = free_driven;
      end else begin
        requesting[partition] = other_valid[partition];
        requested[partition] = other_mask[partition];
        claiming[partition] = other_claim_valid[partition];
        claimed[partition] = other_heads[partition][other_claim[partition]];
        sent_free[partition] = spine_free[partition];
      end
    end

    // The port's ready and stuck flags reach the arbiter two edges late, through the port's register and the
    // arbiter's own.
    for (int port = 0; port < PORTS; port++) begin
      full[port] = owner_queue[port].size() >= 3;
      filling[port] = owner_queue[port].size() >= 2;
      taken[port] = owner_queue[port].size() >= 1;
      ready_low[port] = ready_low_seen[port];
      stuck[port] = stuck_seen[port];
      stalled[port] = stall_count[port] >= 4 && taken[port];
      stall_count[port] = ready_low[port] ? stall_count[port] + 1 : 0;
    end
    short_full = ready_low & filling;
    fill_risk = filling | (ready_low & taken);
    for (int partition = 0; partition < LINKS; partition++) begin
      outputs = 8'h0;
      for (int index = 0; index < pass_queue[partition].size(); index++) outputs = outputs | pass_mask[pass_queue[partition][index]];
      blocked[partition] = pass_queue[partition].size() >= 3 || (outputs & ready_low) != 8'h0;
      waiting[partition] = requesting[partition] && !(partition == 0 ? grant_driven : spine_grant[partition]) &&
                           (requested[partition] & ~sent_free[partition]) == 8'h0 && !blocked[partition];
      live[partition] = claiming[partition] && !blocked[partition] && (claimed[partition] & stuck) == 8'h0;
    end

    // reservation, grants and the pointer
    reserver = -1;
    first_waiting = -1;
    for (int step = 0; step < LINKS; step++) begin
      int partition;
      partition = (spine_priority + step) % LINKS;
      if (reserver < 0 && (waiting[partition] || live[partition])) reserver = partition;
      if (first_waiting < 0 && waiting[partition]) first_waiting = partition;
    end
    reserved = 8'h0;
    if (reserver >= 0) begin
      reserved = (waiting[reserver] ? requested[reserver] : 8'h0) | (live[reserver] ? claimed[reserver] : 8'h0);
    end
    wanted = 8'h0;
    for (int step = 0; step < LINKS; step++) begin
      int partition;
      partition = (spine_priority + step) % LINKS;
      eligible[partition] = waiting[partition] && (requested[partition] & (full | short_full | stalled)) == 8'h0 &&
                            (partition == reserver || (requested[partition] & reserved) == 8'h0);
      granted[partition] = eligible[partition] && (requested[partition] & wanted) == 8'h0;
      if (partition == 0 && (manual_grant || !chance(grant_percent))) granted[0] = 1'b0;
      if (eligible[partition]) wanted = wanted | requested[partition];
    end

    // free masks for the next cycle
    wanted = 8'h0;
    for (int step = 0; step < LINKS; step++) begin
      int partition;
      logic [7:0] others_waiting;
      partition = (spine_priority + step) % LINKS;
      others_waiting = 8'h0;
      for (int other = 0; other < LINKS; other++) begin
        if (other != partition && waiting[other]) others_waiting = others_waiting | requested[other];
      end
      spine_free[partition] = ~(full | short_full | stalled | (others_waiting & fill_risk) | wanted |
                                ((reserver >= 0 && reserver != partition) ? reserved : 8'h0));
      if (waiting[partition]) wanted = wanted | requested[partition];
    end
    if (first_waiting >= 0 && granted[first_waiting]) spine_priority = (first_waiting + 1) % LINKS;
    if (verbose && requesting[0]) begin
      $display("  spine: waiting %b blocked %b granted %b reserver %0d reserved %02h full %02h", waiting[0], blocked[0],
               granted[0], reserver, reserved, full | short_full | stalled);
    end

    // beats leave the head registers
    moved = 8'h0;
    for (int partition = 0; partition < LINKS; partition++) begin
      int pass;
      bit go;
      if (pass_queue[partition].size() == 0) continue;
      pass = pass_queue[partition][0];
      go = partition == 0 ? landing > 0 : coming >= pass_start[pass];
      for (int port = 0; port < PORTS; port++) begin
        if (pass_mask[pass][port] && !(owner_queue[port].size() != 0 && owner_queue[port][0] == pass && port_ready[port])) begin
          go = 1'b0;
        end
      end
      if (!go) continue;
      moved = moved | pass_mask[pass];
      if (partition == 0) landing = landing - 1;
      pass_left[pass] = pass_left[pass] - 1;
      for (int port = 0; port < PORTS; port++) begin
        if (pass_mask[pass][port]) port_beats[port] = port_beats[port] + 1;
      end
      if (pass_left[pass] == 0) begin
        void'(pass_queue[partition].pop_front());
        for (int port = 0; port < PORTS; port++) begin
          if (pass_mask[pass][port]) void'(owner_queue[port].pop_front());
        end
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (owner_queue[port].size() != 0 && !moved[port]) stuck_count[port] = stuck_count[port] + 1;
      else stuck_count[port] = 0;
    end
    if (transfer) landing = landing + 1;
    if (landing > 2) fail("a read-out beat arrived with both landing registers full");

    // new passes
    for (int partition = 0; partition < LINKS; partition++) begin
      if (granted[partition]) queue_pass(partition, requested[partition]);
    end
    for (int port = 0; port < PORTS; port++) begin
      ready_low_seen[port] = ready_low_pins[port];
      ready_low_pins[port] = !port_ready[port];
      stuck_seen[port] = stuck_count[port] >= 16;
    end
    for (int partition = 0; partition < LINKS; partition++) spine_grant[partition] = granted[partition];
    spine_ready = landing < 2;
    others_edge();
  endfunction

  // one link for the coming edge
  task automatic link_step(input bit live);
    int id;
    int group;
    bit start;
    bit cut_short;
    bit no_credit;
    if (!live) begin
      credits = 0;
      link_beat = -1;
      if (junk_in_reset && chance(50)) begin
        ingress_valid <= 1'b1;
        ingress_first <= chance(30);
        ingress_data <= {4{32'(random_below(32'h7fffffff))}};
      end else begin
        ingress_valid <= 1'b0;
        ingress_first <= 1'b0;
      end
      return;
    end

    // a cell in transfer
    cut_short = 1'b0;
    if (link_beat >= 0) begin
      id = link_cell;
      if (link_beat == 2 && link_fault == FAULT_GAP) begin
        link_fault = FAULT_NONE;
        expected_protocol_errors = expected_protocol_errors + 1;
        cut_short_cell(id);
        ingress_valid <= 1'b0;
        ingress_first <= 1'b0;
        link_beat = -1;
        return;
      end
      if (link_beat == 2 && link_fault == FAULT_EARLY_FIRST) begin
        link_fault = FAULT_NONE;
        expected_protocol_errors = expected_protocol_errors + 1;
        cut_short_cell(id);
        link_beat = -1;
        cut_short = 1'b1;
      end else begin
        ingress_valid <= 1'b1;
        ingress_first <= 1'b0;
        ingress_data <= beat_data(id, 0, link_beat, 10'(cells[id].group));
        link_beat = (link_beat == 3) ? -1 : link_beat + 1;
        return;
      end
    end

    // stray beat outside a cell
    if (link_fault == FAULT_STRAY_BEAT) begin
      link_fault = FAULT_NONE;
      expected_protocol_errors = expected_protocol_errors + 1;
      ingress_valid <= 1'b1;
      ingress_first <= 1'b0;
      ingress_data <= 128'h0;
      return;
    end

    // a new cell
    no_credit = link_fault == FAULT_NO_CREDIT && credits == 0;
    start = cut_short || no_credit;
    if (!start && link_enable && link_budget != 0 && credits > 0) begin
      if (!(link_fault == FAULT_EARLY_FIRST && credits < 2)) start = chance(link_rate);
    end
    if (!start) begin
      ingress_valid <= 1'b0;
      ingress_first <= 1'b0;
      return;
    end
    if (link_next_group_valid) begin
      group = link_next_group;
      link_next_group_valid = 1'b0;
    end else if (link_last_group >= link_group_base && link_last_group < link_group_base + link_group_count &&
                 chance(link_repeat)) begin
      group = link_last_group;
    end else begin
      group = link_group_base + random_below(link_group_count);
    end
    link_last_group = group;
    if (no_credit) begin
      link_fault = FAULT_NONE;
      expected_protocol_errors = expected_protocol_errors + 1;
      id = new_cell(group, 1'b1);
    end else begin
      id = new_cell(group, link_fault == FAULT_GAP || link_fault == FAULT_EARLY_FIRST);
      credits = credits - 1;
      if (link_budget > 0) link_budget = link_budget - 1;
    end
    last_activity_edge = coming;
    last_start_edge = coming;
    link_sent = link_sent + 1;
    link_cell = id;
    ingress_valid <= 1'b1;
    ingress_first <= 1'b1;
    ingress_data <= beat_data(id, 0, 0, 10'(group));
    link_beat = 1;
  endtask

  // grants
  function automatic void record_grant();
    int id;
    grants_seen = grants_seen + 1;
    if (pending[request_mask].size() == 0) begin
      fail($sformatf("grant of request_mask %02h with no cell of that bitmap waiting", request_mask));
      return;
    end
    id = pending[request_mask].pop_front();
    cells[id].granted = 1'b1;
    cells[id].grant_edge = coming;
    last_grant_edge[request_mask] = coming;
    granted_queue.push_back(id);
  endfunction

  // read-out beats
  function automatic void readout_transfer();
    int id;
    readout_beats = readout_beats + 1;
    last_activity_edge = coming;
    if ((readout_first === 1'b1) != (readout_beat == 0)) begin
      fail($sformatf("readout_first %b on beat %0d", readout_first, readout_beat));
    end
    if (readout_beat == 0) begin
      if (granted_queue.size() == 0) begin
        fail($sformatf("a read-out beat with no granted cell (data %h)", readout_data));
        return;
      end
      readout_cell = granted_queue.pop_front();
      if (readout_watch_edge >= 0) begin
        if (coming != readout_watch_edge) begin
          fail($sformatf("first read-out beat of cell %0d at edge %0d, expected %0d", readout_cell, coming,
                         readout_watch_edge));
        end
        readout_watch_edge = -1;
      end
    end
    id = readout_cell;
    if (readout_data !== beat_data(id, 0, readout_beat, 10'(cells[id].group))) begin
      fail($sformatf("read-out beat %0d of cell %0d (bitmap %02h): %h, sent %h", readout_beat, id, cells[id].bitmap,
                     readout_data, beat_data(id, 0, readout_beat, 10'(cells[id].group))));
    end
    readout_beat = (readout_beat + 1) % 4;
    if (readout_beat == 0) begin
      cells[id].complete = 1'b1;
      outstanding = outstanding - 1;
    end
  endfunction

  // request register
  function automatic void check_request();
    bit now;
    now = request_valid === 1'b1;
    if (request_valid !== 1'b0 && request_valid !== 1'b1) fail("request_valid unknown");
    if (request_expected_valid) begin
      if (now != request_expected) begin
        fail($sformatf("request_valid %b, expected %b after the last edge's grant and free mask", now, request_expected));
      end else if (now && request_mask !== previous_request_mask) begin
        fail($sformatf("request_mask changed from %02h to %02h while the request waited", previous_request_mask,
                       request_mask));
      end
      if (!now && !request_expected && !grant_previous) withdrawals = withdrawals + 1;
    end
    if (now && !previous_request) begin
      request_rise_edge = coming;
      request_rise_mask = request_mask;
      if ((request_mask & ~previous_free) != 8'h0) begin
        fail($sformatf("request_mask %02h picked outside free_mask %02h", request_mask, previous_free));
      end
      if (request_mask === 8'h0 || pending[request_mask].size() == 0) begin
        fail($sformatf("request_mask %02h is the bitmap of no waiting cell", request_mask));
      end else if (coming < cells[pending[request_mask][0]].start_edge + REQUEST_FROM_INGRESS) begin
        fail($sformatf("request for cell %0d at edge %0d, %0d edges after its beat 0", pending[request_mask][0], coming,
                       coming - cells[pending[request_mask][0]].start_edge));
      end
      if (request_watch_edge >= 0) begin
        if (coming != request_watch_edge) fail($sformatf("request at edge %0d, expected %0d", coming, request_watch_edge));
        request_watch_edge = -1;
      end
    end
    if (grant_driven && !now) fail("grant while no request is valid");
    if (grant_driven && now) record_grant();
    request_expected_valid = now;
    request_expected = now && !grant_driven && (request_mask & ~free_driven) == 8'h0;
  endfunction

  // claims
  function automatic void check_claim();
    bit now;
    int id;
    int head_edge;
    now = claim_valid === 1'b1;
    if (verbose && (now != previous_claim || request_valid !== previous_request || grant_driven)) begin
      $display("edge %0d: request %b %02h claim %b %02h grant %b free %02h", coming, request_valid, request_mask,
               claim_valid, claim_mask, grant_driven, free_driven);
    end
    if (claim_valid !== 1'b0 && claim_valid !== 1'b1) fail("claim_valid unknown");
    if (now && !previous_claim) begin
      claims_seen = claims_seen + 1;
      if (claim_mask === 8'h0 || pending[claim_mask].size() == 0) begin
        fail($sformatf("claim_mask %02h is the bitmap of no waiting cell", claim_mask));
      end else begin
        id = pending[claim_mask][0];
        head_edge = cells[id].start_edge + 4;
        if (last_grant_edge[claim_mask] > head_edge) head_edge = last_grant_edge[claim_mask];
        if (coming - head_edge < CLAIM_FROM_HEAD) begin
          fail($sformatf("claim %02h at edge %0d, %0d edges after its cell %0d could have become head", claim_mask, coming,
                         coming - head_edge, id));
        end
      end
    end
    if (now && previous_claim && claim_mask !== previous_claim_mask) begin
      fail($sformatf("claim_mask changed from %02h to %02h while the claim stood", previous_claim_mask, claim_mask));
    end
    if (now && !previous_claim) claim_rise_edge = coming;
    if (!now && previous_claim && coming - last_grant_edge[previous_claim_mask] != 1) begin
      fail($sformatf("claim %02h fell without its class being granted", previous_claim_mask));
    end
    if (now && request_valid === 1'b1 && claim_mask === request_mask && claim_rise_edge > request_rise_edge) begin
      fail($sformatf("claim %02h raised for the cell waiting in the request register", claim_mask));
    end
    if (claim_watch_edge >= 0) begin
      if (coming < claim_watch_edge && now) begin
        fail($sformatf("claim %02h at edge %0d, before edge %0d", claim_mask, coming, claim_watch_edge));
        claim_watch_edge = -1;
      end else if (coming == claim_watch_edge) begin
        if (!now || claim_mask !== claim_watch_mask) begin
          fail($sformatf("claim_valid %b claim_mask %02h at edge %0d, expected claim %02h", claim_valid, claim_mask, coming,
                         claim_watch_mask));
        end
        claim_watch_edge = -1;
      end
    end
  endfunction

  // Everything at the pins happens at the falling edge of clk: outputs are read there as the coming rising edge
  // will sample them, and inputs are driven there for that edge.
  always @(negedge clk) begin : cycle_step
    bit reset_next;
    bit live;
    bit transfer;
    bit ready_now;
    logic [7:0] free_next;
    reset_next = hold_reset;
    rst_n <= !reset_next;
    if (reset_next && rst_n === 1'b1) flush_partition();
    live = (rst_n === 1'b1) && !reset_next;
    coming = reset_next ? -1 : since_reset + 1;

    // the spine's registers for the coming edge
    for (int port = 0; port < PORTS; port++) port_ready[port] = chance(ready_percent[port]);
    free_next = spine_free[0] & ~free_block;
    if (free_flicker > 0 && chance(free_flicker)) free_next[random_below(8)] = 1'b0;
    if (!live) free_next = 8'h0;
    free_mask <= free_next;
    grant_previous = grant === 1'b1;
    if (manual_grant) begin
      grant_driven = live && grant_knob;
      if (live && grant_knob && request_valid === 1'b1) queue_pass(0, request_mask);
      grant_knob = 1'b0;
    end else begin
      grant_driven = live && spine_grant[0];
    end
    grant <= grant_driven;
    free_driven = free_next;
    ready_now = !live || spine_ready;
    readout_ready <= ready_now;

    // configuration port
    if (!live) begin
      config_valid <= 1'b0;
    end else if (config_request && !config_busy) begin
      config_valid <= 1'b1;
      config_write <= config_request_write;
      config_addr <= 9'(config_request_address);
      config_wdata <= config_request_data;
      config_busy = 1'b1;
      config_valid_edge = coming;
    end else begin
      config_valid <= 1'b0;
    end

    // BIST collar pins
    bist_drop <= live && (bist_drop_knob || drop_knob);
    bist_mode <= live && bist_mode_knob;
    bist_clear <= live && bist_clear_knob;
    bist_valid <= live && bist_valid_knob;
    bist_write <= bist_write_knob;
    bist_addr <= bist_addr_knob;
    bist_data <= bist_data_knob;

    // reset rules: the credit drops at the first edge after rst_n is sampled low, the other outputs a cycle later
    if (reset_next && edges_in_reset >= 1 && ingress_credit !== 1'b0) fail("ingress_credit high in reset");
    if (reset_next && edges_in_reset >= 2) begin
      if (request_valid !== 1'b0) fail("request_valid not low in reset");
      if (claim_valid !== 1'b0) fail("claim_valid not low in reset");
      if (readout_valid !== 1'b0) fail("readout_valid not low in reset");
      if (config_done !== 1'b0) fail("config_done not low in reset");
      if (bist_empty !== 1'b0) fail("bist_empty not low in reset");
      if (bist_fail !== 6'h0 || bist_fail_addr !== 48'h0) fail("BIST results not cleared in reset");
    end
    if (live) begin
      if (coming < FIRST_CREDIT && ingress_credit !== 1'b0) fail($sformatf("ingress_credit high at edge %0d", coming));
      if (coming >= FIRST_CREDIT && coming <= LAST_INITIAL_CREDIT && ingress_credit !== 1'b1) begin
        fail($sformatf("ingress_credit low at edge %0d of the initial 128", coming));
      end
      if (coming >= 2 && coming < FIRST_CREDIT + REQUEST_FROM_INGRESS) begin
        if (request_valid !== 1'b0 || readout_valid !== 1'b0 || claim_valid !== 1'b0) begin
          fail($sformatf("request, claim or read-out valid at edge %0d, before any cell can enter", coming));
        end
      end
    end

    transfer = 1'b0;
    if (live && coming >= 2) begin
      check_request();
      check_claim();

      // read-out
      if (readout_valid !== 1'b0 && readout_valid !== 1'b1) fail("readout_valid unknown");
      if (previous_live && previous_readout && !previous_readout_ready) begin
        if (readout_valid !== 1'b1) begin
          fail("readout_valid fell before its beat transferred");
        end else if (readout_first !== previous_readout_first || readout_data !== previous_readout_data) begin
          fail("readout_first or readout_data changed before the beat transferred");
        end
      end
      transfer = readout_valid === 1'b1 && ready_now;
      if (transfer) readout_transfer();

      // configuration
      if (config_done !== 1'b0 && config_done !== 1'b1) fail("config_done unknown");
      if (config_done === 1'b1) begin
        if (!config_busy || coming == config_valid_edge) begin
          fail("config_done with no access outstanding");
        end else begin
          config_result = config_rdata;
          config_done_edge = coming;
          config_busy = 1'b0;
          config_request = 1'b0;
          if (config_valid_edge > CLEAR_END && !bist_mode_knob && coming - config_valid_edge > CONFIG_LIMIT) begin
            fail($sformatf("config access done %0d edges after config_valid, limit %0d", coming - config_valid_edge,
                           CONFIG_LIMIT));
          end
        end
      end

      // drain status
      if (empty_watch) begin
        if ((outstanding > 1 || (outstanding == 1 && coming - last_start_edge >= 2)) && bist_empty === 1'b1) begin
          fail($sformatf("bist_empty high with %0d cells held", outstanding));
        end
        if (outstanding == 0 && coming - last_activity_edge > 12 && link_beat < 0 && bist_empty !== 1'b1) begin
          fail("bist_empty low with no cell held");
        end
      end

      spine_edge(transfer);
    end else if (!live) begin
      spine_reset();
    end

    previous_live = live && coming >= 2;
    previous_request = request_valid === 1'b1;
    previous_request_mask = request_mask;
    previous_free = free_next;
    previous_claim = claim_valid === 1'b1;
    previous_claim_mask = claim_mask;
    previous_readout = readout_valid === 1'b1;
    previous_readout_ready = ready_now;
    previous_readout_first = readout_first === 1'b1;
    previous_readout_data = readout_data;

    // the link, then the credit of the coming edge
    link_step(live);
    if (live && ingress_credit === 1'b1) begin
      credits = credits + 1;
      if (credits > SLOTS) fail($sformatf("the link holds %0d credits, more than %0d", credits, SLOTS));
    end
    if (credits < credit_floor) credit_floor = credits;
  end

  // common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_credits_loaded();
    while (!(rst_n === 1'b1 && since_reset > LAST_INITIAL_CREDIT + 1)) @(negedge clk);
  endtask

  task automatic fabric_reset(input int length);
    @(posedge clk);
    hold_reset = 1'b1;
    bist_abort = 1'b1;
    bist_drop_knob = 1'b0;
    bist_mode_knob = 1'b0;
    bist_clear_knob = 1'b0;
    bist_valid_knob = 1'b0;
    repeat (length) @(posedge clk);
    hold_reset = 1'b0;
    @(negedge clk);
  endtask

  task automatic all_ready(input int percent);
    for (int port = 0; port < PORTS; port++) ready_percent[port] = percent;
  endtask

  task automatic link_run(input int rate, input int group_base, input int group_count);
    link_group_base = group_base;
    link_group_count = group_count;
    link_rate = rate;
    link_budget = -1;
    link_enable = 1'b1;
  endtask

  task automatic send_cell(input int group);
    link_next_group = group;
    link_next_group_valid = 1'b1;
    link_budget = 1;
    link_rate = 100;
    link_enable = 1'b1;
    for (int waited = 0; link_next_group_valid; waited++) begin
      if (waited == 5000) begin
        fail($sformatf("could not start a cell for 5000 cycles (%0d credits)", credits));
        link_next_group_valid = 1'b0;
        link_budget = 0;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic stop_link();
    link_enable = 1'b0;
    do @(negedge clk); while (link_beat >= 0);
  endtask

  task automatic wait_outstanding(input int limit);
    int start;
    start = cycle;
    while (outstanding > 0 && cycle - start < limit) @(negedge clk);
  endtask

  // the spine as at the top with nothing else in the unit
  task automatic quiet_spine();
    grant_percent = 100;
    manual_grant = 1'b0;
    free_block = 8'h0;
    free_flicker = 0;
    others_kind = 0;
    others_rate = 0;
    all_ready(100);
  endtask

  task automatic drain();
    int start;
    int shown;
    stop_link();
    quiet_spine();
    start = cycle;
    while ((outstanding > 0 || coming - last_activity_edge < 100) && cycle - start < 20000) @(negedge clk);
    if (outstanding > 0) begin
      fail($sformatf("%0d cells never left", outstanding));
      shown = 0;
      for (int id = epoch_first_cell; id < cells.size() && shown < 8; id++) begin
        if (!cells[id].complete && cells[id].bitmap != 8'h0) begin
          $display("  cell %0d group %0d bitmap %02h granted %0d, entered at edge %0d", id, cells[id].group,
                   cells[id].bitmap, cells[id].granted, cells[id].start_edge);
          shown++;
        end
      end
    end
  endtask

  // configuration accesses
  task automatic config_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] result);
    int start;
    @(posedge clk);
    config_request_write = write;
    config_request_address = address;
    config_request_data = data;
    config_request = 1'b1;
    start = cycle;
    while (config_request && cycle - start < 2000) @(posedge clk);
    if (config_request) begin
      fail($sformatf("config access of address %0d not done after 2000 cycles", address));
      config_request = 1'b0;
      config_busy = 1'b0;
    end
    result = config_result;
    @(negedge clk);
  endtask

  task automatic table_write(input int word, input logic [31:0] value);
    logic [31:0] unused;
    config_access(1'b1, word, value, unused);
    table_word[word] = value;
  endtask

  task automatic table_check(input int word);
    logic [31:0] data;
    config_access(1'b0, word, 32'h0, data);
    if (data !== table_word[word]) fail($sformatf("table word %0d reads %h, expected %h", word, data, table_word[word]));
  endtask

  task automatic counter_check();
    logic [31:0] data;
    config_access(1'b0, 256, 32'h0, data);
    if (data !== 32'(expected_drops)) fail($sformatf("drop count %0d, expected %0d", data, expected_drops));
    config_access(1'b0, 257, 32'h0, data);
    if (data !== 32'(expected_protocol_errors)) begin
      fail($sformatf("protocol error count %0d, expected %0d", data, expected_protocol_errors));
    end
  endtask

  // end-of-run checks
  task automatic final_checks();
    drain();
    wait_cycles(300);
    if (credits != SLOTS) fail($sformatf("the link holds %0d credits after the drain, expected %0d", credits, SLOTS));
    if (request_valid !== 1'b0 || claim_valid !== 1'b0) fail("a request or claim stands with no cell held");
    for (int id = epoch_first_cell; id < cells.size(); id++) begin
      if (cells[id].bitmap != 8'h0 && !cells[id].complete) begin
        fail($sformatf("cell %0d group %0d bitmap %02h never left", id, cells[id].group, cells[id].bitmap));
      end
    end
    if (bist_empty !== 1'b1) fail("bist_empty low after the drain");
    counter_check();
  endtask

  task automatic identity_table();
    for (int word = 0; word < 64; word++) begin
      table_write(word, {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)});
    end
  endtask

  task automatic mixed_table(input int first_word, input int words);
    for (int word = first_word; word < first_word + words; word++) begin
      table_write(word, {any_bitmap(), any_bitmap(), any_bitmap(), any_bitmap()});
    end
  endtask

  task automatic others_run(input int kind, input int rate);
    others_kind = kind;
    others_rate = rate;
  endtask

  // runs
  task automatic test_workload();
    int beats;
    int grants;
    int start;
    int window;
    int others_before;
    real utilization;
    logic [31:0] value;
    for (int word = 0; word < 4; word++) begin
      value = {four_outputs(), four_outputs(), four_outputs(), four_outputs()};
      table_write(word, value);
    end
    others_run(2, 25);
    link_run(100, 0, 16);
    wait_cycles(400);
    beats = readout_beats;
    grants = grants_seen;
    others_before = other_granted;
    for (int port = 0; port < PORTS; port++) port_beats[port] = 0;
    start = cycle;
    window = 4000;
    credit_floor = credits;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(window);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    utilization = 0.0;
    for (int port = 0; port < PORTS; port++) utilization += real'(port_beats[port]);
    utilization = utilization / real'(PORTS * window);
    $display("workload: %0d cells granted to the partition and %0d to the other seven in %0d cycles, fewest credits %0d",
             grants_seen - grants, other_granted - others_before, window, credit_floor);
    $display("FIGURE workload_readout_beats_per_cycle %0.3f", real'(readout_beats - beats) / real'(window));
    $display("FIGURE workload_egress_utilization %0.2f", utilization);
    final_checks();
  endtask

  task automatic test_linerate();
    int beats;
    int start;
    real rate;
    table_write(0, {4{8'h01}});
    others_run(1, 25);
    link_run(100, 0, 4);
    wait_cycles(400);
    beats = readout_beats;
    start = cycle;
    credit_floor = credits;
    wait_cycles(4000);
    rate = real'(readout_beats - beats) / real'(cycle - start);
    $display("line rate: fewest credits %0d", credit_floor);
    $display("FIGURE linerate_beats_per_cycle %0.3f", rate);
    if (rate < 0.99) fail($sformatf("read-out rate %0.3f beats per cycle at line rate, goal 0.99", rate));
    final_checks();
  endtask

  // isolated cells
  task automatic test_latency();
    int id;
    int latency;
    table_write(0, {8'hFF, 8'h81, 8'h24, 8'h01});
    table_write(1, {8'h0F, 8'hF0, 8'h5A, 8'h80});
    for (int round = 0; round < 4; round++) begin
      for (int group = 0; group < 8; group++) begin
        id = cells.size();
        @(posedge clk);
        link_next_group = group;
        link_next_group_valid = 1'b1;
        link_budget = 1;
        link_rate = 100;
        link_enable = 1'b1;
        while (link_next_group_valid) @(negedge clk);
        request_watch_edge = cells[id].start_edge + REQUEST_FROM_INGRESS;
        while (!cells[id].granted) @(negedge clk);
        readout_watch_edge = cells[id].grant_edge + READOUT_FROM_GRANT;
        wait_outstanding(200);
        if (request_watch_edge >= 0 || readout_watch_edge >= 0) fail($sformatf("cell %0d missed its request or read-out", id));
        latency = cells[id].grant_edge + READOUT_FROM_GRANT - cells[id].start_edge;
        if (latency > worst_latency) worst_latency = latency;
        wait_cycles(10 + random_below(10));
      end
    end
    $display("FIGURE latency_readout_cycles %0d", worst_latency);
    final_checks();
  endtask

  // BIST sequencer steps
  task automatic march_operation(input bit write, input int address, input bit data);
    if (bist_abort) return;
    @(posedge clk);
    bist_valid_knob = 1'b1;
    bist_write_knob = write;
    bist_addr_knob = 8'(address);
    bist_data_knob = data;
  endtask

  task automatic bist_run(output bit refused);
    refused = 1'b0;
    bist_abort = 1'b0;
    @(posedge clk);
    bist_drop_knob = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);
    @(negedge clk);
    if (bist_empty !== 1'b1) begin
      refused = 1'b1;
      @(posedge clk);
      bist_drop_knob = 1'b0;
      @(negedge clk);
      return;
    end
    @(posedge clk);
    bist_clear_knob = 1'b1;
    bist_mode_knob = 1'b1;
    for (int word = 0; word < 256; word++) table_word[word] = 32'h0;
    @(posedge clk);
    bist_clear_knob = 1'b0;
    repeat (3) @(posedge clk);
    for (int address = 0; address < 256; address++) march_operation(1'b1, address, 1'b0);
    for (int address = 0; address < 256; address++) begin
      march_operation(1'b0, address, 1'b0);
      march_operation(1'b1, address, 1'b1);
    end
    for (int address = 0; address < 256; address++) begin
      march_operation(1'b0, address, 1'b1);
      march_operation(1'b1, address, 1'b0);
    end
    for (int address = 255; address >= 0; address--) begin
      march_operation(1'b0, address, 1'b0);
      march_operation(1'b1, address, 1'b1);
    end
    for (int address = 255; address >= 0; address--) begin
      march_operation(1'b0, address, 1'b1);
      march_operation(1'b1, address, 1'b0);
    end
    for (int address = 0; address < 256; address++) march_operation(1'b0, address, 1'b0);
    @(posedge clk);
    bist_valid_knob = 1'b0;
    if (!bist_abort) repeat (32) @(posedge clk);
    bist_mode_knob = 1'b0;
    bist_drop_knob = 1'b0;
    @(negedge clk);
  endtask

  // split a hierarchical name at its dots
  function automatic void name_parts(input string name, output string parts [$]);
    string part;
    parts.delete();
    part = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) == ".") begin
        parts.push_back(part);
        part = "";
      end else if (name.getc(i) != "\\" && name.getc(i) != " ") begin
        part = {part, string'(name.getc(i))};
      end
    end
    parts.push_back(part);
  endfunction

  function automatic bit path_matches(input string name, input string path);
    string parts [$];
    string wanted [$];
    int next;
    name_parts(name, parts);
    name_parts(path, wanted);
    next = 0;
    foreach (wanted[w]) begin
      while (next < parts.size() && !(parts[next].len() >= wanted[w].len() &&
             parts[next].substr(parts[next].len() - wanted[w].len(), parts[next].len() - 1) == wanted[w])) begin
        next++;
      end
      if (next >= parts.size()) return 1'b0;
      next++;
    end
    return next == parts.size();
  endfunction

  // +sram_fault=PATH,ADDR,BIT, matched against the six macro instances as the macro models match it
  task automatic parse_fault(output logic [5:0] failing, output int address);
    string argument;
    string path;
    int first_comma;
    int second_comma;
    int fault_bit;
    string instances [6];
    instances[0] = "mcr_partition_tb.dut.u_buffer.u_bank_a.u_ram_lo.u_macro";
    instances[1] = "mcr_partition_tb.dut.u_buffer.u_bank_a.u_ram_hi.u_macro";
    instances[2] = "mcr_partition_tb.dut.u_buffer.u_bank_b.u_ram_lo.u_macro";
    instances[3] = "mcr_partition_tb.dut.u_buffer.u_bank_b.u_ram_hi.u_macro";
    instances[4] = "mcr_partition_tb.dut.u_lists.u_descriptor_ram.u_macro";
    instances[5] = "mcr_partition_tb.dut.u_header.u_group_table.u_macro";
    failing = 6'h0;
    address = -1;
    if (!$value$plusargs("sram_fault=%s", argument)) return;
    first_comma = -1;
    second_comma = -1;
    for (int i = 0; i < argument.len(); i++) begin
      if (argument.getc(i) == ",") begin
        first_comma = second_comma;
        second_comma = i;
      end
    end
    if (first_comma <= 0) begin
      fail($sformatf("+sram_fault=%s is not PATH,ADDR,BIT", argument));
      return;
    end
    path = argument.substr(0, first_comma - 1);
    address = argument.substr(first_comma + 1, second_comma - 1).atoi();
    fault_bit = argument.substr(second_comma + 1, argument.len() - 1).atoi();
    for (int macro = 0; macro < 6; macro++) begin
      if (!path_matches(instances[macro], path)) continue;
      if (macro == 4 && address >= 128) continue;
      if (macro == 5 && fault_bit >= 32) continue;
      failing[macro] = 1'b1;
    end
    if (failing == 6'h0) fail($sformatf("+sram_fault=%s names no macro of the partition", argument));
  endtask

  task automatic check_collars(input logic [5:0] failing, input int address);
    for (int macro = 0; macro < 6; macro++) begin
      if (bist_fail[macro] !== failing[macro]) begin
        fail($sformatf("macro %0d: fail flag %b, expected %b", macro, bist_fail[macro], failing[macro]));
      end
      if (bist_fail_addr[8 * macro +: 8] !== (failing[macro] ? 8'(address) : 8'h0)) begin
        fail($sformatf("macro %0d: first failing address %0d, expected %0d", macro, bist_fail_addr[8 * macro +: 8],
                       failing[macro] ? address : 0));
      end
    end
  endtask

  task automatic test_mbist();
    logic [5:0] failing;
    int address;
    int start;
    bit refused;
    parse_fault(failing, address);
    identity_table();
    empty_watch = 1'b1;

    // refused start
    @(posedge clk);
    ready_percent[2] = 0;
    send_cell(4);
    send_cell(4);
    wait_cycles(20);
    fork
      bist_run(refused);
      begin
        wait_cycles(10);
        send_cell(1);
        send_cell(6);
      end
    join
    if (!refused) fail("bist_empty high with cells held at a stalled output");
    if (cells[cells.size() - 1].kept || cells[cells.size() - 2].kept) fail("bench: cells in drop mode were kept");
    @(posedge clk);
    ready_percent[2] = 100;
    wait_outstanding(500);
    send_cell(1);
    wait_outstanding(500);

    // run under drop mode
    start = cycle;
    link_run(30, 0, 8);
    bist_run(refused);
    stop_link();
    if (refused) fail("BIST run refused with the partition empty");
    check_collars(failing, address);
    $display("FIGURE mbist_partition_cycles %0d", cycle - start);

    // results kept, tables zero
    table_check(0);
    table_check(17);
    table_check(255);
    send_cell(2);
    send_cell(3);
    wait_cycles(40);
    check_collars(failing, address);

    // second run and a clear
    identity_table();
    send_cell(5);
    wait_outstanding(500);
    bist_run(refused);
    if (refused) fail("second BIST run refused with the partition empty");
    check_collars(failing, address);
    @(posedge clk);
    bist_clear_knob = 1'b1;
    @(posedge clk);
    bist_clear_knob = 1'b0;
    wait_cycles(6);
    check_collars(6'h0, 0);
    empty_watch = 1'b0;
    final_checks();
  endtask

  task automatic test_reset();
    logic [31:0] data;
    int id;
    bit refused;
    logic [5:0] failing;
    int address;

    // cell before any table write
    send_cell(7);
    wait_cycles(20);
    counter_check();
    identity_table();

    // resets in mid-traffic
    for (int round = 0; round < 6; round++) begin
      mixed_table(0, 8);
      others_run(3, 8);
      all_ready(70);
      free_flicker = 10;
      link_run(90, 0, 32);
      wait_cycles(200 + random_below(300));
      junk_in_reset = 1'b1;
      fabric_reset(3 + random_below(6));
      junk_in_reset = 1'b0;
      link_enable = 1'b0;
      quiet_spine();
      case (round % 3)
        0: config_access(1'b1, 3, 32'h01020304, data);
        1: config_access(1'b0, 256, 32'h0, data);
        default: config_access(1'b0, 5, 32'h0, data);
      endcase
      if (round % 3 == 0) table_word[3] = 32'h01020304;
      if (round % 3 == 1 && data !== 32'h0) fail($sformatf("drop count %0d right after a reset", data));
      if (round % 3 == 2 && data !== 32'h0) fail($sformatf("table word 5 reads %h after a reset", data));
      if (round % 3 != 1 && config_done_edge <= CLEAR_END) fail($sformatf("a table access ended at edge %0d, inside the table clear", config_done_edge));
      wait_credits_loaded();
      table_check(3);
      table_check(0);
      table_check(63);
      send_cell(12);
      wait_cycles(30);
      counter_check();
    end

    // reset during BIST
    parse_fault(failing, address);
    identity_table();
    fork
      bist_run(refused);
      begin
        wait_cycles(DRAIN_CYCLES + 600);
        fabric_reset(4);
      end
    join
    bist_clear_knob = 1'b0;
    wait_cycles(4);
    check_collars(6'h0, 0);
    wait_credits_loaded();
    table_check(9);
    identity_table();
    link_run(60, 0, 64);
    wait_cycles(500);
    final_checks();
  endtask

  task automatic test_stall();
    mixed_table(0, 16);
    others_run(3, 8);
    all_ready(60);
    free_flicker = 20;
    link_run(80, 0, 64);
    wait_cycles(6000);
    link_repeat = 70;
    grant_percent = 40;
    others_run(2, 5);
    wait_cycles(6000);
    final_checks();

    // blocked by a stalled port
    table_write(20, {8'h10, 8'h01, 8'h20, 8'h03});
    all_ready(100);
    for (int attempt = 0; attempt < 24; attempt++) begin
      @(posedge clk);
      ready_percent[1] = 0;
      send_cell(80);
      send_cell(81);
      send_cell(82);
      send_cell(83);
      wait_cycles(random_below(40));
      @(posedge clk);
      ready_percent[1] = 100;
      ready_percent[4] = (attempt % 2 == 0) ? 100 : 40;
      wait_outstanding(2000);
    end
    final_checks();
  endtask

  task automatic test_classlist();
    identity_table();

    // every bitmap
    all_ready(90);
    others_run(3, 3);
    free_flicker = 10;
    grant_percent = 60;
    link_run(100, 0, 256);
    link_repeat = 60;
    link_budget = 1000;
    while (link_budget != 0) @(negedge clk);
    final_checks();

    // shared class lists behind a slow output
    table_write(64, {8'hE1, 8'h2B, 8'h31, 8'h74});
    table_write(65, {8'h97, 8'h02, 8'h18, 8'h47});
    table_write(66, {8'hEF, 8'h25, 8'h60, 8'hF5});
    table_write(67, {8'h41, 8'h1E, 8'hCD, 8'h80});
    table_write(68, {8'h75, 8'h2A, 8'hA5, 8'h30});
    all_ready(100);
    ready_percent[7] = 25;
    link_run(100, 256, 20);
    link_repeat = 0;
    grant_percent = 70;
    link_budget = 800;
    while (link_budget != 0) @(negedge clk);
    final_checks();

    // cells joining behind a waiting request
    for (int behind = 1; behind <= 4; behind++) begin
      for (int offset = 0; offset < 12; offset++) begin
        @(posedge clk);
        grant_percent = 0;
        send_cell(256 + 8 * (offset % 2));
        for (int position = 0; position < behind; position++) begin
          send_cell(position % 2 == 0 ? 256 + 8 * (offset % 2) : 257 + 8 * (offset % 2));
        end
        wait_cycles(offset);
        @(posedge clk);
        grant_percent = 100;
        wait_cycles(random_below(6));
        send_cell(258);
        wait_outstanding(1000);
      end
    end
    final_checks();
  endtask

  task automatic test_table();
    logic [31:0] data;
    int id;
    int word;

    // words and counters
    for (int step = 0; step < 24; step++) begin
      word = random_below(256);
      table_write(word, {4{8'(random_below(256))}} ^ 32'(random_below(32'h7fffffff)));
      table_check(word);
      if (word > 0) table_check(word - 1);
      if (word < 255) table_check(word + 1);
    end
    config_access(1'b1, 256, 32'h1234, data);
    counter_check();
    config_access(1'b1, 257, 32'h5678, data);
    counter_check();

    // write against a lookup
    identity_table();
    for (int offset = 0; offset < 8; offset++) begin
      @(posedge clk);
      link_next_group = 40;
      link_next_group_valid = 1'b1;
      link_budget = 1;
      link_rate = 100;
      link_enable = 1'b1;
      while (link_next_group_valid) @(negedge clk);
      fork
        table_write(10, {8'h0C, 8'(offset + 1), 8'h11, 8'h40});
        begin
          wait_cycles(offset);
          send_cell(64);
        end
      join
      send_cell(41);
      send_cell(42);
      wait_outstanding(500);
      table_write(10, {8'(43), 8'(42), 8'(41), 8'(40)});
    end

    // writes in mid-traffic
    mixed_table(0, 8);
    link_run(70, 0, 16);
    all_ready(80);
    others_run(3, 6);
    for (int change = 0; change < 64; change++) begin
      word = 8 + random_below(8);
      table_write(word, {any_bitmap(), any_bitmap(), any_bitmap(), any_bitmap()});
      wait_cycles(random_below(20));
      table_check(random_below(16));
      if (chance(30)) counter_check();
    end
    final_checks();
  endtask

  task automatic test_protocol();
    identity_table();
    all_ready(100);
    link_run(50, 0, 64);
    for (int round = 0; round < 4; round++) begin
      link_fault = FAULT_GAP;
      while (link_fault != FAULT_NONE) @(negedge clk);
      wait_cycles(20);
      link_fault = FAULT_EARLY_FIRST;
      while (link_fault != FAULT_NONE) @(negedge clk);
      wait_cycles(20);
      link_fault = FAULT_STRAY_BEAT;
      while (link_fault != FAULT_NONE) @(negedge clk);
      wait_cycles(20);
    end
    final_checks();

    // cell without a credit
    table_write(0, {4{8'h08}});
    @(posedge clk);
    ready_percent[3] = 0;
    link_run(100, 0, 4);
    while (!(credits == 0 && link_beat < 0)) @(negedge clk);
    link_enable = 1'b0;
    wait_cycles(100);
    if (credits != 0) fail($sformatf("the link got %0d credits back with its output stalled", credits));
    link_fault = FAULT_NO_CREDIT;
    while (link_fault != FAULT_NONE) @(negedge clk);
    wait_cycles(100);
    @(posedge clk);
    ready_percent[3] = 100;
    wait_cycles(600);
    final_checks();

    // drop mode
    empty_watch = 1'b1;
    identity_table();
    link_run(100, 0, 256);
    wait_cycles(300);
    @(posedge clk);
    drop_knob = 1'b1;
    wait_cycles(400);
    stop_link();
    wait_cycles(200);
    @(posedge clk);
    drop_knob = 1'b0;
    link_run(60, 0, 256);
    wait_cycles(400);
    empty_watch = 1'b0;
    final_checks();
  endtask

  // aged claim edge, for every bitmap so that every class meets it
  task automatic test_claim();
    int id;
    int grant_edge;
    identity_table();
    for (int bitmap = 1; bitmap < 256; bitmap++) begin
      // head from its enqueue
      @(posedge clk);
      free_block = 8'hFF;
      send_cell(bitmap);
      id = cells.size() - 1;
      claim_watch_mask = 8'(bitmap);
      claim_watch_edge = cells[id].start_edge + CLAIM_FROM_INGRESS;
      while (claim_watch_edge >= 0) @(negedge clk);
      if (bitmap % 32 == 1) wait_cycles(150);
      @(posedge clk);
      free_block = 8'h0;
      wait_outstanding(200);

      // head from a grant, after one that waited in the request register
      @(posedge clk);
      manual_grant = 1'b1;
      send_cell(bitmap);
      send_cell(bitmap);
      id = cells.size() - 1;
      while (!(request_valid === 1'b1)) @(negedge clk);
      wait_cycles(CLAIM_FROM_HEAD + 20);
      if (claim_valid !== 1'b0) fail($sformatf("claim %02h while its head waits in the request register", claim_mask));

      // The request is withdrawn after more than twice the claim age, so a count that wrapped instead of
      // holding at 64 would keep the head from claiming.
      wait_cycles(60);
      @(posedge clk);
      free_block = 8'hFF;
      do @(negedge clk); while (request_valid === 1'b1);
      claim_watch_mask = 8'(bitmap);
      claim_watch_edge = since_reset + 2;
      while (claim_watch_edge >= 0) @(negedge clk);
      @(posedge clk);
      free_block = 8'h0;
      while (!(request_valid === 1'b1)) @(negedge clk);
      @(posedge clk);
      free_block = 8'hFF;
      grant_knob = 1'b1;
      wait_cycles(2);
      grant_edge = cells[id - 1].grant_edge;
      claim_watch_mask = 8'(bitmap);
      claim_watch_edge = grant_edge + CLAIM_FROM_HEAD;
      while (claim_watch_edge >= 0) @(negedge clk);
      @(posedge clk);
      manual_grant = 1'b0;
      free_block = 8'h0;
      wait_outstanding(200);
    end

    // a claim that waits behind another for more than twice the claim age
    for (int first = 0; first < 8; first++) begin
      int first_id;
      logic [7:0] first_mask;
      logic [7:0] second_mask;
      first_mask = 8'(1 << first);
      second_mask = 8'(1 << ((first + 3) % 8));
      @(posedge clk);
      free_block = 8'hFF;
      send_cell(first_mask);
      first_id = cells.size() - 1;
      send_cell(second_mask);
      claim_watch_mask = first_mask;
      claim_watch_edge = cells[first_id].start_edge + CLAIM_FROM_INGRESS;
      while (claim_watch_edge >= 0) @(negedge clk);
      wait_cycles(80);
      @(posedge clk);
      free_block = ~first_mask;
      while (!cells[first_id].granted) @(negedge clk);
      claim_watch_mask = second_mask;
      claim_watch_edge = cells[first_id].grant_edge + 2;
      while (claim_watch_edge >= 0) @(negedge clk);
      @(posedge clk);
      free_block = 8'h0;
      wait_outstanding(200);
    end
    final_checks();
  endtask

  // table accesses while the link starts a cell at every edge, then a lookup that meets a waiting access
  task automatic test_table_restart();
    bit flooding;
    int accesses;
    int phase;
    int word;
    int group;
    int id;

    identity_table();
    quiet_spine();

    // 500 edges of beat 0, each cutting the last cell short
    flooding = 1'b1;
    accesses = 0;
    fork
      begin
        for (int step = 0; step < 500; step++) begin
          @(negedge clk);
          #(period_ns / 4.0);
          if (credits - int'(ingress_credit === 1'b1) > 0) begin
            credits = credits - 1;
          end else begin
            expected_protocol_errors = expected_protocol_errors + 1;
          end
          expected_protocol_errors = expected_protocol_errors + 1;
          group = random_below(256);
          id = new_cell(group, 1'b1);
          last_activity_edge = coming;
          ingress_valid <= 1'b1;
          ingress_first <= 1'b1;
          ingress_data <= beat_data(id, 0, 0, 10'(group));
        end
        flooding = 1'b0;
      end
      begin
        wait_cycles(20);
        while (flooding) begin
          table_write(64 + random_below(64), 32'(random_below(32'h7fffffff)));
          table_check(random_below(128));
          if (flooding) accesses = accesses + 2;
        end
      end
    join
    $display("table accesses during the restarts: %0d", accesses);
    if (accesses < 40) fail($sformatf("only %0d table accesses ended while the link started a cell at every edge", accesses));
    final_checks();

    // Beat 0 of a cell cut short meets a table access in its first cycle, and beat 0 of the next cell meets
    // it again in its second. The access then goes first and the lookup of the second cell is one cycle late.
    for (int round = 0; round < 12; round++) begin
      phase = round % 6 - 2;
      group = 1 + random_below(255);
      word = group / 4;
      while (credits < 2) @(negedge clk);
      fork
        begin
          wait_cycles(phase < 0 ? -phase : 0);
          if (round < 6) table_check(word);
          else table_write(64 + word, 32'(random_below(32'h7fffffff)));
        end
        begin
          @(posedge clk);
          repeat (phase > 0 ? phase : 0) @(negedge clk);
          for (int beat = -1; beat < 4; beat++) begin
            @(negedge clk);
            #(period_ns / 4.0);
            credits = credits - int'(beat < 1);
            if (beat < 0) begin
              expected_protocol_errors = expected_protocol_errors + 1;
              id = new_cell(random_below(256), 1'b1);
              ingress_data <= beat_data(id, 0, 0, 10'(cells[id].group));
            end else begin
              if (beat == 0) begin
                id = new_cell(group, 1'b0);
                request_watch_edge = coming + REQUEST_FROM_INGRESS + int'(phase == 0);
              end
              ingress_data <= beat_data(id, 0, beat, 10'(group));
            end
            last_activity_edge = coming;
            last_start_edge = coming;
            ingress_valid <= 1'b1;
            ingress_first <= (beat < 1);
          end
        end
      join
      wait_outstanding(200);
      if (request_watch_edge >= 0) fail($sformatf("cell %0d of group %0d sent no request", id, group));
      if (phase == 0 && config_done_edge - config_valid_edge != CONFIG_LIMIT) begin
        fail($sformatf("table access met by two lookups done %0d edges after config_valid, expected %0d",
                       config_done_edge - config_valid_edge, CONFIG_LIMIT));
      end
      wait_cycles(10);
    end
    final_checks();
  endtask

  // sequencer
  initial begin : sequencer
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed_value);
    watchdog_cycles = 150000;
    errors = 0;
    cycle = 0;
    since_reset = -1;
    edges_in_reset = 0;
    coming = -1;
    epoch_first_cell = 0;
    outstanding = 0;
    grants_seen = 0;
    withdrawals = 0;
    claims_seen = 0;
    readout_beats = 0;
    worst_latency = 0;
    last_activity_edge = 0;
    next_pass = 0;
    other_head = 0;
    other_granted = 0;
    hold_reset = 1'b1;
    junk_in_reset = 1'b0;
    link_enable = 1'b0;
    link_rate = 100;
    link_budget = -1;
    link_group_base = 0;
    link_group_count = 1;
    link_repeat = 0;
    link_last_group = -1;
    link_next_group_valid = 1'b0;
    link_next_group = 0;
    link_fault = FAULT_NONE;
    link_sent = 0;
    credit_floor = 0;
    drop_knob = 1'b0;
    empty_watch = 1'b0;
    config_request = 1'b0;
    config_busy = 1'b0;
    config_result = 32'h0;
    config_done_edge = 0;
    config_valid_edge = 0;
    bist_drop_knob = 1'b0;
    bist_mode_knob = 1'b0;
    bist_clear_knob = 1'b0;
    bist_valid_knob = 1'b0;
    bist_write_knob = 1'b0;
    bist_addr_knob = 8'h0;
    bist_data_knob = 1'b0;
    grant_previous = 1'b0;
    grant_knob = 1'b0;
    bist_abort = 1'b0;
    last_start_edge = 0;
    for (int port = 0; port < PORTS; port++) port_beats[port] = 0;
    quiet_spine();
    flush_partition();
    rst_n = 1'b0;
    grant = 1'b0;
    free_mask = 8'h0;
    readout_ready = 1'b1;
    ingress_valid = 1'b0;
    ingress_first = 1'b0;
    ingress_data = 128'h0;
    config_valid = 1'b0;
    config_write = 1'b0;
    config_addr = 9'h0;
    config_wdata = 32'h0;
    bist_drop = 1'b0;
    bist_mode = 1'b0;
    bist_clear = 1'b0;
    bist_valid = 1'b0;
    bist_write = 1'b0;
    bist_addr = 8'h0;
    bist_data = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'h0;

    wait_cycles(8);
    @(posedge clk);
    hold_reset = 1'b0;
    wait_credits_loaded();

    case (test_name)
      "workload": test_workload();
      "linerate": test_linerate();
      "latency": test_latency();
      "mbist": test_mbist();
      "reset": test_reset();
      "stall": test_stall();
      "classlist": test_classlist();
      "table": begin
        test_table();
        test_table_restart();
      end
      "protocol": test_protocol();
      "claim": test_claim();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    $display("%0d cells sent, %0d grants, %0d withdrawals, %0d claims", link_sent, grants_seen, withdrawals, claims_seen);
    finish_bench();
  end

endmodule
