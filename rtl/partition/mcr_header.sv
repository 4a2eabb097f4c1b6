module mcr_header #(
  parameter int NUM_CLASSES = 32,
  parameter int CLASS_BITS = $clog2(NUM_CLASSES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  lookup,
  input  logic [9:0]            lookup_group,
  input  logic [6:0]            lookup_slot,
  input  logic                  complete,

  input  logic                  table_request,
  input  logic                  table_write,
  input  logic [7:0]            table_address,
  input  logic [31:0]           table_write_data,
  output logic                  table_grant,
  output logic [31:0]           table_read_data,

  output logic                  enqueue,
  output logic [CLASS_BITS-1:0] enqueue_class,
  output logic [7:0]            enqueue_mask,
  output logic [6:0]            enqueue_slot,
  output logic                  drop,
  output logic [6:0]            drop_slot,
  output logic                  busy,

  input  logic                  bist_mode,
  input  logic                  bist_clear,
  input  logic                  bist_valid,
  input  logic                  bist_write,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic                  bist_fail,
  output logic [7:0]            bist_fail_addr
);

  // Each bitmap bit has its own column with a different high nibble, which
  // keeps the eight one-hot bitmaps in eight classes for NUM_CLASSES 16 to 48.
  localparam logic [7:0] HASH_COLUMN [8] = '{8'ha3, 8'hb1, 8'hf6, 8'h3a, 8'h95, 8'h78, 8'h4a, 8'hc2};

  function automatic logic [CLASS_BITS-1:0] class_of(input logic [7:0] bitmap);
    logic [7:0]  mixed;
    logic [13:0] scaled;
    mixed = '0;
    for (int i = 0; i < 8; i++) begin
      if (bitmap[i]) begin
        mixed = mixed ^ HASH_COLUMN[i];
      end
    end
    scaled = (14'(mixed) * 14'(NUM_CLASSES)) >> 8;
    return CLASS_BITS'(scaled);
  endfunction

  // table clear after reset
  logic [7:0] clear_address_q;
  logic       clear_done_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_address_q <= '0;
      clear_done_q <= 1'b0;
    end else if (!clear_done_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      clear_done_q <= clear_address_q == 8'hff;
    end
  end

  // table port: clear, then lookup, then configuration
  // An access that has waited a cycle goes ahead of the lookup, which is
  // retried in the next cycle. A beat 0 in that cycle has cut the retried
  // cell short, so its own lookup is taken instead.
  logic        waited_q;
  logic        retry_q;
  logic [9:0]  retry_group_q;
  logic [6:0]  retry_slot_q;
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic [31:0] table_word;
  logic [9:0]  read_group;
  logic [6:0]  read_slot;

  assign table_grant = table_request & clear_done_q & ~bist_mode & (waited_q | ~lookup);
  assign read_group = lookup ? lookup_group : retry_group_q;
  assign read_slot = lookup ? lookup_slot : retry_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      waited_q <= 1'b0;
      retry_q <= 1'b0;
    end else begin
      waited_q <= table_request & ~table_grant;
      retry_q <= lookup & table_grant;
    end
    retry_group_q <= lookup_group;
    retry_slot_q <= lookup_slot;
  end

  always_comb begin
    if (!clear_done_q) begin
      port_enable = 1'b1;
      port_write = 1'b1;
      port_address = clear_address_q;
      port_write_data = '0;
    end else if (table_grant) begin
      port_enable = 1'b1;
      port_write = table_write;
      port_address = table_address;
      port_write_data = table_write_data;
    end else begin
      port_enable = lookup | retry_q;
      port_write = 1'b0;
      port_address = read_group[9:2];
      port_write_data = table_write_data;
    end
  end

  mcr_sram_256x32 u_group_table (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .chip_enable      (port_enable),
    .write_enable     (port_write),
    .address          (port_address),
    .write_data       (port_write_data),
    .read_data        (table_word),
    .direct_read_data (table_read_data),
    .bist_mode        (bist_mode),
    .bist_clear       (bist_clear),
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_fail        (bist_fail),
    .bist_fail_addr   (bist_fail_addr)
  );

  // lookup pipeline
  logic                  lookup_1_q;
  logic                  lookup_2_q;
  logic                  lookup_3_q;
  logic [1:0]            select_1_q;
  logic [1:0]            select_2_q;
  logic [6:0]            slot_1_q;
  logic [6:0]            slot_2_q;
  logic [6:0]            slot_3_q;
  logic [7:0]            bitmap_3_q;
  logic [CLASS_BITS-1:0] class_3_q;
  logic [7:0]            bitmap;
  logic                  complete_q;
  logic                  finished;

  assign bitmap = table_word[8 * select_2_q +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_1_q <= 1'b0;
      lookup_2_q <= 1'b0;
      lookup_3_q <= 1'b0;
    end else begin
      lookup_1_q <= (lookup | retry_q) & ~table_grant;
      lookup_2_q <= lookup_1_q;
      lookup_3_q <= lookup_2_q;
    end
    complete_q <= complete;
    select_1_q <= read_group[1:0];
    select_2_q <= select_1_q;
    slot_1_q <= read_slot;
    slot_2_q <= slot_1_q;
    slot_3_q <= slot_2_q;
    bitmap_3_q <= bitmap;
    class_3_q <= class_of(bitmap);
  end

  // a cell whose last beat did not arrive was dropped by the ingress; a
  // retried lookup ends here one cycle after its cell's last beat
  assign finished = lookup_3_q & (complete | complete_q);
  assign enqueue = finished & (bitmap_3_q != 8'd0);
  assign drop = finished & (bitmap_3_q == 8'd0);
  assign enqueue_class = class_3_q;
  assign enqueue_mask = bitmap_3_q;
  assign enqueue_slot = slot_3_q;
  assign drop_slot = slot_3_q;
  assign busy = lookup_1_q | lookup_2_q | lookup_3_q;

endmodule
