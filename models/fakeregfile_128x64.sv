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

  // A flattened netlist escapes and renames instances (u_buffer may become u_u_buffer), so every part of
  // PATH must end one part of this instance's name, in order, the last part ending the last.
  function automatic bit path_matches(string name, string path);
    string parts [$];
    string wanted [$];
    string part;
    int next;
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
    part = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path.getc(i) == ".") begin
        wanted.push_back(part);
        part = "";
      end else begin
        part = {part, string'(path.getc(i))};
      end
    end
    wanted.push_back(part);
    next = 0;
    foreach (wanted[w]) begin
      while (next < parts.size() && !(parts[next].len() >= wanted[w].len() &&
             parts[next].substr(parts[next].len() - wanted[w].len(), parts[next].len() - 1) == wanted[w])) begin
        next++;
      end
      if (next >= parts.size()) begin
        return 1'b0;
      end
      next++;
    end
    return next == parts.size();
  endfunction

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
      if (first_comma > 0 && path_matches(instance_name, argument.substr(0, first_comma - 1))) begin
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
