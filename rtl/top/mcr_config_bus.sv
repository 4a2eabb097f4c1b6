module mcr_config_bus (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [7:0]       request,
  input  logic             request_write,
  input  logic [8:0]       request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_done,
  output logic [31:0]      response_rdata,

  output logic [7:0]       config_valid,
  output logic             config_write,
  output logic [8:0]       config_addr,
  output logic [31:0]      config_wdata,
  input  logic [7:0]       config_done,
  input  logic [7:0][31:0] config_rdata
);

  logic [31:0] rdata_any;

  // spine stage out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_valid <= '0;
      config_write <= 1'b0;
      config_addr <= '0;
      config_wdata <= '0;
    end else begin
      config_valid <= request;
      config_write <= request_write;
      config_addr <= request_addr;
      config_wdata <= request_wdata;
    end
  end

  // one access is outstanding, so the answering partition is the one with done
  always_comb begin
    rdata_any = '0;
    for (int p = 0; p < 8; p++) begin
      rdata_any = rdata_any | ({32{config_done[p]}} & config_rdata[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_done <= 1'b0;
      response_rdata <= '0;
    end else begin
      response_done <= config_done != '0;
      response_rdata <= rdata_any;
    end
  end

endmodule
