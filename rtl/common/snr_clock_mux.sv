// Test clock select at a clock root

module snr_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;

  // Kit cells rather than an inferred mux: synthesis traces the clock through
  // an instantiated cell, and infers clock gates behind it. test_mode is
  // static in every mode, so the AO22's two arms never race.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_functional),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
