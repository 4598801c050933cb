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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  // Scan drives reset straight from the pin, so the stages are bypassed in test mode
  assign rst_n_sync = test_mode ? rst_n : stage_second;

  // The same release for outputs that must be low in reset, as a net of its own so that
  // their paths stay off the reset tree. The second stage is low whenever rst_n is, so this
  // equals rst_n_sync.
  assign rst_n_gate = stage_second | (test_mode & rst_n);

endmodule
