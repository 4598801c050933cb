// Two-flop synchronizer without reset

module snr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] stage_first;
  (* ASYNC_REG = "TRUE" *) logic [WIDTH-1:0] stage_second;

  always_ff @(posedge clk) begin
    stage_first <= d;
    stage_second <= stage_first;
  end

  assign q = stage_second;

endmodule
