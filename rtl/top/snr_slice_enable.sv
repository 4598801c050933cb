// Functional enables of the slices' root clock gates, on the top's free-running clock

module snr_slice_enable (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] dispatch_next,
  input  logic [3:0] slice_busy,
  input  logic       bist_clock,
  output logic [3:0] clk_enable
);

  // A slice raises busy a few edges after its first beat and its one-cycle outputs fall one
  // edge after they rise, so the gate stays open for six edges after the last wake-up.
  localparam logic [2:0] Linger = 3'd6;

  logic [3:0]      wake;
  logic [3:0][2:0] linger;

  assign wake = dispatch_next | slice_busy | {4{bist_clock}};

  // Reset opens every gate and keeps it open past the slices' own synchronizers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_enable <= 4'b1111;
      for (int slice = 0; slice < 4; slice++) begin
        linger[slice] <= Linger;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        clk_enable[slice] <= wake[slice] || (linger[slice] != 3'd0);
        if (wake[slice]) begin
          linger[slice] <= Linger;
        end else if (linger[slice] != 3'd0) begin
          linger[slice] <= linger[slice] - 3'd1;
        end
      end
    end
  end

endmodule
