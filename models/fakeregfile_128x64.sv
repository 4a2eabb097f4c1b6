// A test may make one stored bit read as 1 with +sram_fault=PATH,ADDR,BIT, where
// PATH is the end of this instance's hierarchical name and ADDR and BIT are decimal.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [128];
  logic [63:0] fault_mask;
  int          fault_address;
  string       argument;
  string       instance_name;
  int          first_comma;
  int          second_comma;

  initial begin
    fault_mask = '0;
    fault_address = -1;
    if ($value$plusargs("sram_fault=%s", argument)) begin
      first_comma = -1;
      second_comma = -1;
      for (int i = 0; i < argument.len(); i++) begin
        if (argument.getc(i) == ",") begin
          first_comma = second_comma;
          second_comma = i;
        end
      end
      instance_name = $sformatf("%m");
      if (first_comma > 0 && instance_name.len() >= first_comma &&
          instance_name.substr(instance_name.len() - first_comma, instance_name.len() - 1) == argument.substr(0, first_comma - 1)) begin
        fault_address = argument.substr(first_comma + 1, second_comma - 1).atoi();
        fault_mask[argument.substr(second_comma + 1, argument.len() - 1).atoi()] = 1'b1;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in) begin
      if (int'(raddr_in) == fault_address) begin
        rdata_out <= memory[raddr_in] | fault_mask;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
