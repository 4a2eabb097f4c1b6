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
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_write_data;
  logic [31:0] table_word;

  assign table_grant = table_request & clear_done_q & ~lookup & ~bist_mode;

  always_comb begin
    if (!clear_done_q) begin
      port_enable = 1'b1;
      port_write = 1'b1;
      port_address = clear_address_q;
      port_write_data = '0;
    end else if (lookup) begin
      port_enable = 1'b1;
      port_write = 1'b0;
      port_address = lookup_group[9:2];
      port_write_data = table_write_data;
    end else begin
      port_enable = table_grant;
      port_write = table_write;
      port_address = table_address;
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

  assign bitmap = table_word[8 * select_2_q +: 8];

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_1_q <= 1'b0;
      lookup_2_q <= 1'b0;
      lookup_3_q <= 1'b0;
    end else begin
      lookup_1_q <= lookup;
      lookup_2_q <= lookup_1_q;
      lookup_3_q <= lookup_2_q;
    end
    select_1_q <= lookup_group[1:0];
    select_2_q <= select_1_q;
    slot_1_q <= lookup_slot;
    slot_2_q <= slot_1_q;
    slot_3_q <= slot_2_q;
    bitmap_3_q <= bitmap;
    class_3_q <= class_of(bitmap);
  end

  // a cell whose last beat did not arrive was dropped by the ingress
  assign enqueue = lookup_3_q & complete & (bitmap_3_q != 8'd0);
  assign drop = lookup_3_q & complete & (bitmap_3_q == 8'd0);
  assign enqueue_class = class_3_q;
  assign enqueue_mask = bitmap_3_q;
  assign enqueue_slot = slot_3_q;
  assign drop_slot = slot_3_q;
  assign busy = lookup_1_q | lookup_2_q | lookup_3_q;

endmodule
