`timescale 1ns/1ps

module mcr_tb;
  import mcr_bench_pkg::*;

  // pins
  logic clk;
  logic tck;
  logic rst_n;
  logic trst_n;
  logic tms;
  logic tdi;
  logic tdo;
  logic tdo_en;
  logic ingress_valid [LINKS];
  logic ingress_first [LINKS];
  logic [127:0] ingress_data [LINKS];
  logic ingress_credit [LINKS];
  logic egress_valid [PORTS];
  logic egress_first [PORTS];
  logic [127:0] egress_data [PORTS];
  logic egress_ready [PORTS];
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en;
  logic test_mode;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  // the master feeds hreadyout back as hready
  assign ahb_hready = ahb_hreadyout;

  mcr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ingress0_valid(ingress_valid[0]),
    .ingress0_first(ingress_first[0]),
    .ingress0_data(ingress_data[0]),
    .ingress0_credit(ingress_credit[0]),
    .ingress1_valid(ingress_valid[1]),
    .ingress1_first(ingress_first[1]),
    .ingress1_data(ingress_data[1]),
    .ingress1_credit(ingress_credit[1]),
    .ingress2_valid(ingress_valid[2]),
    .ingress2_first(ingress_first[2]),
    .ingress2_data(ingress_data[2]),
    .ingress2_credit(ingress_credit[2]),
    .ingress3_valid(ingress_valid[3]),
    .ingress3_first(ingress_first[3]),
    .ingress3_data(ingress_data[3]),
    .ingress3_credit(ingress_credit[3]),
    .ingress4_valid(ingress_valid[4]),
    .ingress4_first(ingress_first[4]),
    .ingress4_data(ingress_data[4]),
    .ingress4_credit(ingress_credit[4]),
    .ingress5_valid(ingress_valid[5]),
    .ingress5_first(ingress_first[5]),
    .ingress5_data(ingress_data[5]),
    .ingress5_credit(ingress_credit[5]),
    .ingress6_valid(ingress_valid[6]),
    .ingress6_first(ingress_first[6]),
    .ingress6_data(ingress_data[6]),
    .ingress6_credit(ingress_credit[6]),
    .ingress7_valid(ingress_valid[7]),
    .ingress7_first(ingress_first[7]),
    .ingress7_data(ingress_data[7]),
    .ingress7_credit(ingress_credit[7]),
    .egress0_valid(egress_valid[0]),
    .egress0_first(egress_first[0]),
    .egress0_data(egress_data[0]),
    .egress0_ready(egress_ready[0]),
    .egress1_valid(egress_valid[1]),
    .egress1_first(egress_first[1]),
    .egress1_data(egress_data[1]),
    .egress1_ready(egress_ready[1]),
    .egress2_valid(egress_valid[2]),
    .egress2_first(egress_first[2]),
    .egress2_data(egress_data[2]),
    .egress2_ready(egress_ready[2]),
    .egress3_valid(egress_valid[3]),
    .egress3_first(egress_first[3]),
    .egress3_data(egress_data[3]),
    .egress3_ready(egress_ready[3]),
    .egress4_valid(egress_valid[4]),
    .egress4_first(egress_first[4]),
    .egress4_data(egress_data[4]),
    .egress4_ready(egress_ready[4]),
    .egress5_valid(egress_valid[5]),
    .egress5_first(egress_first[5]),
    .egress5_data(egress_data[5]),
    .egress5_ready(egress_ready[5]),
    .egress6_valid(egress_valid[6]),
    .egress6_first(egress_first[6]),
    .egress6_data(egress_data[6]),
    .egress6_ready(egress_ready[6]),
    .egress7_valid(egress_valid[7]),
    .egress7_first(egress_first[7]),
    .egress7_data(egress_data[7]),
    .egress7_ready(egress_ready[7]),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  real period_ns;
  string test_name;
  string tests [$];
  int seed_value;
  int errors;
  bit verbose;
  bit tracing;
  int traced;
  int watchdog_cycles;
  logic [63:0] random_state;

  // edge counts, kept at the rising edge and read at the falling edge
  int cycle;
  int since_reset;
  int edges_in_reset;

  // knobs set by the sequencer
  bit hold_reset;
  bit junk_in_reset;
  int ready_percent [PORTS];
  bit ready_alternate [PORTS];
  bit ready_phase [PORTS];
  bit link_enable [LINKS];
  int link_rate [LINKS];
  int link_budget [LINKS];
  int link_group_base [LINKS];
  int link_group_count [LINKS];
  int link_repeat [LINKS];
  int link_last_group [LINKS];
  bit link_next_group_valid [LINKS];
  int link_next_group [LINKS];
  int link_fault [LINKS];
  int link_wait_limit [LINKS];

  // group table shadow and drop state
  localparam int DROP_NONE = 0;
  localparam int DROP_MAYBE = 1;
  localparam int DROP_ALL = 2;
  logic [31:0] table_word [LINKS][256];
  logic [31:0] table_new [LINKS][256];
  bit table_pending [LINKS][256];
  int drop_state;

  // scoreboard
  typedef struct {
    int link;
    logic [9:0] group;
    int epoch;
    int start_cycle;
    logic [7:0] expected;
    logic [7:0] alternate;
    bit has_alternate;
    bit protocol_drop;
    bit flushed;
    bit complete;
    logic [7:0] started;
    logic [7:0] seen;
    logic [7:0] first_valid_ports;
    int first_valid_cycle;
    bit first_valid_skew;
    int done_cycle;
    int wait_limit;
  } cell_record_t;

  cell_record_t cells [$];
  int epoch;
  int epoch_first_cell;
  int outstanding;
  int last_id [PORTS][LINKS][256];
  bit port_in_cell [PORTS];
  int port_cell [PORTS];
  int port_beat [PORTS];
  bit previous_live [PORTS];
  bit previous_valid [PORTS];
  bit previous_ready [PORTS];
  bit previous_first [PORTS];
  logic [127:0] previous_data [PORTS];
  int port_transfers [PORTS];
  int last_transfer_cycle;
  int worst_latency;
  int latency_samples;

  // links
  int credits [LINKS];
  int link_beat [LINKS];
  int link_cell [LINKS];
  int link_sent [LINKS];
  int link_credits_seen [LINKS];
  int credit_floor [LINKS];
  int expected_protocol_errors [LINKS];
  int drop_slack [LINKS];

  // AHB-Lite and TAP
  bit ahb_locked;
  int ahb_address_cycle;
  int ahb_done_cycle;
  int ahb_wait_states;
  bit tap_in_step;

  // clocks
  initial begin
    period_ns = 1.176;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    tck = 1'b0;
    #7.3;
    forever #10.0 tck = ~tck;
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
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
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

  // own generator, so that a seed gives the same traffic in every simulator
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

  // group table shadow
  function automatic logic [7:0] shadow_bitmap(input int link, input int group);
    logic [31:0] word;
    word = table_word[link][group / 4];
    return word[8 * (group % 4) +: 8];
  endfunction

  function automatic void clear_shadow();
    for (int link = 0; link < LINKS; link++) begin
      for (int word = 0; word < 256; word++) begin
        table_word[link][word] = 32'h0;
        table_new[link][word] = 32'h0;
        table_pending[link][word] = 1'b0;
      end
    end
  endfunction

  // a cell may be allowed two outcomes, old or new bitmap, or forwarded or dropped
  function automatic int new_cell(input int link, input int group, input bit protocol_drop);
    cell_record_t record;
    logic [31:0] old_word;
    logic [31:0] new_word;
    int word;
    record.link = link;
    record.group = group[9:0];
    record.epoch = epoch;
    record.start_cycle = cycle + 1;
    record.protocol_drop = protocol_drop;
    record.flushed = 1'b0;
    record.complete = 1'b0;
    record.started = 8'h0;
    record.seen = 8'h0;
    record.first_valid_ports = 8'h0;
    record.first_valid_cycle = 0;
    record.first_valid_skew = 1'b0;
    record.done_cycle = 0;
    record.wait_limit = link_wait_limit[link];
    record.alternate = 8'h0;
    record.has_alternate = 1'b0;
    word = group / 4;
    old_word = table_word[link][word];
    new_word = table_new[link][word];
    record.expected = old_word[8 * (group % 4) +: 8];
    if (protocol_drop || drop_state == DROP_ALL) begin
      record.expected = 8'h0;
    end else if (table_pending[link][word] && new_word[8 * (group % 4) +: 8] != record.expected) begin
      record.alternate = new_word[8 * (group % 4) +: 8];
      record.has_alternate = 1'b1;
    end else if (drop_state == DROP_MAYBE && record.expected != 8'h0) begin
      record.alternate = 8'h0;
      record.has_alternate = 1'b1;
    end
    if (!record.has_alternate && record.expected != 8'h0) outstanding = outstanding + 1;
    cells.push_back(record);
    return cells.size() - 1;
  endfunction

  function automatic bit cell_allows(input int id, input int port);
    return cells[id].expected[port] || (cells[id].has_alternate && cells[id].alternate[port]);
  endfunction

  function automatic void cell_finished_port(input int id, input int port);
    logic [7:0] seen;
    seen = cells[id].seen | (8'h1 << port);
    cells[id].seen = seen;
    if (seen == cells[id].expected || (cells[id].has_alternate && seen == cells[id].alternate)) begin
      cells[id].complete = 1'b1;
      cells[id].done_cycle = cycle + 1;
      if (!cells[id].has_alternate) outstanding = outstanding - 1;
      if (cells[id].wait_limit > 0 && cycle + 1 - cells[id].start_cycle > cells[id].wait_limit) begin
        fail($sformatf("cell %0d of link %0d (bitmap %02h) took %0d cycles to leave, limit %0d", id, cells[id].link,
                       cells[id].expected, cycle + 1 - cells[id].start_cycle, cells[id].wait_limit));
      end
    end
  endfunction

  // a fabric reset discards every cell held and every credit owed
  function automatic void flush_fabric();
    for (int id = epoch_first_cell; id < cells.size(); id++) begin
      if (!cells[id].complete) cells[id].flushed = 1'b1;
    end
    epoch = epoch + 1;
    epoch_first_cell = cells.size();
    outstanding = 0;
    for (int port = 0; port < PORTS; port++) begin
      port_in_cell[port] = 1'b0;
      previous_live[port] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        for (int bitmap = 0; bitmap < 256; bitmap++) last_id[port][link][bitmap] = -1;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      credits[link] = 0;
      link_beat[link] = -1;
      link_credits_seen[link] = 0;
      expected_protocol_errors[link] = 0;
      drop_slack[link] = 0;
    end
    clear_shadow();
    drop_state = DROP_NONE;
  endfunction

  // egress beat against the scoreboard
  function automatic void egress_transfer(input int port);
    logic [127:0] data;
    int id;
    int beat;
    int link;
    logic [7:0] class_bitmap;
    data = egress_data[port];
    id = int'(data[47:16]);
    beat = int'(data[11:10]);
    link = int'(data[14:12]);
    port_transfers[port] = port_transfers[port] + 1;
    last_transfer_cycle = cycle + 1;

    if (egress_first[port] === 1'b1) begin
      if (port_in_cell[port]) begin
        fail($sformatf("egress%0d: first beat of a new cell after %0d beats of cell %0d", port, port_beat[port],
                       port_cell[port]));
      end
      port_in_cell[port] = 1'b0;
      if (id < epoch_first_cell || id >= cells.size() || data[15] !== 1'b1) begin
        fail($sformatf("egress%0d: beat 0 of no cell sent since reset (data %h)", port, data));
        return;
      end
      if (data !== beat_data(id, cells[id].link, 0, cells[id].group)) begin
        fail($sformatf("egress%0d: cell %0d beat 0 corrupt: %h, sent %h", port, id, data,
                       beat_data(id, cells[id].link, 0, cells[id].group)));
      end
      if (!cell_allows(id, port)) begin
        fail($sformatf("egress%0d: cell %0d of link %0d group %0d not for this port (bitmap %02h)", port, id,
                       cells[id].link, cells[id].group, cells[id].expected));
      end
      if (cells[id].started[port]) begin
        fail($sformatf("egress%0d: cell %0d sent twice", port, id));
      end
      cells[id].started[port] = 1'b1;

      // order within a class (one link, one bitmap)
      if (!cells[id].has_alternate || cells[id].alternate == 8'h0) begin
        class_bitmap = cells[id].expected;
        if (last_id[port][cells[id].link][class_bitmap] > id) begin
          fail($sformatf("egress%0d: cell %0d of link %0d bitmap %02h overtaken by cell %0d of its class", port, id,
                         cells[id].link, class_bitmap, last_id[port][cells[id].link][class_bitmap]));
        end
        last_id[port][cells[id].link][class_bitmap] = id;
      end
      port_in_cell[port] = 1'b1;
      port_cell[port] = id;
      port_beat[port] = 1;
      return;
    end

    if (!port_in_cell[port]) begin
      fail($sformatf("egress%0d: beat without first outside a cell (data %h)", port, data));
      return;
    end
    id = port_cell[port];
    if (data !== beat_data(id, cells[id].link, port_beat[port], cells[id].group)) begin
      fail($sformatf("egress%0d: cell %0d beat %0d wrong: %h, sent %h", port, id, port_beat[port], data,
                     beat_data(id, cells[id].link, port_beat[port], cells[id].group)));
    end
    port_beat[port] = port_beat[port] + 1;
    if (port_beat[port] == 4) begin
      port_in_cell[port] = 1'b0;
      cell_finished_port(id, port);
    end
  endfunction

  // first-beat timing for latency and for outputs starting together
  function automatic void egress_first_valid(input int port);
    int id;
    id = int'(egress_data[port][47:16]);
    if (port_in_cell[port] || id < epoch_first_cell || id >= cells.size()) return;
    if (cells[id].first_valid_ports[port]) return;
    if (cells[id].first_valid_ports == 8'h0) begin
      cells[id].first_valid_cycle = cycle + 1;
    end else if (cells[id].first_valid_cycle != cycle + 1) begin
      cells[id].first_valid_skew = 1'b1;
    end
    cells[id].first_valid_ports[port] = 1'b1;
  endfunction

  // a cell cut short by a protocol error is dropped whatever its bitmap
  function automatic void cut_short_cell(input int id);
    if (!cells[id].has_alternate && cells[id].expected != 8'h0) outstanding = outstanding - 1;
    cells[id].expected = 8'h0;
    cells[id].alternate = 8'h0;
    cells[id].has_alternate = 1'b0;
    cells[id].protocol_drop = 1'b1;
  endfunction

  // one link for the coming edge
  task automatic link_step(input int link, input bit live);
    int id;
    int group;
    bit start;
    bit cut_short;
    bit no_credit;
    if (!live) begin
      credits[link] = 0;
      link_beat[link] = -1;
      ingress_first[link] <= 1'b0;
      if (junk_in_reset && chance(50)) begin
        ingress_valid[link] <= 1'b1;
        ingress_first[link] <= chance(30);
        ingress_data[link] <= {4{32'(random_below(32'h7fffffff))}};
      end else begin
        ingress_valid[link] <= 1'b0;
      end
      return;
    end

    // a cell in transfer
    cut_short = 1'b0;
    if (link_beat[link] >= 0) begin
      id = link_cell[link];
      if (link_beat[link] == 2 && link_fault[link] == FAULT_GAP) begin
        if (verbose) $display("cycle %0d: link %0d drops valid on beat 2 of cell %0d", cycle + 1, link, id);
        link_fault[link] = FAULT_NONE;
        expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
        cut_short_cell(id);
        ingress_valid[link] <= 1'b0;
        ingress_first[link] <= 1'b0;
        link_beat[link] = -1;
        return;
      end
      if (link_beat[link] == 2 && link_fault[link] == FAULT_EARLY_FIRST) begin
        if (verbose) $display("cycle %0d: link %0d starts a cell on beat 2 of cell %0d", cycle + 1, link, id);
        link_fault[link] = FAULT_NONE;
        expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
        cut_short_cell(id);
        link_beat[link] = -1;
        cut_short = 1'b1;
      end else begin
        ingress_valid[link] <= 1'b1;
        ingress_first[link] <= 1'b0;
        ingress_data[link] <= beat_data(id, link, link_beat[link], cells[id].group);
        link_beat[link] = (link_beat[link] == 3) ? -1 : link_beat[link] + 1;
        return;
      end
    end

    // stray beat outside a cell
    if (link_fault[link] == FAULT_STRAY_BEAT) begin
      if (verbose) $display("cycle %0d: link %0d sends a beat outside a cell", cycle + 1, link);
      link_fault[link] = FAULT_NONE;
      expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
      drop_slack[link] = drop_slack[link] + 1;
      ingress_valid[link] <= 1'b1;
      ingress_first[link] <= 1'b0;
      ingress_data[link] <= 128'h0;
      return;
    end

    // a new cell
    no_credit = link_fault[link] == FAULT_NO_CREDIT && credits[link] == 0;
    start = cut_short || no_credit;
    if (!start && link_enable[link] && link_budget[link] != 0 && credits[link] > 0) begin
      // a cell to be cut short keeps a credit back for the cell that cuts it
      if (!(link_fault[link] == FAULT_EARLY_FIRST && credits[link] < 2)) start = chance(link_rate[link]);
    end
    if (!start) begin
      ingress_valid[link] <= 1'b0;
      ingress_first[link] <= 1'b0;
      return;
    end
    if (link_next_group_valid[link]) begin
      group = link_next_group[link];
      link_next_group_valid[link] = 1'b0;
    end else if (link_last_group[link] >= link_group_base[link] &&
                 link_last_group[link] < link_group_base[link] + link_group_count[link] && chance(link_repeat[link])) begin
      group = link_last_group[link];
    end else begin
      group = link_group_base[link] + random_below(link_group_count[link]);
    end
    link_last_group[link] = group;
    if (no_credit) begin
      if (verbose) $display("cycle %0d: link %0d starts cell %0d without a credit", cycle + 1, link, cells.size());
      link_fault[link] = FAULT_NONE;
      expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
      id = new_cell(link, group, 1'b1);
    end else begin
      id = new_cell(link, group, link_fault[link] == FAULT_GAP || link_fault[link] == FAULT_EARLY_FIRST);
      credits[link] = credits[link] - 1;
      if (link_budget[link] > 0) link_budget[link] = link_budget[link] - 1;
    end
    link_sent[link] = link_sent[link] + 1;
    link_cell[link] = id;
    ingress_valid[link] <= 1'b1;
    ingress_first[link] <= 1'b1;
    ingress_data[link] <= beat_data(id, link, 0, group[9:0]);
    link_beat[link] = 1;
  endtask

  // Everything at the pins happens at the falling edge of clk: outputs are
  // read there as the coming rising edge will sample them, and inputs are
  // driven there for that edge.
  always @(negedge clk) begin : cycle_step
    bit reset_next;
    bit live;
    bit ready_next;
    int coming;
    reset_next = hold_reset;
    rst_n <= !reset_next;
    if (reset_next && rst_n === 1'b1) flush_fabric();
    live = (rst_n === 1'b1) && !reset_next;
    coming = live ? since_reset + 1 : -1;

    // reset and start-up rules
    if (rst_n === 1'b0 && edges_in_reset >= 2) begin
      for (int link = 0; link < LINKS; link++) begin
        if (ingress_credit[link] !== 1'b0) fail($sformatf("ingress%0d_credit not low during fabric reset", link));
      end
      for (int port = 0; port < PORTS; port++) begin
        if (egress_valid[port] !== 1'b0) fail($sformatf("egress%0d_valid not low during fabric reset", port));
      end
      if (ahb_hreadyout !== 1'b0) fail("ahb_hreadyout not low during fabric reset");
    end
    if (live) begin
      if (coming <= 2 && ahb_hreadyout !== 1'b0) fail($sformatf("ahb_hreadyout high at edge %0d", coming));
      if (coming == 3 && ahb_hreadyout !== 1'b1) fail("ahb_hreadyout low at edge 3");
      for (int link = 0; link < LINKS; link++) begin
        if (coming < FIRST_CREDIT_EDGE && ingress_credit[link] !== 1'b0) begin
          fail($sformatf("ingress%0d_credit high at edge %0d, before edge %0d", link, coming, FIRST_CREDIT_EDGE));
        end
        if (coming >= FIRST_CREDIT_EDGE && coming <= LAST_INITIAL_CREDIT_EDGE && ingress_credit[link] !== 1'b1) begin
          fail($sformatf("ingress%0d_credit low at edge %0d of the initial 128", link, coming));
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        if (coming < FIRST_CREDIT_EDGE && egress_valid[port] !== 1'b0) begin
          fail($sformatf("egress%0d_valid high at edge %0d, before any cell can enter", port, coming));
        end
      end
    end

    // egress ports
    for (int port = 0; port < PORTS; port++) begin
      if (ready_alternate[port]) ready_next = (cycle + 1) % 2 == int'(ready_phase[port]);
      else ready_next = chance(ready_percent[port]);
      egress_ready[port] <= ready_next;
      if (live) begin
        if (previous_live[port] && previous_valid[port] && !previous_ready[port]) begin
          if (egress_valid[port] !== 1'b1) begin
            fail($sformatf("egress%0d: valid fell before its beat transferred", port));
          end else if (egress_first[port] !== previous_first[port] || egress_data[port] !== previous_data[port]) begin
            fail($sformatf("egress%0d: first or data changed before the beat transferred", port));
          end
        end
        if (egress_valid[port] === 1'b1 && egress_first[port] === 1'b1) egress_first_valid(port);
        if (egress_valid[port] === 1'b1 && ready_next) egress_transfer(port);
        if (verbose && tracing && port == 0 && egress_valid[port] !== 1'b1 && traced < 12) begin
          $display("cycle %0d: egress0 idle with %0d cells outstanding", cycle + 1, outstanding);
          traced = traced + 1;
        end
        if (egress_valid[port] !== 1'b1 && egress_valid[port] !== 1'b0) fail($sformatf("egress%0d_valid unknown", port));
      end
      previous_live[port] = live;
      previous_valid[port] = egress_valid[port] === 1'b1;
      previous_ready[port] = ready_next;
      previous_first[port] = egress_first[port] === 1'b1;
      previous_data[port] = egress_data[port];
    end

    // ingress links, then the credit of the coming edge
    for (int link = 0; link < LINKS; link++) begin
      link_step(link, live);
      if (credits[link] < credit_floor[link]) credit_floor[link] = credits[link];
      if (live && ingress_credit[link] === 1'b1) begin
        credits[link] = credits[link] + 1;
        link_credits_seen[link] = link_credits_seen[link] + 1;
        if (credits[link] > SLOTS) fail($sformatf("link %0d holds %0d credits, more than %0d", link, credits[link], SLOTS));
      end
    end
  end

  // latency of an isolated cell, from beat 0 at the ingress pins to beat 0 valid at egress
  function automatic void record_latency(input int id);
    int latency;
    if (cells[id].first_valid_ports == 8'h0) return;
    latency = cells[id].first_valid_cycle - cells[id].start_cycle;
    latency_samples = latency_samples + 1;
    if (latency > worst_latency) worst_latency = latency;
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("cell %0d of link %0d: latency %0d cycles, limit %0d", id, cells[id].link, latency, LATENCY_LIMIT));
    end
    if (cells[id].first_valid_skew || cells[id].first_valid_ports != cells[id].expected) begin
      fail($sformatf("cell %0d of link %0d: outputs %02h did not all start on one edge", id, cells[id].link,
                     cells[id].expected));
    end
  endfunction

  // AHB-Lite master: the caller is at a falling edge of clk, and the task
  // returns at the falling edge before the edge that ends the data phase
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                              input bit at_once = 1'b0);
    int guard;
    bit error_first;
    while (ahb_locked) @(negedge clk);
    ahb_locked = 1'b1;
    if (!at_once) @(negedge clk);

    // address phase, held until hready
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'd2;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < 5000) begin
      @(negedge clk);
      guard = guard + 1;
    end
    if (guard >= 5000) fail($sformatf("AHB address phase at %h never taken", address));
    ahb_address_cycle = cycle + 1;

    // data phase
    @(negedge clk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'd0;
    ahb_hwdata <= write ? write_data : 32'h0;
    error_first = 1'b0;
    guard = 0;
    while (ahb_hreadyout !== 1'b1 && guard < 5000) begin
      if (ahb_hresp === 1'b1) error_first = 1'b1;
      @(negedge clk);
      guard = guard + 1;
    end
    if (guard >= 5000) fail($sformatf("AHB data phase at %h never ended", address));
    ahb_wait_states = guard;
    ahb_done_cycle = cycle + 1;
    read_data = ahb_hrdata;
    error = ahb_hresp === 1'b1;
    if (error && !error_first) fail($sformatf("AHB ERROR at %h without its first cycle", address));
    if (!error && error_first) fail($sformatf("AHB first ERROR cycle at %h ended as OKAY", address));
    ahb_locked = 1'b0;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error, at_once);
    if (error) fail($sformatf("AHB write %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error);
    if (error) fail($sformatf("AHB read of %h got ERROR", address));
  endtask

  task automatic ahb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, data, expected));
  endtask

  function automatic logic [15:0] table_address(input int partition, input int word);
    return 16'(32'h400 * partition + 4 * word);
  endfunction

  // The shadow word is marked as changing one cycle before the address phase
  // and settled one cycle after the data phase, so cells at either edge may
  // take the old or the new bitmap.
  task automatic table_write(input int partition, input int word, input logic [31:0] value);
    @(negedge clk);
    table_new[partition][word] = value;
    table_pending[partition][word] = 1'b1;
    ahb_write(table_address(partition, word), value);
    if (since_reset > 500 && ahb_done_cycle - ahb_address_cycle > TABLE_ACCESS_LIMIT) begin
      fail($sformatf("group table write took %0d cycles, limit %0d", ahb_done_cycle - ahb_address_cycle,
                     TABLE_ACCESS_LIMIT));
    end
    @(negedge clk);
    table_word[partition][word] = value;
    table_pending[partition][word] = 1'b0;
  endtask

  task automatic table_check(input int partition, input int word);
    logic [31:0] data;
    ahb_read(table_address(partition, word), data);
    if (since_reset > 500 && ahb_done_cycle - ahb_address_cycle > TABLE_ACCESS_LIMIT) begin
      fail($sformatf("group table read took %0d cycles, limit %0d", ahb_done_cycle - ahb_address_cycle,
                     TABLE_ACCESS_LIMIT));
    end
    if (data !== table_word[partition][word]) begin
      fail($sformatf("GROUP_TABLE[%0d][%0d] reads %h, expected %h", partition, word, data, table_word[partition][word]));
    end
  endtask

  task automatic set_group(input int partition, input int group, input logic [7:0] bitmap);
    logic [31:0] value;
    value = table_word[partition][group / 4];
    value[8 * (group % 4) +: 8] = bitmap;
    table_write(partition, group / 4, value);
  endtask

  // BIST over AHB-Lite
  task automatic bist_status(output logic [31:0] status);
    ahb_read(BIST_STATUS, status);
  endtask

  task automatic bist_start_ahb();
    @(negedge clk);
    drop_state = DROP_MAYBE;
    ahb_write(BIST_CTRL, 32'h1);
  endtask

  // Cells are dropped in drop mode from the accepted start to the end of the
  // run. A run that was not refused leaves every table at zero.
  task automatic bist_follow(input bit expect_run, input int start_cycle, output logic [31:0] status,
                             output int done_cycle);
    int guard;
    guard = 0;
    do begin
      bist_status(status);
      if (status[STATUS_BUSY] && expect_run && drop_state != DROP_ALL) begin
        @(negedge clk);
        drop_state = DROP_ALL;
      end
      guard = guard + 1;
    end while (status[STATUS_BUSY] && guard < 4000);
    if (status[STATUS_BUSY]) fail("BIST run never ended");
    done_cycle = ahb_done_cycle;
    if (start_cycle >= 0 && done_cycle - start_cycle > BIST_CYCLE_LIMIT) begin
      fail($sformatf("BIST run took %0d cycles, limit %0d", done_cycle - start_cycle, BIST_CYCLE_LIMIT));
    end
    @(negedge clk);
    if (!status[STATUS_HELD]) clear_shadow();
    if (!expect_run) wait_cycles(32);
    drop_state = DROP_NONE;
  endtask

  // TAP driver: tms and tdi change at the falling edge of tck, tdo is read at the rising edge
  task automatic tap_step(input bit mode_select, input bit data_in, output bit data_out, input int expect_enable = 2);
    @(negedge tck);
    tms <= mode_select;
    tdi <= data_in;
    @(posedge tck);
    data_out = tdo;
    if (expect_enable == 1 && tdo_en !== 1'b1) fail("tdo_en low while shifting");
    if (expect_enable == 0 && tdo_en !== 1'b0) fail("tdo_en high outside Shift-IR and Shift-DR");
  endtask

  task automatic tap_idle(input int count);
    bit unused;
    for (int step = 0; step < count; step++) tap_step(1'b0, 1'b0, unused, 0);
  endtask

  task automatic tap_logic_reset();
    bit unused;
    for (int step = 0; step < 5; step++) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(input logic [3:0] code);
    bit unused;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, code[bit_index], captured[bit_index], 1);
    end
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic tap_data(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    bit unused;
    data_out = 32'h0;
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      tap_step(bit_index == length - 1, data_in[bit_index], data_out[bit_index], 1);
    end
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
  endtask

  task automatic tap_status(output logic [7:0] status);
    logic [31:0] data;
    tap_instruction(IR_BIST_STATUS);
    tap_data(8, 32'h0, data);
    status = data[7:0];
  endtask

  task automatic tap_expect_idcode();
    logic [31:0] data;
    tap_data(32, 32'h0, data);
    if (data !== IDCODE_VALUE) fail($sformatf("IDCODE reads %h, expected %h", data, IDCODE_VALUE));
  endtask

  // pulse trst_n between tck edges; two tck cycles in Test-Logic-Reset follow it
  task automatic tap_reset_pin();
    bit unused;
    @(negedge tck);
    #2.0;
    trst_n = 1'b0;
    @(posedge tck);
    #3.0;
    trst_n = 1'b1;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused, 0);
  endtask

  task automatic tap_start_request(output logic [7:0] status);
    logic [31:0] data;
    int guard;
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 32'h1, data);
    guard = 0;
    do begin
      tap_status(status);
      guard = guard + 1;
    end while (status[STATUS_WAITING] && guard < 50);
    if (status[STATUS_WAITING]) fail("TAP BIST start request never answered");
  endtask

  // common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // knobs that must line up with an edge are set at the rising edge
  task automatic set_reset(input bit value);
    @(posedge clk);
    hold_reset = value;
  endtask

  task automatic wait_credits_loaded();
    while (!(rst_n === 1'b1 && since_reset > LAST_INITIAL_CREDIT_EDGE + 1)) @(negedge clk);
  endtask

  task automatic fabric_reset(input int length);
    set_reset(1'b1);
    repeat (length) @(posedge clk);
    hold_reset = 1'b0;
    @(negedge clk);
  endtask

  task automatic all_ready(input int percent);
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = percent;
      ready_alternate[port] = 1'b0;
    end
  endtask

  task automatic links_run(input int first_link, input int last_link, input int rate, input int group_base,
                           input int group_count);
    for (int link = first_link; link <= last_link; link++) begin
      link_group_base[link] = group_base;
      link_group_count[link] = group_count;
      link_rate[link] = rate;
      link_budget[link] = -1;
      link_enable[link] = 1'b1;
    end
  endtask

  task automatic send_cell(input int link, input int group);
    link_next_group[link] = group;
    link_next_group_valid[link] = 1'b1;
    link_budget[link] = 1;
    link_rate[link] = 100;
    link_enable[link] = 1'b1;
    for (int waited = 0; link_next_group_valid[link]; waited++) begin
      if (waited == 5000) begin
        fail($sformatf("link %0d could not start a cell for 5000 cycles (%0d credits)", link, credits[link]));
        link_next_group_valid[link] = 1'b0;
        link_budget[link] = 0;
        break;
      end
      @(negedge clk);
    end
  endtask

  task automatic stop_links();
    bit busy;
    for (int link = 0; link < LINKS; link++) link_enable[link] = 1'b0;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int link = 0; link < LINKS; link++) busy |= link_beat[link] >= 0;
    end while (busy);
  endtask

  task automatic wait_outstanding(input int limit);
    int start;
    start = cycle;
    while (outstanding > 0 && cycle - start < limit) @(negedge clk);
  endtask

  task automatic drain();
    int start;
    int shown;
    stop_links();
    all_ready(100);
    start = cycle;
    while ((outstanding > 0 || cycle - last_transfer_cycle < 200) && cycle - start < 40000) @(negedge clk);
    if (outstanding > 0) begin
      fail($sformatf("%0d cells never left", outstanding));
      shown = 0;
      for (int id = epoch_first_cell; id < cells.size() && shown < 8; id++) begin
        if (!cells[id].complete && !cells[id].has_alternate && cells[id].expected != 8'h0) begin
          $display("  cell %0d link %0d group %0d bitmap %02h started %02h left on %02h, entered at cycle %0d", id,
                   cells[id].link, cells[id].group, cells[id].expected, cells[id].started, cells[id].seen,
                   cells[id].start_cycle);
          shown++;
        end
      end
    end
  endtask

  // every cell since the last fabric reset, every credit and both counters
  task automatic final_checks();
    int dropped [LINKS];
    logic [31:0] count;
    drain();
    wait_cycles(300);
    for (int link = 0; link < LINKS; link++) begin
      dropped[link] = 0;
      if (credits[link] != SLOTS) begin
        fail($sformatf("link %0d holds %0d credits after the drain, expected %0d", link, credits[link], SLOTS));
      end
    end
    for (int id = epoch_first_cell; id < cells.size(); id++) begin
      if (cells[id].flushed) continue;
      if (!(cells[id].seen == cells[id].expected || (cells[id].has_alternate && cells[id].seen == cells[id].alternate))) begin
        fail($sformatf("cell %0d of link %0d group %0d left on %02h, expected %02h%s", id, cells[id].link,
                       cells[id].group, cells[id].seen, cells[id].expected,
                       cells[id].has_alternate ? $sformatf(" or %02h", cells[id].alternate) : ""));
      end else if (cells[id].started != cells[id].seen) begin
        fail($sformatf("cell %0d of link %0d left part of a cell on %02h", id, cells[id].link,
                       cells[id].started & ~cells[id].seen));
      end
      if (cells[id].seen == 8'h0) dropped[cells[id].link]++;
    end
    for (int link = 0; link < LINKS; link++) begin
      ahb_read(16'(DROP_COUNT_BASE + 4 * link), count);
      if (int'(count) < dropped[link] || int'(count) > dropped[link] + drop_slack[link]) begin
        fail($sformatf("DROP_COUNT[%0d] is %0d, expected %0d%s", link, count, dropped[link],
                       drop_slack[link] > 0 ? $sformatf(" to %0d", dropped[link] + drop_slack[link]) : ""));
      end
      ahb_read(16'(PROTOCOL_ERRORS_BASE + 4 * link), count);
      if (int'(count) != expected_protocol_errors[link]) begin
        fail($sformatf("PROTOCOL_ERRORS[%0d] is %0d, expected %0d", link, count, expected_protocol_errors[link]));
      end
    end
  endtask

  task automatic show_window(input string name, input int beats_before [PORTS], input int sent_before [LINKS]);
    string line;
    line = $sformatf("%s: beats by port", name);
    for (int port = 0; port < PORTS; port++) line = {line, $sformatf(" %0d", port_transfers[port] - beats_before[port])};
    line = {line, ", cells by link"};
    for (int link = 0; link < LINKS; link++) line = {line, $sformatf(" %0d", link_sent[link] - sent_before[link])};
    line = {line, ", fewest credits"};
    for (int link = 0; link < LINKS; link++) line = {line, $sformatf(" %0d", credit_floor[link])};
    $display("%s", line);
  endtask

  task automatic open_window(output int beats_before [PORTS], output int sent_before [LINKS]);
    for (int port = 0; port < PORTS; port++) beats_before[port] = port_transfers[port];
    for (int link = 0; link < LINKS; link++) begin
      sent_before[link] = link_sent[link];
      credit_floor[link] = credits[link];
    end
  endtask

  // cells that entered before the start and were still held when the run looked
  function automatic int last_departure(input int entered_by);
    int last;
    last = 0;
    for (int id = epoch_first_cell; id < cells.size(); id++) begin
      if (!cells[id].flushed && cells[id].start_cycle <= entered_by + 8 && cells[id].seen != 8'h0 &&
          cells[id].done_cycle > last) last = cells[id].done_cycle;
    end
    return last;
  endfunction

  function automatic void check_dropped_between(input int first_cycle, input int last_cycle);
    for (int id = epoch_first_cell; id < cells.size(); id++) begin
      if (!cells[id].flushed && cells[id].start_cycle > first_cycle && cells[id].start_cycle < last_cycle &&
          cells[id].seen != 8'h0) begin
        fail($sformatf("cell %0d of link %0d entered in drop mode at cycle %0d and left on %02h", id, cells[id].link,
                       cells[id].start_cycle, cells[id].seen));
      end
    end
  endfunction

  function automatic int beats_so_far(input int first_port, input int last_port);
    int total;
    total = 0;
    for (int port = first_port; port <= last_port; port++) total += port_transfers[port];
    return total;
  endfunction

  task automatic own_output_tables();
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int word = 0; word < 4; word++) table_write(partition, word, {4{8'(1 << partition)}});
    end
  endtask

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
      2: return 8'(random_below(256));
      default: return 8'(1 << random_below(8)) | 8'(1 << random_below(8));
    endcase
  endfunction

  task automatic mixed_tables(input int words);
    logic [31:0] value;
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int word = 0; word < words; word++) begin
        value = {any_bitmap(), any_bitmap(), any_bitmap(), any_bitmap()};
        table_write(partition, word, value);
      end
    end
  endtask

  // runs
  task automatic test_linerate();
    int beats;
    int start;
    real rate;
    int beats_before [PORTS];
    int sent_before [LINKS];
    own_output_tables();
    links_run(0, LINKS - 1, 100, 0, 16);
    wait_cycles(400);
    beats = beats_so_far(0, PORTS - 1);
    start = cycle;
    open_window(beats_before, sent_before);
    tracing = 1'b1;
    wait_cycles(4000);
    tracing = 1'b0;
    show_window("line rate", beats_before, sent_before);
    rate = real'(beats_so_far(0, PORTS - 1) - beats) / real'(cycle - start);
    $display("FIGURE linerate_beats_per_cycle %0.2f", rate);
    if (rate < 7.92) fail($sformatf("line rate %0.3f beats per cycle, goal 7.92", rate));
    final_checks();
  endtask

  task automatic test_workload();
    int beats;
    int start;
    real utilization;
    logic [31:0] value;
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int word = 0; word < 4; word++) begin
        value = {four_outputs(), four_outputs(), four_outputs(), four_outputs()};
        table_write(partition, word, value);
      end
    end
    links_run(0, LINKS - 1, 100, 0, 16);
    wait_cycles(400);
    beats = beats_so_far(0, PORTS - 1);
    start = cycle;
    wait_cycles(4000);
    utilization = real'(beats_so_far(0, PORTS - 1) - beats) / real'(PORTS * (cycle - start));
    $display("FIGURE workload_egress_utilization %0.2f", utilization);
    final_checks();
  endtask

  task automatic test_latency();
    int id;
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, 0, {8'(1 << link) | 8'(1 << ((link + 5) % 8)), 8'hFF, 8'(1 << ((link + 3) % 8)),
                            8'(1 << link)});
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int group = 0; group < 4; group++) begin
        id = cells.size();
        send_cell(link, group);
        wait_outstanding(2000);
        wait_cycles(24);
        record_latency(id);
      end
    end
    if (latency_samples != 4 * LINKS) fail($sformatf("latency measured on %0d cells of %0d", latency_samples, 4 * LINKS));
    $display("FIGURE latency_cycles %0d", worst_latency);
    final_checks();
  endtask

  // split a hierarchical name at its dots
  function automatic void name_parts(input string name, output string parts [$]);
    string part;
    parts.delete();
    part = "";
    for (int index = 0; index < name.len(); index++) begin
      if (name.getc(index) == 8'h2e) begin
        parts.push_back(part);
        part = "";
      end else begin
        part = {part, string'(name.getc(index))};
      end
    end
    parts.push_back(part);
  endfunction

  // The macro models take PATH as they do in a flattened netlist: each part
  // of PATH ends one part of the instance path, in order, and the last part
  // ends the last.
  function automatic bit path_matches(input string name, input string path);
    string parts [$];
    string wanted [$];
    int next;
    name_parts(name, parts);
    name_parts(path, wanted);
    next = 0;
    foreach (wanted[index]) begin
      while (next < parts.size() && !(parts[next].len() >= wanted[index].len() &&
             parts[next].substr(parts[next].len() - wanted[index].len(), parts[next].len() - 1) == wanted[index])) begin
        next++;
      end
      if (next >= parts.size()) return 1'b0;
      next++;
    end
    return next == parts.size();
  endfunction

  // +sram_fault=PATH,ADDR,BIT makes a bit read as 1 in every macro that PATH
  // names, so one argument can name several macros.
  task automatic parse_fault(output logic [47:0] failing, output int address);
    string fault;
    string path;
    string instance_path;
    string names [6];
    int widths [6];
    int first_comma;
    int second_comma;
    int bit_index;
    names[0] = "u_buffer.u_bank_a.u_ram_lo.u_macro";
    names[1] = "u_buffer.u_bank_a.u_ram_hi.u_macro";
    names[2] = "u_buffer.u_bank_b.u_ram_lo.u_macro";
    names[3] = "u_buffer.u_bank_b.u_ram_hi.u_macro";
    names[4] = "u_lists.u_descriptor_ram.u_macro";
    names[5] = "u_header.u_group_table.u_macro";
    widths = '{64, 64, 64, 64, 64, 32};
    failing = 48'h0;
    address = 0;
    if (!$value$plusargs("sram_fault=%s", fault)) return;
    first_comma = -1;
    second_comma = -1;
    for (int index = 0; index < fault.len(); index++) begin
      if (fault.getc(index) == 8'h2c) begin
        if (first_comma < 0) first_comma = index;
        else if (second_comma < 0) second_comma = index;
      end
    end
    if (first_comma < 1 || second_comma < 0) begin
      fail($sformatf("cannot read +sram_fault=%s", fault));
      return;
    end
    path = fault.substr(0, first_comma - 1);
    address = fault.substr(first_comma + 1, second_comma - 1).atoi();
    bit_index = fault.substr(second_comma + 1, fault.len() - 1).atoi();

    // the descriptor RAM has 128 words and the group table 32 bits
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int kind = 0; kind < 6; kind++) begin
        instance_path = $sformatf("mcr_tb.dut.u_partition%0d.%s", partition, names[kind]);
        if (path_matches(instance_path, path) && address >= 0 && address < (kind == 4 ? 128 : 256) &&
            bit_index >= 0 && bit_index < widths[kind]) begin
          failing[6 * partition + kind] = 1'b1;
        end
      end
    end
    if (failing == 48'h0) fail($sformatf("+sram_fault=%s makes no macro fail", fault));
  endtask

  task automatic check_results_ahb(input logic [47:0] failing, input int fault_address, input bit source_tap);
    logic [31:0] data;
    logic [31:0] expected;
    bist_status(data);
    expected = 32'h0;
    expected[STATUS_DONE] = 1'b1;
    expected[STATUS_PASS] = failing == 48'h0;
    expected[STATUS_SOURCE] = source_tap;
    if (data[5:0] !== expected[5:0]) fail($sformatf("BIST_STATUS %h after the run, expected %h", data[5:0], expected[5:0]));
    ahb_expect(BIST_FAIL_LO, failing[31:0], "BIST_FAIL_LO");
    ahb_expect(BIST_FAIL_HI, {16'h0, failing[47:32]}, "BIST_FAIL_HI");
    for (int macro = 0; macro < MACROS; macro++) begin
      expected = failing[macro] ? 32'h100 | 32'(fault_address) : 32'h0;
      ahb_expect(16'(BIST_RESULT_BASE + 4 * macro), expected, $sformatf("BIST_RESULT[%0d]", macro));
    end
  endtask

  function automatic logic [15:0] tap_result_expected(input int macro, input logic [47:0] failing, input int fault_address);
    logic [15:0] expected;
    expected = 16'(macro);
    expected[15] = 1'b1;
    if (failing[macro]) begin
      expected[14] = 1'b1;
      expected[13:6] = 8'(fault_address);
    end
    return expected;
  endfunction

  // Each scan captures the macro named by the previous one, so every index
  // after the first costs one scan.
  task automatic tap_check_results(input int macros [$], input logic [47:0] failing, input int fault_address);
    logic [31:0] data;
    logic [15:0] expected;
    tap_instruction(IR_BIST_RESULT);
    tap_data(16, 32'(macros[0]), data);
    for (int index = 0; index < macros.size(); index++) begin
      tap_data(16, index + 1 < macros.size() ? 32'(macros[index + 1]) : 32'h0, data);
      expected = tap_result_expected(macros[index], failing, fault_address);
      if (data[15:0] !== expected) begin
        fail($sformatf("TAP BIST_RESULT of macro %0d is %h, expected %h", macros[index], data[15:0], expected));
      end
    end
  endtask

  task automatic test_mbist();
    logic [47:0] failing;
    int fault_address;
    int start_cycle;
    int done_cycle;
    int target;
    int kept_index;
    int worst_cycles;
    int indexes [$];
    logic [7:0] tap_answer;
    logic [31:0] status;
    logic [31:0] old_result;
    logic [31:0] data;
    bit started;
    parse_fault(failing, fault_address);
    target = 3;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (failing[macro]) target = macro;
    end
    table_write(2, 5, 32'h01020304);

    // run started from the TAP
    drop_state = DROP_MAYBE;
    tap_start_request(tap_answer);
    if (!tap_answer[STATUS_ACCEPTED]) fail("TAP BIST start refused with no run busy");
    bist_follow(1'b1, -1, status, done_cycle);
    check_results_ahb(failing, fault_address, 1'b1);
    tap_status(tap_answer);
    if (!tap_answer[STATUS_DONE] || tap_answer[STATUS_BUSY] || tap_answer[STATUS_PASS] != (failing == 48'h0)) begin
      fail($sformatf("TAP BIST_STATUS %b after the run", tap_answer));
    end

    // the first failing macro, every index one bit away from it, and both ends
    indexes.push_back(target);
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      if ((target ^ (1 << bit_index)) < MACROS) indexes.push_back(target ^ (1 << bit_index));
    end
    indexes.push_back(0);
    indexes.push_back(MACROS - 1);
    tap_check_results(indexes, failing, fault_address);

    // The macro index is 0 after trst_n, and a Test-Logic-Reset entered with tms leaves it unchanged (interface
    // specification, TAP). Each part names a macro, resets the TAP, and checks the first capture of BIST_RESULT,
    // which comes before any Update-DR.
    kept_index = target == 0 ? MACROS / 2 : target;
    tap_instruction(IR_BIST_RESULT);
    tap_data(16, 32'(kept_index), data);
    tap_logic_reset();
    tap_instruction(IR_BIST_RESULT);
    tap_data(16, 32'(MACROS - 1), data);
    if (data[15:0] !== tap_result_expected(kept_index, failing, fault_address)) begin
      fail($sformatf("TAP BIST_RESULT after a Test-Logic-Reset from tms is %h, expected macro %0d's %h", data[15:0],
                     kept_index, tap_result_expected(kept_index, failing, fault_address)));
    end
    tap_reset_pin();
    tap_instruction(IR_BIST_RESULT);
    tap_data(16, 32'h0, data);
    if (data[15:0] !== tap_result_expected(0, failing, fault_address)) begin
      fail($sformatf("TAP BIST_RESULT after trst_n is %h, expected macro 0's %h", data[15:0],
                     tap_result_expected(0, failing, fault_address)));
    end
    table_check(2, 5);

    // Runs started over AHB-Lite while the TAP captures BIST_RESULT. The
    // capture must see either the old result with done or zero fields
    // without done, and the AHB-Lite view must not change for 64 cycles.
    worst_cycles = 0;
    for (int attempt = 0; attempt < 2; attempt++) begin
      ahb_read(16'(BIST_RESULT_BASE + 4 * target), old_result);
      tap_instruction(IR_BIST_RESULT);
      tap_data(16, 32'(target), data);
      started = 1'b0;
      fork
        begin
          bit unused;
          logic [15:0] captured;
          tap_step(1'b1, 1'b0, unused, 0);
          started = 1'b1;
          tap_step(1'b0, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          for (int bit_index = 0; bit_index < 16; bit_index++) begin
            tap_step(bit_index == 15, 1'b0, captured[bit_index], 1);
          end
          tap_step(1'b1, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          if (captured[5:0] !== 6'(target)) fail($sformatf("TAP BIST_RESULT captured index %0d", captured[5:0]));
          if (captured[15] && captured[14:6] !== {old_result[8], old_result[7:0]}) begin
            fail($sformatf("TAP captured result %h of macro %0d with done high while the old result was %h", captured,
                           target, old_result[8:0]));
          end
          if (!captured[15] && captured[14:6] !== 9'h0) begin
            fail($sformatf("TAP captured result fields %h with done low", captured[14:6]));
          end
        end
        begin
          while (!started) @(negedge clk);
          wait_cycles(attempt * 10);
          bist_start_ahb();
          start_cycle = ahb_done_cycle;
          while (cycle < start_cycle + RESULT_HOLD_CYCLES - 2) begin
            ahb_read(16'(BIST_RESULT_BASE + 4 * target), data);
            if (data !== old_result) begin
              fail($sformatf("BIST_RESULT[%0d] changed to %h %0d cycles after done fell", target, data,
                             ahb_done_cycle - start_cycle));
            end
          end
          bist_follow(1'b1, start_cycle, status, done_cycle);
        end
      join
      if (done_cycle - start_cycle > worst_cycles) worst_cycles = done_cycle - start_cycle;
      check_results_ahb(failing, fault_address, 1'b0);
    end
    $display("FIGURE mbist_cycles %0d", worst_cycles);
  endtask

  task automatic expect_no_run(input int length);
    logic [31:0] status;
    int start;
    start = cycle;
    while (cycle - start < length) begin
      bist_status(status);
      if (status[STATUS_BUSY]) begin
        fail("a BIST run started that nobody asked for");
        break;
      end
      wait_cycles(40);
    end
  endtask

  // An AHB-Lite transfer whose data phase is cut by a fabric reset DELAY
  // edges after its address phase. It must end at edge 3 with OKAY, and a
  // read must return 0.
  task automatic cut_transfer(input bit write, input logic [15:0] address, input logic [31:0] value, input int delay);
    logic [31:0] data;
    bit error;
    int address_cycle;
    int done_edge;
    address_cycle = ahb_address_cycle;
    fork
      ahb_transfer(write, address, 3'd2, value, data, error);
      begin
        do @(posedge clk); while (ahb_address_cycle == address_cycle);
        repeat (delay) @(posedge clk);
        hold_reset = 1'b1;
        @(negedge clk);
        if (ahb_hreadyout !== 1'b0) fail($sformatf("transfer at %h was not in a wait state when rst_n fell", address));
        repeat (9) @(posedge clk);
        hold_reset = 1'b0;
      end
    join
    done_edge = since_reset + 1;
    if (done_edge != 3) begin
      fail($sformatf("%s at %h cut by a fabric reset %0d edges into its data phase ended at edge %0d, expected 3",
                     write ? "write" : "read", address, delay, done_edge));
    end
    if (error) fail($sformatf("transfer at %h cut by a fabric reset ended with ERROR", address));
    if (!write && data !== 32'h0) fail($sformatf("read of %h cut by a fabric reset returned %h", address, data));
  endtask

  // a bench cycle number as an edge after the last fabric reset
  function automatic int edge_of(input int at_cycle);
    return at_cycle - cycle + since_reset;
  endfunction

  // An AHB-Lite transfer whose address phase is sampled at the first edge of
  // a fabric reset. hreadyout is still high at that edge, so the master takes
  // the address phase as done, and the transfer must end at edge 3 with OKAY,
  // a read returning 0.
  task automatic cut_address(input bit write, input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    int first_reset_cycle;
    int done_edge;
    set_reset(1'b1);
    @(negedge clk);
    first_reset_cycle = cycle + 1;
    fork
      ahb_transfer(write, address, 3'd2, value, data, error, 1'b1);
      begin
        repeat (10) @(posedge clk);
        hold_reset = 1'b0;
      end
    join
    if (ahb_address_cycle != first_reset_cycle) begin
      fail($sformatf("address phase at %h was not sampled at the first edge of the fabric reset", address));
    end
    done_edge = since_reset + 1;
    if (done_edge != 3) begin
      fail($sformatf("%s at %h cut by a fabric reset in its address phase ended at edge %0d, expected 3",
                     write ? "write" : "read", address, done_edge));
    end
    if (error) fail($sformatf("transfer at %h cut by a fabric reset in its address phase ended with ERROR", address));
    if (!write && data !== 32'h0) begin
      fail($sformatf("read of %h cut by a fabric reset in its address phase returned %h", address, data));
    end
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic [7:0] tap_answer;
    bit error;
    int done_cycle;

    // a cell right after the first credit, before any table write, is dropped
    for (int link = 0; link < LINKS; link++) begin
      link_next_group[link] = 4 * link + 1;
      link_next_group_valid[link] = 1'b1;
      link_budget[link] = 1;
      link_rate[link] = 100;
      link_enable[link] = 1'b1;
    end
    fabric_reset(10);
    wait_credits_loaded();
    for (int link = 0; link < LINKS; link++) begin
      if (link_sent[link] == 0) fail($sformatf("link %0d sent nothing after the first credit", link));
    end
    final_checks();

    // fabric reset alone in mid-traffic, junk on the links while it is held,
    // and a table write presented in the first cycle after it
    table_write(1, 1, 32'h11223344);
    table_write(6, 0, 32'h80402010);
    mixed_tables(4);
    links_run(0, LINKS - 1, 80, 0, 16);
    all_ready(70);
    tap_instruction(IR_BIST_STATUS);
    wait_cycles(600);
    junk_in_reset = 1'b1;
    set_reset(1'b1);
    repeat (20) @(posedge clk);
    hold_reset = 1'b0;
    junk_in_reset = 1'b0;
    @(negedge clk);
    table_new[0][3] = 32'h0A0B0C0D;
    table_pending[0][3] = 1'b1;
    ahb_transfer(1'b1, table_address(0, 3), 3'd2, 32'h0A0B0C0D, data, error, 1'b1);
    if (error) fail("table write in the first cycle after reset got ERROR");
    if (edge_of(ahb_address_cycle) != 3) begin
      fail($sformatf("table write presented in the first cycle after reset was taken at edge %0d, expected 3",
                     edge_of(ahb_address_cycle)));
    end
    @(negedge clk);
    table_word[0][3] = 32'h0A0B0C0D;
    table_pending[0][3] = 1'b0;
    wait_credits_loaded();
    tap_data(8, 32'h0, data);
    if (data[7:0] !== 8'h00) fail($sformatf("TAP lost its instruction over a fabric reset (read %h)", data[7:0]));
    table_check(0, 3);
    table_check(1, 1);
    table_check(6, 0);
    links_run(0, LINKS - 1, 60, 0, 16);
    wait_cycles(800);
    final_checks();

    // TAP reset alone in mid-traffic, and an access right after it
    mixed_tables(4);
    links_run(0, LINKS - 1, 80, 0, 16);
    all_ready(70);
    wait_cycles(200);
    tap_reset_pin();
    tap_expect_idcode();
    wait_cycles(300);
    final_checks();

    // fabric reset in mid-BIST
    links_run(0, LINKS - 1, 80, 0, 16);
    bist_start_ahb();
    wait_cycles(400);
    fabric_reset(10);
    wait_credits_loaded();
    ahb_expect(BIST_STATUS, 32'h0, "BIST_STATUS after a fabric reset in mid-run");
    ahb_read(UNIT_STATUS, data);
    if (data[3:0] !== 4'b0001) fail($sformatf("UNIT_STATUS %b after a fabric reset in mid-run", data[3:0]));
    mixed_tables(4);
    links_run(0, LINKS - 1, 80, 0, 16);
    expect_no_run(1500);
    final_checks();

    // TAP reset in mid-BIST: the run goes on and no other starts. The links
    // are quiet at the start so that no cell is held, and send again in the run.
    own_output_tables();
    all_ready(100);
    stop_links();
    wait_cycles(100);
    drop_state = DROP_MAYBE;
    tap_start_request(tap_answer);
    if (!tap_answer[STATUS_ACCEPTED]) fail("TAP BIST start refused with no run busy");
    links_run(0, LINKS - 1, 20, 0, 16);
    tap_reset_pin();
    tap_expect_idcode();
    bist_follow(1'b1, -1, status, done_cycle);
    if (status[5:0] !== 6'b100110) fail($sformatf("BIST_STATUS %b after a run with a TAP reset in it", status[5:0]));
    expect_no_run(1000);

    // neither reset starts a run after a finished one
    fabric_reset(10);
    wait_credits_loaded();
    ahb_expect(BIST_STATUS, 32'h0, "BIST_STATUS after a fabric reset");
    expect_no_run(1000);
    tap_reset_pin();
    expect_no_run(1000);

    // a TAP request held through a fabric reset is refused
    tap_instruction(IR_BIST_CTRL);
    set_reset(1'b1);
    tap_data(1, 32'h1, data);
    repeat (100) @(posedge clk);
    hold_reset = 1'b0;
    @(negedge clk);
    wait_credits_loaded();
    tap_status(tap_answer);
    for (int poll = 0; poll < 20 && tap_answer[STATUS_WAITING]; poll++) tap_status(tap_answer);
    if (tap_answer[STATUS_WAITING] || tap_answer[STATUS_ACCEPTED]) begin
      fail($sformatf("TAP request held through a fabric reset answered %b, expected refused", tap_answer));
    end
    expect_no_run(1000);
    mixed_tables(4);
    links_run(0, LINKS - 1, 60, 0, 16);
    wait_cycles(400);
    final_checks();

    // transfers cut by a fabric reset in their data phase, each followed by a
    // check that it changed nothing and that the bus works at once
    for (int delay = 0; delay < 6; delay++) begin
      table_write(0, 9, 32'h5A5A5A5A);
      cut_transfer(1'b1, table_address(0, 9), 32'hC0DE0000 | 32'(delay), delay);
      table_check(0, 9);
      table_write(0, 9, 32'h01020408);
      table_check(0, 9);
    end
    cut_transfer(1'b1, BIST_CTRL, 32'h1, 0);
    ahb_expect(BIST_STATUS, 32'h0, "BIST_STATUS after a BIST start cut by a fabric reset");
    wait_credits_loaded();
    expect_no_run(300);
    table_write(5, 2, 32'h11111111);
    cut_transfer(1'b0, table_address(5, 2), 32'h0, 3);
    ahb_write(16'h3000, 32'h1);
    ahb_expect(UNIT_STATUS, 32'h0, "UNIT_STATUS in the table clear after a fabric reset");
    table_check(5, 2);
    wait_credits_loaded();
    ahb_expect(UNIT_STATUS, 32'h1, "UNIT_STATUS before a read cut by a fabric reset");
    cut_transfer(1'b0, UNIT_STATUS, 32'h0, 0);
    wait_credits_loaded();
    ahb_expect(UNIT_STATUS, 32'h1, "UNIT_STATUS after a transfer cut by a fabric reset");

    // transfers cut by a fabric reset in their address phase: a read of a
    // register that reads 1 until the reset, and a table write that leaves
    // the word as the clear left it
    cut_address(1'b0, UNIT_STATUS, 32'h0);
    wait_credits_loaded();
    ahb_expect(UNIT_STATUS, 32'h1, "UNIT_STATUS before a write cut by a fabric reset");
    table_write(2, 7, 32'h3C3C3C3C);
    cut_address(1'b1, table_address(2, 7), 32'h77777777);
    wait_credits_loaded();
    table_check(2, 7);
    own_output_tables();
    links_run(0, LINKS - 1, 60, 0, 16);
    wait_cycles(400);
    final_checks();
  endtask

  task automatic test_stall();
    int id;
    int start;
    int worst_wait;
    int stretch_start;
    int stretch_beats [2];
    mixed_tables(4);
    links_run(0, LINKS - 1, 60, 0, 16);
    all_ready(50);
    wait_cycles(3000);
    stop_links();

    // a multicast pass that meets one of its outputs still stalled
    table_write(0, 5, {24'h0, 8'h03});
    table_write(1, 5, {24'h0, 8'h02});
    table_write(2, 5, {8'h0, 8'h20, 8'h10, 8'h01});
    all_ready(100);
    // A partition whose granted passes include the stalled port cannot free a slot until that port moves, so
    // the buffers are drained first and each link holds credits before its cell meets the stall.
    wait_outstanding(20000);
    if (outstanding > 0) fail($sformatf("%0d cells still held before the pass-boundary stalls", outstanding));
    for (int attempt = 0; attempt < 24; attempt++) begin
      @(posedge clk);
      ready_percent[1] = 0;
      send_cell(1, 20);
      send_cell(2, 20);
      send_cell(0, 20);
      wait_cycles(random_below(14));
      @(posedge clk);
      ready_percent[0] = (attempt % 2 == 0) ? 100 : 40;
      ready_percent[1] = 100;
      wait_outstanding(2000);
    end
    all_ready(100);

    // back-to-back passes of one partition to different outputs, the first stalled at random
    links_run(2, 2, 100, 21, 2);
    ready_percent[4] = 30;
    wait_cycles(2000);
    final_checks();

    // Outputs 0 and 1 ready on alternate edges, each oversubscribed by two
    // unicast streams. One of them is not ready in every cycle, and neither
    // is ever stuck, so a claim for both must still withhold them.
    for (int partition = 0; partition < LINKS; partition++) table_write(partition, 12, {8'h00, 8'h03, 8'h02, 8'h01});
    @(posedge clk);
    ready_alternate[0] = 1'b1;
    ready_phase[0] = 1'b0;
    ready_alternate[1] = 1'b1;
    ready_phase[1] = 1'b1;
    links_run(1, 2, 100, 48, 1);
    links_run(3, 4, 100, 49, 1);
    links_run(5, LINKS - 1, 30, 0, 16);
    wait_cycles(200);
    stretch_start = cycle;
    for (int port = 0; port < 2; port++) stretch_beats[port] = port_transfers[port];
    worst_wait = 0;
    for (int count = 0; count < 12; count++) begin
      send_cell(0, 50);
      id = link_cell[0];
      start = cycle;
      while (!cells[id].complete && cycle - start < CLAIM_WAIT_LIMIT) @(negedge clk);
      if (!cells[id].complete) begin
        fail($sformatf("cell %0d to outputs 0 and 1 still held after %0d cycles with their ready alternating", id,
                       CLAIM_WAIT_LIMIT));
      end else if (cells[id].done_cycle - cells[id].start_cycle > worst_wait) begin
        worst_wait = cells[id].done_cycle - cells[id].start_cycle;
      end
      wait_cycles(random_below(40));
    end
    for (int port = 0; port < 2; port++) stretch_beats[port] = port_transfers[port] - stretch_beats[port];
    $display("alternating ready: %0d and %0d beats on outputs 0 and 1 in %0d cycles, worst wait of a cell to both %0d cycles",
             stretch_beats[0], stretch_beats[1], cycle - stretch_start, worst_wait);
    final_checks();
  endtask

  task automatic test_hotspot();
    int beats;
    int id;
    int first_cell;
    int worst_wait;
    int earliest_start;
    int first_edge;
    int start;
    real rate;
    int port_beats [PORTS];
    int beats_before [PORTS];
    int sent_before [LINKS];
    for (int partition = 0; partition < LINKS; partition++) begin
      table_write(partition, 0, {4{8'h01}});
      table_write(partition, 1, {4{8'h02}});
      table_write(partition, 2, {{3{8'h03}}, 8'h01});
      table_write(partition, 3, {8'h10, 8'h08, 8'h04, 8'h02});
      table_write(partition, 4, {8'h02, 8'h80, 8'h40, 8'h20});
    end
    all_ready(100);

    // two links to output 0 only
    links_run(0, 1, 100, 0, 4);
    wait_cycles(400);
    beats = port_transfers[0];
    start = cycle;
    open_window(beats_before, sent_before);
    wait_cycles(3000);
    show_window("hot spot", beats_before, sent_before);
    rate = real'(port_transfers[0] - beats) / real'(cycle - start);
    $display("FIGURE hotspot_beats_per_cycle %0.2f", rate);
    if (rate < 0.99) fail($sformatf("hot spot output 0 at %0.3f beats per cycle", rate));
    final_checks();

    // bitmap 0x03 while unicast streams keep outputs 0 and 1 busy
    for (int pattern = 0; pattern < 2; pattern++) begin
      link_wait_limit[0] = 2000;
      if (pattern == 0) begin
        links_run(1, 1, 100, 0, 4);
        links_run(2, 2, 100, 4, 4);
      end else begin
        links_run(1, LINKS - 1, 100, 0, 8);
      end
      links_run(0, 0, 3, 9, 3);
      link_budget[0] = 24;
      while (link_budget[0] != 0) @(negedge clk);
      wait_cycles(200);
      link_wait_limit[0] = 0;
      final_checks();
    end

    // Three-output cells from each link in turn, one at a time, while two
    // other links stream to outputs 0 and 1 at line rate. The streams start
    // two cycles apart, so that outputs 0 and 1 are not free together and
    // each cell has to claim them.
    for (int partition = 0; partition < LINKS; partition++) begin
      table_write(partition, 5, {8'h00, 8'h00, 8'h00, 8'h07});
      table_write(partition, 6, {8'h00, 8'h04, 8'h02, 8'h01});
    end
    first_cell = cells.size();
    for (int link = 0; link < LINKS; link++) begin
      for (int count = 0; count < 2; count++) begin
        links_run((link + 1) % LINKS, (link + 1) % LINKS, 100, 24, 1);
        wait_cycles(2);
        links_run((link + 2) % LINKS, (link + 2) % LINKS, 100, 25, 1);
        wait_cycles(40);
        send_cell(link, 20);
        id = link_cell[link];
        start = cycle;
        while (!cells[id].complete && cycle - start < CLAIM_WAIT_LIMIT) @(negedge clk);
        if (!cells[id].complete) begin
          fail($sformatf("cell %0d of link %0d to outputs 0 to 2 still held after %0d cycles", id, link,
                         CLAIM_WAIT_LIMIT));
        end
        stop_links();
        wait_outstanding(CLAIM_WAIT_LIMIT);
      end
    end
    final_checks();
    worst_wait = 0;
    for (id = first_cell; id < cells.size(); id++) begin
      if (cells[id].expected == 8'h07 && cells[id].done_cycle - cells[id].start_cycle > worst_wait) begin
        worst_wait = cells[id].done_cycle - cells[id].start_cycle;
      end
    end
    $display("FIGURE claim_wait_cycles %0d", worst_wait);

    // Cells to outputs 1 and 6, against one stream to output 1 and five to
    // output 6, a cycle apart, so that output 6 is free only when the claim
    // withholds it. From its claim the cell waits only for the passes queued
    // at its outputs. It cannot be picked before the edge that first samples
    // the claim, which bounds its first beat from below.
    for (int partition = 0; partition < LINKS; partition++) table_write(partition, 7, {8'h00, 8'h40, 8'h02, 8'h42});
    worst_wait = 0;
    earliest_start = 1000;
    for (int link = 0; link < LINKS; link++) begin
      links_run((link + 1) % LINKS, (link + 1) % LINKS, 100, 29, 1);
      wait_cycles(2);
      for (int stream = 2; stream <= 6; stream++) begin
        links_run((link + stream) % LINKS, (link + stream) % LINKS, 100, 30, 1);
        wait_cycles(1);
      end
      wait_cycles(40);
      send_cell(link, 28);
      id = link_cell[link];
      start = cycle;
      while (!cells[id].complete && cycle - start < CLAIM_WAIT_LIMIT) @(negedge clk);
      if (!cells[id].complete) begin
        fail($sformatf("cell %0d of link %0d to outputs 1 and 6 still held after %0d cycles", id, link, CLAIM_WAIT_LIMIT));
      end else if (cells[id].done_cycle - cells[id].start_cycle > CLAIMED_CELL_LIMIT) begin
        fail($sformatf("cell %0d of link %0d to outputs 1 and 6 left after %0d cycles, limit %0d", id, link,
                       cells[id].done_cycle - cells[id].start_cycle, CLAIMED_CELL_LIMIT));
      end else if (cells[id].done_cycle - cells[id].start_cycle > worst_wait) begin
        worst_wait = cells[id].done_cycle - cells[id].start_cycle;
      end
      if (cells[id].complete) begin
        first_edge = cells[id].first_valid_cycle - cells[id].start_cycle;
        if (first_edge < earliest_start) earliest_start = first_edge;
        if (first_edge < CLAIM_EDGE + PICK_TO_EGRESS_EDGES) begin
          fail($sformatf("cell %0d of link %0d to outputs 1 and 6 valid at egress %0d edges after its beat 0, %s",
                         id, link, first_edge, $sformatf("before its claim at edge %0d could free output 6", CLAIM_EDGE)));
        end
      end
      stop_links();
      wait_outstanding(CLAIM_WAIT_LIMIT);
    end
    $display("cells to outputs 1 and 6: worst wait %0d cycles, first beat valid %0d edges after beat 0 at the earliest",
             worst_wait, earliest_start);
    final_checks();

    // A cell to outputs 1, 2 and 5 that waits behind two cells of its own
    // link for a stalled output 7, while outputs 1 and 2 are kept busy. Its
    // claim stands from the first cycle after output 7 is released.
    for (int partition = 0; partition < LINKS; partition++) table_write(partition, 8, {8'h00, 8'h00, 8'h26, 8'h80});
    worst_wait = 0;
    for (int blocked = 140; blocked <= 180; blocked += 20) begin
      links_run(1, 1, 100, 29, 1);
      wait_cycles(2);
      links_run(2, 2, 100, 26, 1);
      wait_cycles(40);
      @(posedge clk);
      ready_percent[7] = 0;
      send_cell(0, 32);
      send_cell(0, 32);
      send_cell(0, 33);
      id = link_cell[0];
      wait_cycles(blocked);
      @(posedge clk);
      ready_percent[7] = 100;
      start = cycle;
      while (!cells[id].complete && cycle - start < BLOCKED_CLAIM_LIMIT) @(negedge clk);
      if (!cells[id].complete) begin
        fail($sformatf("cell %0d to outputs 1, 2 and 5 still held %0d cycles after its partition was unblocked", id,
                       BLOCKED_CLAIM_LIMIT));
      end else if (cells[id].done_cycle - start > worst_wait) begin
        worst_wait = cells[id].done_cycle - start;
      end
      stop_links();
      wait_outstanding(CLAIM_WAIT_LIMIT);
    end
    $display("claims after a blocked partition: worst wait %0d cycles after the release", worst_wait);
    final_checks();

    // output 0 stalled while every partition holds a cell for it
    @(posedge clk);
    ready_percent[0] = 0;
    for (int link = 0; link < LINKS; link++) send_cell(link, 8);
    links_run(0, LINKS - 1, 100, 12, 7);
    wait_cycles(300);
    start = cycle;
    for (int port = 1; port < PORTS; port++) port_beats[port] = port_transfers[port];
    open_window(beats_before, sent_before);
    wait_cycles(2000);
    show_window("egress0 stalled", beats_before, sent_before);
    beats = 0;
    for (int port = 1; port < PORTS; port++) begin
      port_beats[port] = port_transfers[port] - port_beats[port];
      beats += port_beats[port];
      if (port_beats[port] < 100) fail($sformatf("egress%0d moved %0d beats while egress0 was stalled", port, port_beats[port]));
    end
    rate = real'(beats) / real'(cycle - start);
    $display("FIGURE stalled_port_others_beats_per_cycle %0.2f", rate);
    if (rate < 3.5) fail($sformatf("outputs 1 to 7 at %0.2f beats per cycle while egress0 was stalled", rate));
    final_checks();
  endtask

  task automatic test_classlist();
    table_write(0, 0, {8'h00, 8'h02, 8'h01, 8'h01});
    table_write(1, 0, {4{8'h01}});
    all_ready(100);
    for (int queued = 1; queued <= 3; queued++) begin
      for (int offset = 0; offset < 12; offset++) begin
        @(posedge clk);
        ready_percent[0] = 0;
        send_cell(1, 0);
        send_cell(1, 0);
        wait_cycles(12);
        send_cell(0, 0);
        wait_cycles(2);
        for (int position = 1; position <= queued; position++) begin
          send_cell(0, position % 2);
          if (position == 2) send_cell(0, 2);
        end
        wait_cycles(20 + random_below(50));
        @(posedge clk);
        ready_percent[0] = 100;
        wait_cycles(offset);
        send_cell(0, 1);
        wait_outstanding(3000);
      end
    end
    final_checks();

    // Every bitmap value from every link, in runs of one group, with the
    // links far ahead of the outputs so that the class lists stay deep.
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int word = 0; word < 64; word++) begin
        table_write(partition, 64 + word, {8'(4 * word + 3), 8'(4 * word + 2), 8'(4 * word + 1), 8'(4 * word)});
      end
    end
    all_ready(70);
    links_run(0, LINKS - 1, 100, 256, 256);
    for (int link = 0; link < LINKS; link++) begin
      link_repeat[link] = 60;
      link_budget[link] = 200;
    end
    for (int link = 0; link < LINKS; link++) begin
      while (link_budget[link] != 0) @(negedge clk);
    end
    final_checks();

    // Each partition in turn blocked by two cells for a stalled port, while
    // a cell for its own output waits as its request and two to four cells
    // of its class join behind it. A cell of another class taken between
    // them moves the slots from one attempt to the next, and in one variant
    // that class holds the request first.
    all_ready(100);
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, 8, {8'(1 << ((link + 1) % 8)), 8'(1 << link), {2{8'(1 << ((link + 3) % 8))}}});
      for (int behind = 2; behind <= 4; behind++) begin
        for (int variant = 0; variant < 4; variant++) begin
          @(posedge clk);
          ready_percent[(link + 3) % 8] = 0;
          send_cell(link, 32);
          send_cell(link, 33);
          if (variant == 2) send_cell(link, 35);
          if (variant == 3) wait_cycles(8);
          send_cell(link, 34);
          for (int position = 0; position < behind; position++) begin
            if (variant == 1 && position == 0) send_cell(link, 35);
            send_cell(link, 34);
          end
          wait_cycles(20 + 8 * variant);
          @(posedge clk);
          ready_percent[(link + 3) % 8] = 100;
          wait_outstanding(3000);
        end
      end
    end
    final_checks();

    // Bitmaps 0x04 and 0x88 share a class list. In each partition a cell to
    // output 2 waits behind a stalled port, with a 0x88 cell behind it whose
    // output 7 is stalled, so that the first cell's grant leaves the 0x88
    // cell alone in the list. A third cell joins 0 to 11 cycles after output
    // 2 is released, in one attempt three cycles after that grant, when a
    // successor read made at the grant would return.
    for (int partition = 0; partition < LINKS; partition++) table_write(partition, 12, {8'h00, 8'h80, 8'h88, 8'h04});
    all_ready(100);
    for (int link = 0; link < LINKS; link++) begin
      for (int offset = 0; offset < 12; offset++) begin
        @(posedge clk);
        ready_percent[2] = 0;
        ready_percent[7] = 0;
        send_cell((link + 1) % LINKS, 48);
        send_cell((link + 2) % LINKS, 50);
        wait_cycles(16);
        send_cell(link, 48);
        send_cell(link, 49);
        wait_cycles(20);
        @(posedge clk);
        ready_percent[2] = 100;
        wait_cycles(offset);
        send_cell(link, 48);
        wait_cycles(30);
        @(posedge clk);
        ready_percent[7] = 100;
        wait_outstanding(3000);
      end
    end
    final_checks();

    // Bitmaps that share a class list, four to a list, in random order from
    // link 0 alone. Cells for output 7, whose ready is low in most cycles,
    // block the partition, so requests wait and successor reads return
    // before their grants.
    table_write(0, 16, {8'hE1, 8'h2B, 8'h31, 8'h74});
    table_write(0, 17, {8'h39, 8'h20, 8'h66, 8'hF3});
    table_write(0, 18, {8'h33, 8'h1D, 8'h42, 8'h6C});
    table_write(0, 19, {4{8'h80}});
    all_ready(100);
    ready_percent[7] = 25;
    links_run(0, 0, 100, 64, 16);
    link_repeat[0] = 0;
    link_budget[0] = 200;
    while (link_budget[0] != 0) @(negedge clk);
    final_checks();
  endtask

  task automatic subword_errors(input int partition, input int word);
    logic [15:0] address;
    logic [31:0] data;
    bit error;
    address = table_address(partition, word);
    ahb_transfer(1'b1, address + 16'd1, 3'd0, 32'hFFFFFFFF, data, error);
    if (!error) fail("byte write to a group table word did not get ERROR");
    ahb_transfer(1'b1, address + 16'd2, 3'd1, 32'hFFFFFFFF, data, error);
    if (!error) fail("halfword write to a group table word did not get ERROR");
    ahb_transfer(1'b1, address, 3'd0, 32'hFFFFFFFF, data, error);
    if (!error) fail("byte write to a group table word did not get ERROR");
    ahb_transfer(1'b0, address + 16'd3, 3'd0, 32'h0, data, error);
    if (!error) fail("byte read of a group table word did not get ERROR");
    ahb_transfer(1'b0, address + 16'd2, 3'd1, 32'h0, data, error);
    if (!error) fail("halfword read of a group table word did not get ERROR");
    ahb_transfer(1'b1, address, 3'd3, 32'hFFFFFFFF, data, error);
    if (!error) fail("doubleword write to a group table word did not get ERROR");
  endtask

  task automatic test_table();
    logic [31:0] data;
    bit error;
    int partition;
    int word;

    // registers
    ahb_read(UNIT_STATUS, data);
    if (data[3:0] !== 4'b0001) fail($sformatf("UNIT_STATUS %b after reset, expected table clear done only", data[3:0]));
    ahb_expect(BIST_CTRL, 32'h0, "BIST_CTRL");
    ahb_expect(16'h3000, 32'h0, "unmapped address");
    ahb_write(16'h3000, 32'hFFFFFFFF);
    ahb_expect(16'h3000, 32'h0, "unmapped address after a write");
    ahb_write(DROP_COUNT_BASE, 32'h1234);
    ahb_expect(DROP_COUNT_BASE, 32'h0, "DROP_COUNT[0] after a write");
    ahb_transfer(1'b0, UNIT_STATUS, 3'd3, 32'h0, data, error);
    if (!error) fail("doubleword read of UNIT_STATUS did not get ERROR");
    ahb_transfer(1'b0, UNIT_STATUS, 3'd0, 32'h0, data, error);
    if (error || data[0] !== 1'b1) fail($sformatf("byte read of UNIT_STATUS: error %0d data %h", error, data));

    // whole words, then sub-word accesses that must change nothing
    for (partition = 0; partition < LINKS; partition++) begin
      table_write(partition, 17 + partition, 32'hA5000000 | 32'(partition * 32'h10101));
      table_write(partition, 16 + partition, 32'h5A5A5A5A);
      table_write(partition, 18 + partition, 32'hC3C3C3C3);
    end
    for (partition = 0; partition < LINKS; partition++) begin
      subword_errors(partition, 17 + partition);
      table_check(partition, 16 + partition);
      table_check(partition, 17 + partition);
      table_check(partition, 18 + partition);
    end

    // writes and sub-word attempts in mid-traffic
    mixed_tables(4);
    links_run(0, LINKS - 1, 70, 0, 16);
    all_ready(80);
    for (int change = 0; change < 48; change++) begin
      partition = random_below(LINKS);
      word = random_below(4);
      if (chance(25)) begin
        subword_errors(partition, word);
      end else begin
        table_write(partition, word, {any_bitmap(), any_bitmap(), any_bitmap(), any_bitmap()});
      end
      wait_cycles(random_below(40));
      if (chance(40)) table_check(partition, word);
    end
    final_checks();
  endtask

  // table reads while one link starts a cell at every edge, then lookups that meet a waiting read
  task automatic test_table_restart();
    logic [31:0] data;
    bit flooding;
    int reads;
    int link;
    int group;
    int id;
    int latency;
    int fastest;
    int slowest;
    int late_cells;
    int read_edges;
    int address_edge;
    int gave_way;
    int meeting_offset;

    mixed_tables(4);
    all_ready(100);

    // 500 edges of beat 0 on link p, each cutting the last cell short, with reads of partition p
    reads = 0;
    for (link = 0; link < LINKS; link++) begin
      flooding = 1'b1;
      fork
        begin
          for (int step = 0; step < 500; step++) begin
            @(negedge clk);
            #(period_ns / 4.0);
            if (credits[link] - int'(ingress_credit[link] === 1'b1) > 0) begin
              credits[link] = credits[link] - 1;
            end else begin
              expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
            end
            expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
            group = random_below(16);
            id = new_cell(link, group, 1'b1);
            ingress_valid[link] <= 1'b1;
            ingress_first[link] <= 1'b1;
            ingress_data[link] <= beat_data(id, link, 0, 10'(group));
          end
          flooding = 1'b0;
        end
        begin
          wait_cycles(20);
          while (flooding) begin
            table_check(link, random_below(4));
            if (ahb_done_cycle - ahb_address_cycle < 8 || ahb_done_cycle - ahb_address_cycle > 9) begin
              fail($sformatf("GROUP_TABLE read of partition %0d ended %0d edges after its address phase, expected 8 or 9",
                             link, ahb_done_cycle - ahb_address_cycle));
            end
            ahb_read(UNIT_STATUS, data);
            if (ahb_done_cycle - ahb_address_cycle != 2) begin
              fail($sformatf("UNIT_STATUS read ended %0d edges after its address phase, expected 2",
                             ahb_done_cycle - ahb_address_cycle));
            end
            if (flooding) reads = reads + 1;
          end
        end
      join
    end
    $display("table reads during the restarts: %0d", reads);
    if (reads < 20 * LINKS) fail($sformatf("only %0d table reads ended while links started a cell at every edge", reads));
    final_checks();

    // A cell cut short by the beat 0 of the next one, at every offset to a table read, so that in one of them
    // both lookups meet the waiting read and the second is retried a cycle later.
    fastest = 1000;
    slowest = 0;
    late_cells = 0;
    for (int shift = 0; shift < 24; shift++) begin
      link = shift % LINKS;
      do group = random_below(16); while (shadow_bitmap(link, group) == 8'h0);
      while (credits[link] < 2) @(negedge clk);
      fork
        begin
          table_check(link, group / 4);
          if (ahb_done_cycle - ahb_address_cycle < 8 || ahb_done_cycle - ahb_address_cycle > 9) begin
            fail($sformatf("GROUP_TABLE read of partition %0d ended %0d edges after its address phase, expected 8 or 9",
                           link, ahb_done_cycle - ahb_address_cycle));
          end
        end
        begin
          wait_cycles(shift / 2);
          for (int beat = -1; beat < 4; beat++) begin
            @(negedge clk);
            #(period_ns / 4.0);
            credits[link] = credits[link] - int'(beat < 1);
            if (beat < 0) begin
              expected_protocol_errors[link] = expected_protocol_errors[link] + 1;
              id = new_cell(link, random_below(16), 1'b1);
              ingress_data[link] <= beat_data(id, link, 0, cells[id].group);
            end else begin
              if (beat == 0) id = new_cell(link, group, 1'b0);
              ingress_data[link] <= beat_data(id, link, beat, 10'(group));
            end
            ingress_valid[link] <= 1'b1;
            ingress_first[link] <= (beat < 1);
          end
        end
      join
      wait_outstanding(500);
      wait_cycles(24);
      if (!cells[id].complete) begin
        fail($sformatf("cell %0d of link %0d group %0d did not leave", id, link, group));
      end else begin
        latency = cells[id].first_valid_cycle - cells[id].start_cycle;
        if (latency < fastest) fastest = latency;
        if (latency > slowest) slowest = latency;
      end
    end
    for (int index = epoch_first_cell; index < cells.size(); index++) begin
      if (cells[index].complete && cells[index].first_valid_cycle - cells[index].start_cycle > fastest) late_cells++;
    end
    $display("cells after a cut-short cell: latency %0d to %0d cycles, %0d late", fastest, slowest, late_cells);
    if (slowest > fastest + 1) fail($sformatf("a cell whose lookup met a table read took %0d cycles, %0d without one",
                                              slowest, fastest));
    if (late_cells == 0) fail("no lookup met a waiting table read");
    final_checks();

    // A whole cell at twelve offsets to a table read of its partition. The
    // read gives way to the lookup that meets its first cycle, so it takes
    // 9 edges at exactly one offset, and no cell is delayed by a read.
    for (link = 0; link < LINKS; link++) begin
      fastest = 1000;
      slowest = 0;
      gave_way = 0;
      meeting_offset = 0;
      for (int shift = 0; shift < 12; shift++) begin
        do group = random_below(16); while (shadow_bitmap(link, group) == 8'h0);
        fork
          begin
            table_check(link, random_below(4));
            read_edges = ahb_done_cycle - ahb_address_cycle;
            address_edge = ahb_address_cycle;
          end
          begin
            wait_cycles(shift);
            send_cell(link, group);
            id = link_cell[link];
          end
        join
        wait_outstanding(500);
        wait_cycles(8);
        if (read_edges == 9) begin
          gave_way++;
          meeting_offset = cells[id].start_cycle - address_edge;
        end else if (read_edges != 8) begin
          fail($sformatf("GROUP_TABLE read of partition %0d ended %0d edges after its address phase, expected 8 or 9",
                         link, read_edges));
        end
        if (!cells[id].complete) begin
          fail($sformatf("cell %0d of link %0d group %0d did not leave", id, link, group));
        end else begin
          latency = cells[id].first_valid_cycle - cells[id].start_cycle;
          if (latency < fastest) fastest = latency;
          if (latency > slowest) slowest = latency;
        end
      end
      if (gave_way == 1) begin
        $display("link %0d: table read gave way to a beat 0 sampled %0d edges after its address phase", link,
                 meeting_offset);
      end else begin
        fail($sformatf("%0d of 12 table reads of partition %0d gave way to a lookup, expected exactly one", gave_way, link));
      end
      if (slowest != fastest) begin
        fail($sformatf("a cell of link %0d whose lookup met a table read took %0d cycles, %0d without one", link, slowest,
                       fastest));
      end
    end
    final_checks();
  endtask

  task automatic test_bist_traffic();
    logic [31:0] status;
    logic [7:0] tap_answer;
    int sent_before [LINKS];
    int start_cycle;
    int done_cycle;
    int last;
    logic [31:0] previous;
    bit shifted;

    // Starts under line-rate and under light traffic. A start is refused
    // when a cell that entered before it is still held 64 cycles later,
    // and cells that arrive in drop mode never leave.
    for (int load = 0; load < 2; load++) begin
      own_output_tables();
      links_run(0, LINKS - 1, load == 0 ? 100 : 20, 0, 16);
      all_ready(100);
      wait_cycles(600);
      for (int link = 0; link < LINKS; link++) sent_before[link] = link_sent[link];
      bist_start_ahb();
      start_cycle = ahb_done_cycle;
      bist_follow(1'b0, start_cycle, status, done_cycle);
      last = last_departure(start_cycle);
      $display("start under %s traffic: %s, last cell held until %0d cycles after the start",
               load == 0 ? "line-rate" : "light", status[STATUS_HELD] ? "refused as held" : "run", last - start_cycle);
      if (status[STATUS_HELD] && last < start_cycle + RESULT_HOLD_CYCLES - 8) begin
        fail("start refused as held although every cell had left");
      end
      if (!status[STATUS_HELD] && last > start_cycle + RESULT_HOLD_CYCLES + 24) begin
        fail("run taken although a cell was still held");
      end
      if (!status[STATUS_HELD] && status[5:0] !== 6'b000110) begin
        fail($sformatf("BIST_STATUS %b after a run under traffic", status[5:0]));
      end
      check_dropped_between(start_cycle + 8, done_cycle - 8);
      for (int link = 0; link < LINKS; link++) begin
        if (load == 0 && link_sent[link] - sent_before[link] < (done_cycle - start_cycle) / 8) begin
          fail($sformatf("link %0d sent only %0d cells while the start was handled: credits were not returned", link,
                         link_sent[link] - sent_before[link]));
        end
      end
      wait_cycles(300);
      final_checks();
    end

    // a start refused because a cell is still held
    mixed_tables(4);
    table_write(3, 8, {4{8'h08}});
    @(posedge clk);
    ready_percent[3] = 0;
    send_cell(3, 32);
    send_cell(3, 33);
    send_cell(3, 34);
    wait_cycles(100);
    bist_status(previous);
    bist_start_ahb();
    start_cycle = ahb_done_cycle;
    bist_follow(1'b0, start_cycle, status, done_cycle);
    if (status[5:0] !== {3'b011, previous[2:0] & 3'b110}) begin
      fail($sformatf("BIST_STATUS %b after a start with cells held, %b before it", status[5:0], previous[5:0]));
    end
    table_check(3, 8);
    ready_percent[3] = 100;
    final_checks();

    // starts from both sides close together: exactly one run, the other refused
    for (int attempt = 0; attempt < 2; attempt++) begin
      tap_instruction(IR_BIST_CTRL);
      drop_state = DROP_MAYBE;
      shifted = 1'b0;
      fork
        begin
          bit unused;
          tap_step(1'b1, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          tap_step(1'b1, 1'b1, unused, 1);
          shifted = 1'b1;
          tap_step(1'b1, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
        end
        begin
          while (!shifted) @(negedge clk);
          wait_cycles(8 + 6 * attempt);
          ahb_write(BIST_CTRL, 32'h1);
        end
      join
      bist_follow(1'b1, -1, status, done_cycle);
      tap_status(tap_answer);
      for (int poll = 0; poll < 20 && tap_answer[STATUS_WAITING]; poll++) tap_status(tap_answer);
      if (status[STATUS_DONE] !== 1'b1 || status[STATUS_PASS] !== 1'b1) fail($sformatf("BIST_STATUS %b after two starts", status[5:0]));
      if (status[STATUS_SOURCE] !== tap_answer[STATUS_ACCEPTED]) begin
        fail($sformatf("run source %0d but the TAP start was %s", status[STATUS_SOURCE],
                       tap_answer[STATUS_ACCEPTED] ? "accepted" : "refused"));
      end
      if (status[STATUS_REFUSED] !== 1'b1) fail("of two starts close together neither was refused");
      $display("both starts, attempt %0d: the %s start was taken", attempt, status[STATUS_SOURCE] ? "TAP" : "AHB-Lite");
    end
    mixed_tables(4);
    links_run(0, LINKS - 1, 100, 0, 16);
    wait_cycles(500);
    final_checks();
  endtask

  // Port 7 stalled for good while link 0 fills it and link 3 sends a cell to
  // ports 7 and 1. Link 6 then streams to port 1 alone, which must go on at
  // line rate.
  task automatic test_stall_multicast();
    localparam int STREAM_SLACK = 40;
    int stall_cells [2] = '{20, 1};
    int first_cell;
    int start;
    int beats;
    int last_done;
    for (int link = 0; link < LINKS; link++) set_group(link, 40, (link == 0) ? 8'h80 : (link == 3) ? 8'h82 : 8'h02);
    all_ready(100);
    foreach (stall_cells[variant]) begin
      @(posedge clk);
      ready_percent[7] = 0;
      links_run(0, 0, 100, 40, 1);
      link_budget[0] = stall_cells[variant];
      wait_cycles(50);
      send_cell(3, 40);
      wait_cycles(100);
      first_cell = cells.size();
      beats = port_transfers[1];
      start = cycle;
      links_run(6, 6, 100, 40, 1);
      link_budget[6] = 50;
      while (link_budget[6] != 0) @(negedge clk);
      wait_cycles(60);
      beats = port_transfers[1] - beats;
      last_done = 0;
      for (int id = first_cell; id < cells.size(); id++) begin
        if (cells[id].link != 6) continue;
        if (!cells[id].complete) begin
          last_done = -1;
          break;
        end
        if (cells[id].done_cycle > last_done) last_done = cells[id].done_cycle;
      end
      $display("port 7 stalled, %0d cells for it: port 1 moved %0d beats in %0d cycles", stall_cells[variant], beats,
               cycle - start);
      if (last_done < 0) begin
        fail($sformatf("link 6's cells to port 1 held while port 7 is stalled (%0d cells for port 7 first)",
                       stall_cells[variant]));
      end else if (last_done - start > 50 * 4 + STREAM_SLACK) begin
        fail($sformatf("link 6's 50 cells to port 1 took %0d cycles with port 7 stalled, limit %0d", last_done - start,
                       50 * 4 + STREAM_SLACK));
      end
      @(posedge clk);
      ready_percent[7] = 100;
      final_checks();
    end
  endtask

  // A port stalls in mid-traffic, while a multicast link streams to it and
  // to a free port, one link to it alone and one to the free port alone. The
  // onsets are spread one edge apart and over several cells, so that the fall
  // lands between cells and inside a multicast cell. Once the stalled port's
  // partitions are blocked, the free port must carry its own link at line
  // rate.
  task automatic test_stall_onset();
    // Two edges for the arbiter to see ready, four more to call the port
    // stalled, eight from a grant to the egress pins and three passes of four
    // beats queued at the free port make 26 edges, rounded up to 40. The
    // free port is then held to 0.99 beats per cycle, its share of the
    // line-rate goal.
    localparam int SETTLE_EDGES = 40;
    localparam int WINDOW_EDGES = 1000;
    localparam int STALL_EDGES = 1200;
    int stalled_port [2] = '{4, 2};
    int free_port [2] = '{7, 5};
    int multicast_link [2] = '{1, 3};
    int stalled_link [2] = '{0, 4};
    int free_link [2] = '{7, 6};
    int onsets [8] = '{300, 301, 302, 303, 305, 306, 320, 340};
    int fall_edge;
    int settle_beats;
    int beats;
    int id;
    int between_cells;
    int inside_multicast;
    real rate;
    real worst_rate;
    string position;
    worst_rate = 1.0;
    foreach (stalled_port[pair]) begin
      set_group(multicast_link[pair], 60, 8'(1 << stalled_port[pair]) | 8'(1 << free_port[pair]));
      set_group(stalled_link[pair], 60, 8'(1 << stalled_port[pair]));
      set_group(free_link[pair], 60, 8'(1 << free_port[pair]));
    end
    all_ready(100);

    foreach (stalled_port[pair]) begin
      between_cells = 0;
      inside_multicast = 0;
      foreach (onsets[index]) begin
        links_run(multicast_link[pair], multicast_link[pair], 100, 60, 1);
        links_run(stalled_link[pair], stalled_link[pair], 100, 60, 1);
        links_run(free_link[pair], free_link[pair], 100, 60, 1);
        wait_cycles(onsets[index]);
        @(posedge clk);
        ready_percent[stalled_port[pair]] = 0;
        @(negedge clk);
        fall_edge = cycle + 1;
        beats = port_transfers[free_port[pair]];

        // where the fall lands on the stalled port
        position = "between cells";
        if (port_in_cell[stalled_port[pair]]) begin
          id = port_cell[stalled_port[pair]];
          position = $sformatf("at beat %0d of cell %0d of link %0d", port_beat[stalled_port[pair]], id,
                               cells[id].link);
          if (count_ones(cells[id].expected) > 1) inside_multicast++;
        end else begin
          between_cells++;
        end

        wait_cycles(SETTLE_EDGES - 1);
        settle_beats = port_transfers[free_port[pair]] - beats;
        beats = port_transfers[free_port[pair]];

        // The blocked links stop here, which leaves the free port's traffic
        // as it was and keeps the drain after the stall short.
        link_enable[multicast_link[pair]] = 1'b0;
        link_enable[stalled_link[pair]] = 1'b0;
        wait_cycles(WINDOW_EDGES);
        beats = port_transfers[free_port[pair]] - beats;
        rate = real'(beats) / real'(WINDOW_EDGES);
        if (rate < worst_rate) worst_rate = rate;
        $display("egress%0d stalled at edge %0d, onset %0d, %s: egress%0d moved %0d beats settling, %0d in %0d edges",
                 stalled_port[pair], fall_edge, onsets[index], position, free_port[pair], settle_beats, beats,
                 WINDOW_EDGES);
        if (rate < 0.99) begin
          fail($sformatf("egress%0d at %0.3f beats per cycle from %0d edges after egress%0d_ready fell at edge %0d, %s",
                         free_port[pair], rate, SETTLE_EDGES, stalled_port[pair], fall_edge, "limit 0.99"));
        end
        wait_cycles(STALL_EDGES - SETTLE_EDGES - WINDOW_EDGES);
        stop_links();
        @(posedge clk);
        ready_percent[stalled_port[pair]] = 100;
        wait_outstanding(3000);
      end
      final_checks();

      // the onsets must still reach both cases if the traffic's phase moves
      if (between_cells == 0 || inside_multicast == 0) begin
        fail($sformatf("egress%0d fell %0d times between cells and %0d times inside a multicast cell, both must occur",
                       stalled_port[pair], between_cells, inside_multicast));
      end
    end
    $display("FIGURE stall_onset_beats_per_cycle %0.2f", worst_rate);
  endtask

  // With every port ready and a cell held, some beat leaves within
  // PROGRESS_LIMIT edges. The watch starts 16 edges after ready rises, when
  // the arbiter sees every port ready.
  task automatic progress_watch(input int length, output bit frozen);
    localparam int PROGRESS_LIMIT = 100;
    int start;
    int last;
    frozen = 1'b0;
    wait_cycles(16);
    start = cycle;
    while (cycle - start < length) begin
      @(negedge clk);
      last = (last_transfer_cycle > start) ? last_transfer_cycle : start;
      if (outstanding > 0 && cycle - last > PROGRESS_LIMIT) begin
        fail($sformatf("no egress beat for %0d cycles with every port ready and %0d cells held", cycle - last,
                       outstanding));
        frozen = 1'b1;
        return;
      end
    end
  endtask

  // Every link sends back to back, seven cells in ten to every port and the
  // rest to its own port, while port e is ready at random in 30 + 10e
  // percent of edges. Every port is then held ready.
  task automatic test_aged_multicast();
    bit frozen;
    int beats;
    for (int link = 0; link < LINKS; link++) begin
      table_write(link, 0, {4{8'hFF}});
      table_write(link, 1, {8'(1 << link), 8'hFF, 8'hFF, 8'hFF});
      table_write(link, 2, {4{8'(1 << link)}});
    end
    links_run(0, LINKS - 1, 100, 0, 10);
    @(posedge clk);
    for (int port = 0; port < PORTS; port++) ready_percent[port] = 30 + 10 * port;

    // random ready, ended early once no beat moves for 1000 edges
    for (int round = 0; round < 25; round++) begin
      beats = beats_so_far(0, PORTS - 1);
      wait_cycles(1000);
      if (beats_so_far(0, PORTS - 1) == beats) break;
    end
    @(posedge clk);
    all_ready(100);
    progress_watch(2000, frozen);
    if (!frozen) final_checks();
  endtask

  // A TAP reset just after the Update-DR that raises a start request, swept
  // over the clk cycles in which the fabric side takes the request. A second
  // start while the first run is busy must be refused, and where the first
  // request was dropped the second must start a run.
  // Every link sends three cells of different classes to output 6 at edges
  // 0, 4 and 8 while egress6 is stalled behind a cell of link 0. The first
  // cell claims at edge 70, ahead of the others, and its claim stands until
  // its grant. Once the port is released at edge 80, each partition must
  // therefore pick its first cell ahead of the two younger ones. Over twenty
  // rounds every class is one of the younger cells in every partition.
  // A cell waits at the head of its class list, before its stalled ports,
  // and a cell of another bitmap of the same list with free ports waits
  // behind it (Riverton-MCR specification, Ordering). For every bit of the
  // bitmap, a pair of the same list in which the free cell has that bit
  // and the waiting one has not, on every link but the one whose cell
  // stalls the ports first, since that partition is blocked for them.
  task automatic test_class_order();
    logic [7:0] waiting;
    logic [7:0] behind;
    int id [LINKS];
    int best;
    bit pending;

    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      waiting = 8'h00;
      behind = 8'h00;
      best = 99;
      for (int low = 1; low < 256; low++) begin
        for (int high = 1; high < 256; high++) begin
          if (high[bit_index] && !low[bit_index] && (8'(low) & 8'(high)) == 8'h00
              && fanout_class(8'(low)) == fanout_class(8'(high))
              && count_ones(8'(low)) + count_ones(8'(high)) < best) begin
            waiting = 8'(low);
            behind = 8'(high);
            best = count_ones(8'(low)) + count_ones(8'(high));
          end
        end
      end
      if (best == 99) begin
        fail($sformatf("no pair of bitmaps in one class list with bit %0d in the second alone", bit_index));
        continue;
      end
      for (int partition = 0; partition < LINKS; partition++) table_write(partition, 22, {16'h0000, behind, waiting});
      all_ready(100);

      for (int first_link = 0; first_link < LINKS; first_link += 4) begin
        @(posedge clk);
        for (int port = 0; port < PORTS; port++) if (waiting[port]) ready_percent[port] = 0;
        send_cell(first_link, 88);
        wait_cycles(16);
        for (int group = 88; group <= 89; group++) begin
          for (int link = 0; link < LINKS; link++) begin
            if (link == first_link) continue;
            link_next_group[link] = group;
            link_next_group_valid[link] = 1'b1;
            link_budget[link] = 1;
            link_rate[link] = 100;
            link_enable[link] = 1'b1;
          end
          do begin
            @(negedge clk);
            pending = 1'b0;
            for (int link = 0; link < LINKS; link++) pending |= link_next_group_valid[link];
          end while (pending);
        end
        for (int link = 0; link < LINKS; link++) id[link] = link_cell[link];
        wait_cycles(40);
        for (int link = 0; link < LINKS; link++) begin
          if (link != first_link && cells[id[link]].started != 8'h00) begin
            fail($sformatf("cell %0d of link %0d (bitmap %02h) left ahead of the cell of bitmap %02h before it in its class list",
                           id[link], link, behind, waiting));
          end
        end
        @(posedge clk);
        for (int port = 0; port < PORTS; port++) if (waiting[port]) ready_percent[port] = 100;
        wait_outstanding(3000);
      end
    end
    final_checks();
  endtask

  // The shared-list join of the classlist run, in the class of each one-hot
  // bitmap. Its cell waits behind a stalled port with a cell of another
  // bitmap of the same list behind it, whose extra port stays stalled, and
  // a third cell joins 0 to 3 edges after the release, around the grant
  // that leaves the second cell alone or as the head of three.
  task automatic test_class_join();
    logic [7:0] single;
    logic [7:0] shared;
    int extra;

    for (int port = 0; port < PORTS; port++) begin
      single = 8'h01 << port;
      shared = 8'h00;
      for (int bitmap = 1; bitmap < 256; bitmap++) begin
        if (fanout_class(8'(bitmap)) == fanout_class(single) && 8'(bitmap) != single
            && (shared == 8'h00 || count_ones(8'(bitmap)) < count_ones(shared))) begin
          shared = 8'(bitmap);
        end
      end
      if (shared == 8'h00) begin
        fail($sformatf("the class of bitmap %02h has no other bitmap", single));
        continue;
      end
      extra = 0;
      while (!shared[extra] || extra == port) extra++;
      for (int partition = 0; partition < LINKS; partition++) begin
        table_write(partition, 24, {8'h00, 8'(8'h01 << extra), shared, single});
      end
      all_ready(100);
      for (int link = 0; link < LINKS; link++) begin
        for (int offset = 0; offset < 4; offset++) begin
          @(posedge clk);
          ready_percent[port] = 0;
          ready_percent[extra] = 0;
          send_cell((link + 1) % LINKS, 96);
          send_cell((link + 2) % LINKS, 98);
          wait_cycles(16);
          send_cell(link, 96);
          send_cell(link, 97);
          wait_cycles(20);
          @(posedge clk);
          ready_percent[port] = 100;
          wait_cycles(offset);
          send_cell(link, 96);
          wait_cycles(30);
          @(posedge clk);
          ready_percent[extra] = 100;
          wait_outstanding(3000);
        end
      end
    end
    final_checks();
  endtask

  task automatic test_aged_classes();
    logic [7:0] chosen [CLASSES];
    int round_class [3];
    int id [LINKS][3];
    int start;
    bit pending;

    // one bitmap with output 6 in every class
    for (int class_index = 0; class_index < CLASSES; class_index++) chosen[class_index] = 8'h0;
    for (int bitmap = 255; bitmap > 0; bitmap--) begin
      if (bitmap[6]) chosen[fanout_class(8'(bitmap))] = 8'(bitmap);
    end
    for (int partition = 0; partition < LINKS; partition++) begin
      for (int word = 0; word < CLASSES / 4; word++) begin
        table_write(partition, word, {chosen[4 * word + 3], chosen[4 * word + 2], chosen[4 * word + 1], chosen[4 * word]});
      end
      table_write(partition, CLASSES / 4, {8'h00, 8'h00, 8'h00, 8'h40});
    end
    all_ready(100);

    for (int round = 0; round < CLASSES / 2; round++) begin
      round_class[0] = (2 * round + 2) % CLASSES;
      round_class[1] = 2 * round;
      round_class[2] = 2 * round + 1;

      // a stalled egress6 with a cell waiting at it
      @(posedge clk);
      ready_percent[6] = 0;
      send_cell(0, CLASSES);
      wait_cycles(20);

      // three cells on every link, one edge apart per beat 0
      for (int order = 0; order < 3; order++) begin
        for (int link = 0; link < LINKS; link++) begin
          link_next_group[link] = round_class[order];
          link_next_group_valid[link] = 1'b1;
          link_budget[link] = 1;
          link_rate[link] = 100;
          link_enable[link] = 1'b1;
        end
        do begin
          @(negedge clk);
          pending = 1'b0;
          for (int link = 0; link < LINKS; link++) pending |= link_next_group_valid[link];
        end while (pending);
        for (int link = 0; link < LINKS; link++) id[link][order] = link_cell[link];
      end
      while (cycle + 1 - cells[id[0][0]].start_cycle < CLAIM_EDGE + 10) @(negedge clk);
      @(posedge clk);
      ready_percent[6] = 100;
      wait_outstanding(CLAIM_WAIT_LIMIT);

      for (int link = 0; link < LINKS; link++) begin
        for (int order = 1; order < 3; order++) begin
          if (!cells[id[link][0]].complete || !cells[id[link][order]].complete) continue;
          if (cells[id[link][order]].first_valid_cycle < cells[id[link][0]].first_valid_cycle) begin
            fail($sformatf("cell %0d of link %0d class %0d (bitmap %02h) left ahead of cell %0d of class %0d, %s", id[link][order],
                           link, round_class[order], chosen[round_class[order]], id[link][0], round_class[0],
                           $sformatf("which entered %0d edges earlier and claimed first", 4 * order)));
          end
        end
      end
    end
    final_checks();
  endtask

  task automatic test_tap_reset_start();
    logic [31:0] status;
    logic [31:0] data;
    logic [7:0] tap_answer;
    int done_cycle;
    int dropped;
    int taken;
    bit unused;
    dropped = 0;
    taken = 0;
    for (int point = 0; point < 16; point++) begin
      tap_instruction(IR_BIST_CTRL);
      drop_state = DROP_MAYBE;
      tap_step(1'b1, 1'b0, unused, 0);
      tap_step(1'b0, 1'b0, unused, 0);
      tap_step(1'b0, 1'b0, unused, 0);
      tap_step(1'b1, 1'b1, unused, 1);
      tap_step(1'b1, 1'b0, unused, 0);
      tap_step(1'b0, 1'b0, unused, 0);
      #(0.1 + 0.15 * point);
      trst_n = 1'b0;
      repeat (1 + point % 3) @(posedge tck);
      #3.0;
      trst_n = 1'b1;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused, 0);
      bist_status(status);
      if (status[STATUS_BUSY]) taken++;
      else dropped++;

      tap_start_request(tap_answer);
      if (status[STATUS_BUSY] && tap_answer[STATUS_ACCEPTED]) begin
        fail($sformatf("TAP reset %0.2f ns after Update-DR: second start answered accepted while the first run was busy",
                       0.1 + 0.15 * point));
      end
      if (!status[STATUS_BUSY] && !tap_answer[STATUS_ACCEPTED]) begin
        fail($sformatf("TAP reset %0.2f ns after Update-DR: first request dropped, second start answered refused",
                       0.1 + 0.15 * point));
      end
      bist_status(data);
      if (!data[STATUS_BUSY] || !data[STATUS_SOURCE] || data[STATUS_REFUSED] !== status[STATUS_BUSY]) begin
        fail($sformatf("TAP reset %0.2f ns after Update-DR: BIST_STATUS %b after the second start, %b before it",
                       0.1 + 0.15 * point, data[5:0], status[5:0]));
      end
      bist_follow(1'b1, -1, data, done_cycle);
      if (data[2:0] !== 3'b110) fail($sformatf("BIST_STATUS %b after the run", data[5:0]));
    end
    $display("TAP reset after a start: %0d first requests taken, %0d dropped", taken, dropped);
    if (taken == 0 || dropped == 0) fail("the sweep did not cover both outcomes");
  endtask

  // bench cycle numbers to times: clk rises at the middle of its first period,
  // tck at 17.3 ns and every 20 ns after
  function automatic realtime clk_edge_time(input int at_cycle);
    return period_ns / 2.0 + (at_cycle - 1) * period_ns;
  endfunction

  function automatic realtime next_tck_edge(input realtime after);
    return 17.3 + 20.0 * $ceil((after - 17.3 + 0.001) / 20.0);
  endfunction

  // After a passing run the TAP captures BIST_STATUS while a new run starts
  // over AHB-Lite a few ns before the capture. The capture must never show
  // done without pass, nor pass without done.
  task automatic test_bist_status_start();
    logic [31:0] status;
    logic [31:0] data;
    int done_cycle;
    int start_cycle;
    realtime capture_time;
    realtime start_time;
    realtime lead;
    realtime write_time;
    bit unused;

    // a passing run, which also gives the time from a write presented at a falling edge to the end of its data phase
    @(negedge clk);
    drop_state = DROP_MAYBE;
    write_time = $realtime;
    ahb_write(BIST_CTRL, 32'h1, 1'b1);
    write_time = clk_edge_time(ahb_done_cycle) - write_time;
    bist_follow(1'b1, ahb_done_cycle, status, done_cycle);
    tap_instruction(IR_BIST_STATUS);
    for (int attempt = 0; attempt < 10; attempt++) begin
      lead = 3.0 + 4.0 * attempt;
      capture_time = next_tck_edge($realtime) + 40.0;
      fork
        begin
          // Select-DR, Capture-DR, then the capture edge
          tap_step(1'b1, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
          for (int bit_index = 0; bit_index < 8; bit_index++) begin
            tap_step(bit_index == 7, 1'b0, data[bit_index], 1);
          end
          tap_step(1'b1, 1'b0, unused, 0);
          tap_step(1'b0, 1'b0, unused, 0);
        end
        begin
          @(negedge clk);
          while ($realtime + write_time + period_ns <= capture_time - lead) @(negedge clk);
          drop_state = DROP_MAYBE;
          ahb_write(BIST_CTRL, 32'h1, 1'b1);
          start_cycle = ahb_done_cycle;
        end
      join
      start_time = clk_edge_time(start_cycle);
      if (data[STATUS_DONE] !== data[STATUS_PASS]) begin
        fail($sformatf("TAP captured BIST_STATUS %b %0.1f ns after a start that followed a passing run",
                       data[7:0], capture_time - start_time));
      end
      bist_follow(1'b1, start_cycle, status, done_cycle);
      if (status[2:0] !== 3'b110) fail($sformatf("BIST_STATUS %b after the run", status[5:0]));
    end
  endtask

  // Runs end while the TAP polls BIST_STATUS, each timed so that busy falls
  // and done rises less than a clk period before a tck edge, where the
  // crossing bound lets their paths land on either side of it. Once a run is
  // under way, every fabric state has busy or done, and so must every capture.
  task automatic test_bist_status_end();
    logic [31:0] status;
    logic [31:0] data;
    int done_cycle;
    int start_cycle;
    int aligned;
    realtime end_time;
    realtime first_edge;
    int run_cycles;
    int write_edges;
    run_cycles = 2660;
    @(negedge clk);
    drop_state = DROP_MAYBE;
    write_edges = cycle;
    ahb_write(BIST_CTRL, 32'h1, 1'b1);
    write_edges = ahb_done_cycle - write_edges;
    bist_follow(1'b1, ahb_done_cycle, status, done_cycle);
    tap_instruction(IR_BIST_STATUS);
    aligned = 0;
    for (int attempt = 0; attempt < 40 && aligned < 16; attempt++) begin
      // start at the cycle that puts the end of the run less than a clk period before a tck edge
      @(negedge clk);
      while (1) begin
        end_time = clk_edge_time(cycle + write_edges + run_cycles);
        if (next_tck_edge(end_time) - end_time < period_ns) break;
        @(negedge clk);
      end
      drop_state = DROP_MAYBE;
      ahb_write(BIST_CTRL, 32'h1, 1'b1);
      start_cycle = ahb_done_cycle;
      end_time = clk_edge_time(start_cycle + run_cycles);
      first_edge = next_tck_edge(end_time);
      if (first_edge - end_time < period_ns) aligned++;

      // poll, then capture at the second edge after the first stage has seen the end
      while ($realtime < first_edge - 20.0 - 13 * 20.0 - 1.0) begin
        tap_data(8, 32'h0, data);
        if (!data[STATUS_BUSY] && !data[STATUS_DONE]) fail($sformatf("TAP captured BIST_STATUS %b in a run", data[7:0]));
      end
      while ($realtime < first_edge - 20.0 - 1.0) tap_idle(1);
      tap_data(8, 32'h0, data);
      if (!data[STATUS_BUSY] && !data[STATUS_DONE]) begin
        fail($sformatf("TAP captured BIST_STATUS %b 40 ns after a run ended %0.3f ns before a tck edge", data[7:0],
                       first_edge - end_time));
      end
      for (int poll = 0; poll < 3; poll++) begin
        tap_data(8, 32'h0, data);
        if (!data[STATUS_BUSY] && !data[STATUS_DONE]) begin
          fail($sformatf("TAP captured BIST_STATUS %b after a run", data[7:0]));
        end
      end
      bist_follow(1'b1, -1, status, done_cycle);
    end
    $display("runs ending within a clk period before a tck edge: %0d", aligned);
    if (aligned < 16) fail("too few runs ended close to a tck edge");
  endtask

  // one BIST_STATUS scan from Run-Test/Idle, giving the time of its capture edge
  task automatic tap_status_scan(output logic [7:0] status, output realtime capture_time);
    bit unused;
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    capture_time = $realtime;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      tap_step(bit_index == 7, 1'b0, status[bit_index], 1);
    end
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
  endtask

  // The TAP captures BIST_STATUS every 14 tck cycles while rst_n falls for 100 tck periods, first 300 edges
  // into a run and then after a passing run. From eight tck cycles after the fall every capture must read
  // 0x00, until a start presented in the first cycle after the reset, whose busy must be captured from eight
  // tck cycles after its edge s.
  task automatic test_bist_status_reset();
    logic [31:0] status;
    logic [7:0] prior;
    logic [7:0] captured;
    realtime capture_time;
    realtime fall_time;
    realtime start_time;
    int start_cycle;
    int done_cycle;
    int seen_before;
    int cleared;
    int busy_seen;
    bit started;
    bit finished;
    bit error;
    logic [31:0] unused;
    tap_instruction(IR_BIST_STATUS);
    for (int round = 0; round < 2; round++) begin
      prior = round == 0 ? 8'h01 : 8'h06;
      // the end of the last run reaches the TAP within eight tck cycles
      if (round == 1) tap_idle(8);
      fall_time = 0.0;
      start_time = 0.0;
      started = 1'b0;
      finished = 1'b0;
      seen_before = 0;
      cleared = 0;
      busy_seen = 0;
      fork
        begin
          while (!finished) begin
            tap_status_scan(captured, capture_time);
            tap_idle(1);
            if (started && capture_time >= start_time + 8 * 20.0) begin
              busy_seen++;
              if (captured !== 8'h01) begin
                fail($sformatf("TAP captured BIST_STATUS %h %0.1f ns after a start in the first cycle after a fabric reset",
                               captured, capture_time - start_time));
              end
            end else if (started) begin
              if (captured !== 8'h00 && captured !== 8'h01) begin
                fail($sformatf("TAP captured BIST_STATUS %h just after a start that followed a fabric reset", captured));
              end
            end else if (fall_time > 0.0 && capture_time >= fall_time + 8 * 20.0) begin
              cleared++;
              if (captured !== 8'h00) begin
                fail($sformatf("TAP captured BIST_STATUS %h %0.1f tck periods after rst_n fell, expected 00", captured,
                               (capture_time - fall_time) / 20.0));
              end
            end else begin
              if (captured === prior) seen_before++;
              else if (!(captured === 8'h00 && (fall_time > 0.0 || round == 0))) begin
                fail($sformatf("TAP captured BIST_STATUS %h before a fabric reset, expected %h", captured, prior));
              end
            end
          end
        end
        begin
          if (round == 0) begin
            bist_start_ahb();
            start_cycle = ahb_done_cycle;
          end else begin
            start_cycle = cycle;
          end
          while (cycle < start_cycle + 300) @(negedge clk);
          set_reset(1'b1);
          @(negedge clk);
          fall_time = $realtime;
          while ($realtime < fall_time + 100 * 20.0) @(posedge clk);
          hold_reset = 1'b0;
          @(negedge clk);
          drop_state = DROP_MAYBE;
          ahb_transfer(1'b1, BIST_CTRL, 3'd2, 32'h1, unused, error, 1'b1);
          if (error) fail("BIST_CTRL write in the first cycle after a fabric reset got ERROR");
          start_cycle = ahb_done_cycle;
          start_time = clk_edge_time(start_cycle);
          started = 1'b1;
          while ($realtime < start_time + 30 * 20.0) @(negedge clk);
          finished = 1'b1;
        end
      join
      bist_follow(1'b1, start_cycle, status, done_cycle);
      if (status[5:0] !== 6'b000110) fail($sformatf("BIST_STATUS %b after a run started just after a fabric reset", status[5:0]));
      if (seen_before == 0) fail($sformatf("no capture before the fabric reset read %h", prior));
      if (cleared < 6) fail($sformatf("%0d captures in the fabric reset, expected at least 6", cleared));
      if (busy_seen == 0) fail("no capture after the start that followed the fabric reset");
    end
  endtask

  // one BIST_RESULT scan from Run-Test/Idle that names the macro for the next, giving the time of its capture edge
  task automatic tap_result_scan(input int macro, output logic [15:0] result, output realtime capture_time);
    bit unused;
    logic [15:0] named;
    named = 16'(macro);
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
    capture_time = $realtime;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      tap_step(bit_index == 15, named[bit_index], result[bit_index], 1);
    end
    tap_step(1'b1, 1'b0, unused, 0);
    tap_step(1'b0, 1'b0, unused, 0);
  endtask

  // After a run with a failing macro the TAP captures that macro's BIST_RESULT back to back while rst_n falls,
  // at phases that put a capture on each of the first three tck edges after the fall. Every capture before the
  // fall must show done with the whole result, and every capture after it done and the result bits low. The
  // fall is at a falling clk edge, which never meets a tck edge here.
  task automatic test_bist_result_reset();
    logic [47:0] failing;
    logic [31:0] status;
    logic [31:0] data;
    logic [15:0] expected;
    logic [15:0] captured;
    realtime capture_time;
    realtime next_capture;
    realtime fall_time;
    realtime fall_target;
    realtime phase;
    int fault_address;
    int target;
    int done_cycle;
    int scans;
    int after_fall;
    int landed [3];
    bit finished;
    parse_fault(failing, fault_address);
    if (failing == 48'h0) begin
      fail("bist_result_reset needs +sram_fault");
      return;
    end
    target = 0;
    for (int macro = MACROS - 1; macro >= 0; macro--) begin
      if (failing[macro]) target = macro;
    end
    expected = tap_result_expected(target, failing, fault_address);
    landed = '{0, 0, 0};
    for (int attempt = 0; attempt < 6; attempt++) begin
      phase = 0.5 + 9.0 * attempt;
      bist_start_ahb();
      bist_follow(1'b1, ahb_done_cycle, status, done_cycle);
      tap_instruction(IR_BIST_RESULT);
      tap_data(16, 32'(target), data);
      fall_time = 0.0;
      next_capture = 0.0;
      scans = 0;
      after_fall = 0;
      finished = 1'b0;
      fork
        begin
          while (!finished) begin
            next_capture = next_tck_edge($realtime) + 40.0;
            tap_result_scan(target, captured, capture_time);
            scans++;
            if (captured[5:0] !== 6'(target)) fail($sformatf("TAP BIST_RESULT captured index %0d", captured[5:0]));
            if (fall_time == 0.0 || capture_time < fall_time) begin
              if (captured !== expected) begin
                fail($sformatf("TAP captured BIST_RESULT %h of macro %0d before the fabric reset, expected %h", captured,
                               target, expected));
              end
            end else begin
              if (captured[15:6] !== 10'h0) begin
                fail($sformatf("TAP captured BIST_RESULT %h of macro %0d %0.1f ns after rst_n fell, expected done and the result bits low (the run gave %h)",
                               captured, target, capture_time - fall_time, expected));
              end
              if (capture_time < fall_time + 60.0) landed[$rtoi((capture_time - fall_time) / 20.0)]++;
              after_fall++;
              if (after_fall == 3) finished = 1'b1;
            end
          end
        end
        begin
          // scans repeat every 21 tck cycles, so the capture two scans on is known
          while (scans < 2) @(negedge clk);
          fall_target = next_capture + 2 * 21 * 20.0 - phase;
          while ($realtime + 2 * period_ns <= fall_target) @(negedge clk);
          set_reset(1'b1);
          @(negedge clk);
          fall_time = $realtime;
          repeat (20) @(posedge clk);
          hold_reset = 1'b0;
        end
      join
      wait_credits_loaded();
    end
    $display("captures on the first three tck edges after rst_n fell: %0d %0d %0d", landed[0], landed[1], landed[2]);
    if (landed[0] == 0 || landed[1] == 0 || landed[2] == 0) fail("the sweep missed one of the first three tck edges");
  endtask

  task automatic test_protocol();
    own_output_tables();
    all_ready(100);
    links_run(0, LINKS - 1, 50, 0, 16);
    for (int round = 0; round < 3; round++) begin
      link_fault[0] = FAULT_GAP;
      link_fault[1] = FAULT_EARLY_FIRST;
      link_fault[2] = FAULT_STRAY_BEAT;
      while (link_fault[0] != FAULT_NONE || link_fault[1] != FAULT_NONE || link_fault[2] != FAULT_NONE) @(negedge clk);
      wait_cycles(60);
    end

    // every slot of link 3 taken, then a cell without a credit
    link_enable[3] = 1'b0;
    wait_cycles(200);
    @(posedge clk);
    ready_percent[3] = 0;
    links_run(3, 3, 100, 0, 16);
    while (!(credits[3] == 0 && link_beat[3] < 0)) @(negedge clk);
    link_enable[3] = 1'b0;
    wait_cycles(100);
    if (credits[3] != 0) fail($sformatf("link 3 got %0d credits back with its output stalled", credits[3]));
    link_fault[3] = FAULT_NO_CREDIT;
    while (link_fault[3] != FAULT_NONE) @(negedge clk);
    wait_cycles(100);
    ready_percent[3] = 100;
    wait_cycles(400);
    final_checks();
  endtask

  function automatic void test_names(input string list, output string names [$]);
    string name;
    name = "";
    for (int index = 0; index < list.len(); index++) begin
      if (list.getc(index) == 8'h2c) begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, string'(list.getc(index))};
      end
    end
    names.push_back(name);
  endfunction

  task automatic next_test();
    stop_links();
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
      ready_alternate[port] = 1'b0;
    end
    for (int link = 0; link < LINKS; link++) begin
      link_rate[link] = 100;
      link_budget[link] = -1;
      link_group_base[link] = 0;
      link_group_count[link] = 1;
      link_repeat[link] = 0;
      link_fault[link] = FAULT_NONE;
      link_wait_limit[link] = 0;
    end
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed_value);
    watchdog_cycles = cycle + 120000;
    tap_reset_pin();
    fabric_reset(12);
    wait_credits_loaded();
  endtask

  // sequencer
  initial begin : sequencer
    test_name = "linerate";
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    tracing = 1'b0;
    traced = 0;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 64'h9E3779B97F4A7C15 ^ 64'(seed_value);
    watchdog_cycles = 120000;
    errors = 0;
    cycle = 0;
    since_reset = -1;
    edges_in_reset = 0;
    epoch = 0;
    epoch_first_cell = 0;
    outstanding = 0;
    last_transfer_cycle = 0;
    worst_latency = 0;
    latency_samples = 0;
    drop_state = DROP_NONE;
    ahb_locked = 1'b0;
    ahb_address_cycle = 0;
    ahb_done_cycle = 0;
    ahb_wait_states = 0;
    tap_in_step = 1'b0;
    hold_reset = 1'b1;
    junk_in_reset = 1'b0;
    clear_shadow();
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
      ready_alternate[port] = 1'b0;
      ready_phase[port] = 1'b0;
      egress_ready[port] = 1'b0;
      port_in_cell[port] = 1'b0;
      port_cell[port] = 0;
      port_beat[port] = 0;
      previous_live[port] = 1'b0;
      previous_valid[port] = 1'b0;
      previous_ready[port] = 1'b0;
      previous_first[port] = 1'b0;
      previous_data[port] = 128'h0;
      port_transfers[port] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      ingress_valid[link] = 1'b0;
      ingress_first[link] = 1'b0;
      ingress_data[link] = 128'h0;
      link_enable[link] = 1'b0;
      link_rate[link] = 100;
      link_budget[link] = -1;
      link_group_base[link] = 0;
      link_group_count[link] = 1;
      link_repeat[link] = 0;
      link_last_group[link] = -1;
      link_next_group_valid[link] = 1'b0;
      link_next_group[link] = 0;
      link_fault[link] = FAULT_NONE;
      link_wait_limit[link] = 0;
      credits[link] = 0;
      link_beat[link] = -1;
      link_cell[link] = 0;
      link_sent[link] = 0;
      link_credits_seen[link] = 0;
      credit_floor[link] = 0;
      expected_protocol_errors[link] = 0;
      drop_slack[link] = 0;
    end
    rst_n = 1'b1;
    trst_n = 1'b1;
    tms = 1'b1;
    tdi = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 36'h0;

    // power-up: both resets
    #1.0;
    trst_n = 1'b0;
    wait_cycles(12);
    trst_n = 1'b1;
    set_reset(1'b0);
    tap_idle(3);
    tap_expect_idcode();
    wait_credits_loaded();

    // A run may name several tests, separated by commas. Each test after the first starts from a TAP reset and a
    // fabric reset, with the links idle, every port ready and the random state seeded again.
    test_names(test_name, tests);
    foreach (tests[index]) begin
      if (index > 0) next_test();
      case (tests[index])
        "linerate": test_linerate();
        "workload": test_workload();
        "latency": test_latency();
        "mbist": test_mbist();
        "reset": test_reset();
        "stall": test_stall();
        "hotspot": test_hotspot();
        "classlist": test_classlist();
        "table": test_table();
        "table_restart": test_table_restart();
        "bist_traffic": test_bist_traffic();
        "tap_reset_start": test_tap_reset_start();
        "bist_status_start": test_bist_status_start();
        "bist_status_end": test_bist_status_end();
        "bist_status_reset": test_bist_status_reset();
        "bist_result_reset": test_bist_result_reset();
        "protocol": test_protocol();
        "stall_multicast": test_stall_multicast();
        "stall_onset": test_stall_onset();
        "aged_multicast": test_aged_multicast();
        "aged_classes": test_aged_classes();
        "class_order": test_class_order();
        "class_join": test_class_join();
        default: fail($sformatf("no test named %s", tests[index]));
      endcase
    end
    finish_bench();
  end

endmodule
