module mcr_partition (clk, rst_n, grant, request_valid);
  input clk;
  input rst_n;
  input grant;
  output request_valid;
  wire held;
  wire next;
  wire reset_n;
  wire granted;

  BUFx2_ASAP7_75t_SL input1 (.A(rst_n), .Y(reset_n));
  INVx1_ASAP7_75t_R _1_ (.A(grant), .Y(granted));
  AND2x2_ASAP7_75t_SL _2_ (.A(granted), .B(reset_n), .Y(next));
  DFFHQNx1_ASAP7_75t_R held_q (.CLK(clk), .D(next), .QN(held));
  INVx1_ASAP7_75t_SL output1 (.A(held), .Y(request_valid));
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_1 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_2 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_3 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_4 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_5 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_6 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_7 ();
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_8 ();
endmodule
