// Reset synchronizer, asserted at once and released after two edges

module snr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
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

endmodule
