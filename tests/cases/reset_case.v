// Two outputs after reset: ready comes from a register with an asynchronous
// reset, valid from a toggling register without one, which stays unknown.
module reset_case (clk, rst_n, ready, valid);
  input clk;
  input rst_n;
  output ready;
  output valid;

  wire high;
  wire ready_n;
  wire valid_n;

  TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  DFFASRHQNx1_ASAP7_75t_R ready_reg (.CLK(clk), .D(high), .RESETN(rst_n), .SETN(high), .QN(ready_n));
  INVx1_ASAP7_75t_SL ready_inverter (.A(ready_n), .Y(ready));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid_n), .QN(valid_n));
  INVx1_ASAP7_75t_R valid_inverter (.A(valid_n), .Y(valid));
endmodule
