// Simulation model of the kit's inverter, for the project's own benches; pins as in the kit's LEF

module INVx2_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
