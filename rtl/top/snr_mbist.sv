// Memory BIST controller in the clk domain.
// A run starts when the synchronized request from the TAP is high while the acknowledge is low.
// We first quiesce the ports, then run March C- over the top's macros while bist_run holds the
// slices in their own runs, and keep the top's queues cleared while the slices restart after it.

module snr_mbist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            partial_quiet,
  input  logic            nack_quiet,
  input  logic            march_done,
  input  logic [5:0]      march_fail,
  input  logic [3:0]      slice_done,
  input  logic [3:0][5:0] slice_fail,
  output logic            march_start,
  output logic            hold,
  output logic            flush,
  output logic            bist_run,
  output logic            status_done,
  output logic [30:0]     status_result
);

  typedef enum logic [1:0] {
    Idle    = 2'd0,
    Quiesce = 2'd1,
    Run     = 2'd2,
    Finish  = 2'd3
  } phase_t;

  phase_t     phase;
  logic       acknowledge;
  logic       start;
  logic       all_done;
  logic [5:0] settle;
  logic [29:0] fail_map;

  assign start = (phase == Idle) && request && !acknowledge;
  assign march_start = (phase == Quiesce) && partial_quiet && nack_quiet;
  assign all_done = march_done && (slice_done == 4'b1111);
  assign fail_map = {slice_fail[3], slice_fail[2], slice_fail[1], slice_fail[0], march_fail};

  // The acknowledge follows the request but takes a rise only when idle. Reset loads it from
  // the request, so a reset never starts a run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request;
    end else if (phase == Idle) begin
      acknowledge <= request;
    end else begin
      acknowledge <= acknowledge && request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Idle;
      bist_run <= 1'b0;
      settle <= 6'd0;
      status_done <= 1'b0;
    end else begin
      case (phase)
        Idle: begin
          if (start) begin
            phase <= Quiesce;
            status_done <= 1'b0;
          end
        end
        Quiesce: begin
          if (march_start) begin
            phase <= Run;
            bist_run <= 1'b1;
          end
        end
        Run: begin
          if (all_done) begin
            phase <= Finish;
            bist_run <= 1'b0;
            settle <= 6'd0;
          end
        end
        default: begin
          settle <= settle + 6'd1;
          if (settle == 6'd63) begin
            phase <= Idle;
            status_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // The result has no reset, and reset clears done alone. The TAP reads the result only with
  // done, so the result must hold still around every change of done: it changes only at the
  // end of a run, 64 cycles before done rises and a whole run after done last fell.
  always_ff @(posedge clk) begin
    if (rst_n && (phase == Run) && all_done) begin
      status_result <= {fail_map, (fail_map == 30'd0)};
    end
  end

  assign hold = (phase != Idle);
  assign flush = (phase == Run) || (phase == Finish);

endmodule
