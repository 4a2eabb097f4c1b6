module mcr_config (
  input  logic        clk,
  input  logic        reset,

  input  logic        config_valid,
  input  logic        config_write,
  input  logic [8:0]  config_addr,
  input  logic [31:0] config_wdata,
  output logic        config_done,
  output logic [31:0] config_rdata,

  input  logic [1:0]  ingress_drops,
  input  logic        header_drop,
  input  logic [1:0]  errors,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_grant,
  input  logic [31:0] table_read_data
);

  // counters
  logic [31:0] drop_count_q;
  logic [31:0] error_count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count_q <= '0;
      error_count_q <= '0;
    end else begin
      drop_count_q <= drop_count_q + 32'(ingress_drops) + 32'(header_drop);
      error_count_q <= error_count_q + 32'(errors);
    end
  end

  // access
  logic pending_q;
  logic waiting;
  logic counter_access;
  logic table_done_q;
  logic table_read_q;

  assign waiting = config_valid | pending_q;
  assign counter_access = waiting & config_addr[8];
  assign table_request = waiting & ~config_addr[8];
  assign table_write = config_write;
  assign table_address = config_addr[7:0];
  assign table_write_data = config_wdata;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
      table_done_q <= 1'b0;
      config_done <= 1'b0;
    end else begin
      pending_q <= waiting & ~counter_access & ~table_grant;
      table_done_q <= table_grant;
      config_done <= counter_access | table_done_q;
    end
    table_read_q <= ~config_write;
  end

  always_ff @(posedge clk) begin
    if (counter_access) begin
      if (config_write || config_addr[7:1] != 7'd0) begin
        config_rdata <= '0;
      end else if (config_addr[0]) begin
        config_rdata <= error_count_q;
      end else begin
        config_rdata <= drop_count_q;
      end
    end else if (table_done_q) begin
      config_rdata <= table_read_q ? table_read_data : 32'd0;
    end
  end

endmodule
