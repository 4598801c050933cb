// Reset synchronizer, asserted at once and released after two edges

module snr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync,
  output logic rst_n_gate
);

  (* ASYNC_REG = "TRUE" *) logic stage_first;
  (* ASYNC_REG = "TRUE" *) logic stage_second;
  (* ASYNC_REG = "TRUE" *) logic stage_gate;

  // The gate output is a copy of the second stage, fed by the same first stage, so it releases
  // at the same edge as rst_n_sync whichever edge the first stage resolves on. It serves
  // outputs that must be low in reset without hanging them on the reset tree.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
      stage_gate <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
      stage_gate <= stage_first;
    end
  end

  // Scan drives reset straight from the pin, so the stages are bypassed in test mode
  assign rst_n_sync = test_mode ? rst_n : stage_second;
  assign rst_n_gate = test_mode ? rst_n : stage_gate;

endmodule
