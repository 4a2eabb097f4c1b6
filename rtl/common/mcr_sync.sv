module mcr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  // no reset, so the first stage is never held by a reset that is itself crossing
`ifdef SYNTHESIS
  always_ff @(posedge clk) begin
    stage1 <= d;
  end
`else
  // Simulation only: with +sync_window=T (ns) a first-stage bit whose input
  // changed less than T before the edge resolves to its old value or the new
  // one at random, as a flop caught in its aperture or a path at its bound does.
  real window;
  realtime changed [WIDTH];

  initial begin
    window = 0.0;
    void'($value$plusargs("sync_window=%f", window));
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_input
    initial changed[i] = 0.0;
    always @(posedge d[i] or negedge d[i]) changed[i] = $realtime;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (window > 0.0 && $realtime - changed[i] < window && $urandom_range(1) == 1) begin
        stage1[i] <= stage1[i];
      end else begin
        stage1[i] <= d[i];
      end
    end
  end
`endif

  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
