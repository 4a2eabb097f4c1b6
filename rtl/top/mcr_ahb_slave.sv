module mcr_ahb_slave (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             ahb_hsel,
  input  logic [15:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  input  logic             ahb_hready,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  output logic [7:0]       config_request,
  output logic             config_write,
  output logic [8:0]       config_addr,
  output logic [31:0]      config_wdata,
  input  logic             config_done,
  input  logic [31:0]      config_rdata,

  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_done,
  input  logic             bist_pass,
  input  logic             bist_refused,
  input  logic             bist_held,
  input  logic             bist_source,
  input  logic             drop_mode,
  input  logic [47:0]      result_fail,
  input  logic [47:0][7:0] result_addr
);

  typedef enum logic [2:0] {
    READY,
    DECODE,
    ACCESS,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // the partitions end their table clear before edge 280 after reset
  localparam int CLEAR_CYCLES = 277;

  state_t      state;
  logic        ready_q;
  logic        taken;
  logic [15:0] addr_q;
  logic        write_q;
  logic [2:0]  size_q;
  logic [8:0]  clear_count;
  logic        clear_done;

  logic        is_table;
  logic        is_status;
  logic        is_result;
  logic        is_counter;
  logic        counter_kind;
  logic        lane0;
  logic [5:0]  macro_index;
  logic [31:0] local_rdata;

  // table clear after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 9'd1;
      clear_done <= clear_count == 9'(CLEAR_CYCLES);
    end
  end

  assign taken = ahb_hsel && ahb_hready && ahb_htrans[1] && ready_q;

  // address phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_q <= '0;
      write_q <= 1'b0;
      size_q <= '0;
    end else if (taken) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
      size_q <= ahb_hsize;
    end
  end

  // decode
  assign is_table = addr_q[15:13] == 3'b000;
  assign is_status = addr_q[15:8] == 8'h20;
  assign is_result = addr_q[15:8] == 8'h21;
  assign is_counter = addr_q[15:8] == 8'h22 && addr_q[7] == 1'b0 && addr_q[5] == 1'b0;
  assign counter_kind = addr_q[6];
  assign macro_index = addr_q[7:2];
  assign lane0 = size_q == 3'd2 || addr_q[1:0] == 2'b00;

  always_comb begin
    local_rdata = '0;
    if (is_status) begin
      case ({addr_q[7:2], 2'b00})
        8'h00: local_rdata[3:0] = {drop_mode, bist_done, bist_busy, clear_done};
        8'h08: local_rdata[5:0] = {bist_source, bist_held, bist_refused, bist_pass, bist_done, bist_busy};
        8'h10: local_rdata = result_fail[31:0];
        8'h14: local_rdata[15:0] = result_fail[47:32];
        default: ;
      endcase
    end
    if (is_result && macro_index < 6'd48) begin
      local_rdata[8:0] = {result_fail[macro_index], result_addr[macro_index]};
    end
  end

  // transfer control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= READY;
      ready_q <= 1'b0;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
      config_request <= '0;
      config_write <= 1'b0;
      config_addr <= '0;
      config_wdata <= '0;
      bist_start <= 1'b0;
    end else begin
      config_request <= '0;
      bist_start <= 1'b0;

      case (state)
        READY, ERROR_SECOND: begin
          ready_q <= 1'b1;
          ahb_hresp <= 1'b0;
          state <= READY;
          if (taken) begin
            state <= DECODE;
            ready_q <= 1'b0;
          end
        end

        DECODE: begin
          ahb_hrdata <= '0;
          if (size_q > 3'd2 || (is_table && (size_q != 3'd2 || bist_busy))) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (is_table) begin
            if (clear_done) begin
              state <= ACCESS;
              config_request[addr_q[12:10]] <= 1'b1;
              config_write <= write_q;
              config_addr <= {1'b0, addr_q[9:2]};
              config_wdata <= ahb_hwdata;
            end
          end else if (is_counter && !write_q) begin
            state <= ACCESS;
            config_request[addr_q[4:2]] <= 1'b1;
            config_write <= 1'b0;
            config_addr <= {8'h80, counter_kind};
          end else begin
            state <= READY;
            ready_q <= 1'b1;
            if (!write_q) begin
              ahb_hrdata <= local_rdata;
            end
            if (write_q && is_status && addr_q[7:2] == 6'h01 && lane0 && ahb_hwdata[0]) begin
              bist_start <= 1'b1;
            end
          end
        end

        ACCESS: begin
          if (config_done) begin
            state <= READY;
            ready_q <= 1'b1;
            ahb_hrdata <= write_q ? 32'h0 : config_rdata;
          end
        end

        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ready_q <= 1'b1;
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

  assign ahb_hreadyout = ready_q;

endmodule
