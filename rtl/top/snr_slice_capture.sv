// Top-side registers on the slices' event, status and BIST outputs

module snr_slice_capture (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      in_credit,
  input  logic [3:0]      accept_valid,
  input  logic [3:0][5:0] accept_child,
  input  logic [3:0]      event_park_accepted,
  input  logic [3:0]      event_park_dropped,
  input  logic [3:0]      event_retransmit_accepted,
  input  logic [3:0]      event_retransmit_dropped,
  input  logic [3:0]      event_abandoned,
  input  logic [3:0]      occupied,
  input  logic [3:0]      busy,
  input  logic [3:0]      bist_done,
  input  logic [3:0][5:0] bist_fail,
  output logic [3:0]      credit_return,
  output logic [3:0]      accept_seen,
  output logic [3:0][5:0] accept_seen_child,
  output logic [3:0]      park_accepted,
  output logic [3:0]      park_dropped,
  output logic [3:0]      retransmit_accepted,
  output logic [3:0]      retransmit_dropped,
  output logic [3:0]      abandoned,
  output logic [3:0]      slice_occupied,
  output logic [3:0]      slice_busy,
  output logic [3:0]      slice_bist_done,
  output logic [3:0][5:0] slice_bist_fail
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'b0000;
      accept_seen <= 4'b0000;
      park_accepted <= 4'b0000;
      park_dropped <= 4'b0000;
      retransmit_accepted <= 4'b0000;
      retransmit_dropped <= 4'b0000;
      abandoned <= 4'b0000;
      slice_occupied <= 4'b0000;
      slice_busy <= 4'b0000;
      slice_bist_done <= 4'b0000;
    end else begin
      credit_return <= in_credit;
      accept_seen <= accept_valid;
      park_accepted <= event_park_accepted;
      park_dropped <= event_park_dropped;
      retransmit_accepted <= event_retransmit_accepted;
      retransmit_dropped <= event_retransmit_dropped;
      abandoned <= event_abandoned;
      slice_occupied <= occupied;
      slice_busy <= busy;
      slice_bist_done <= bist_done;
    end
  end

  always_ff @(posedge clk) begin
    accept_seen_child <= accept_child;
    slice_bist_fail <= bist_fail;
  end

endmodule
