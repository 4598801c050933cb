// Drain of DRAINING slots, one packet at a time. We take the lowest DRAINING
// slot and read its four beats in order into a two-entry output buffer, whose
// head drives the out port. A read is issued only when the buffer has room
// for its data. The slot is FREE as soon as the read of beat 3 is issued,
// because the packet keeps its own copy of the epoch and abandoned flag.

module snr_slice_drain (
  input  logic              clk,
  input  logic              reset,

  input  logic [63:0][1:0]  slot_state,
  input  logic [63:0][15:0] slot_epoch,
  input  logic [63:0]       slot_abandoned,
  output logic              drain_free,
  output logic [5:0]        drain_slot,

  output logic              drain_request,
  output logic [7:0]        drain_address,
  input  logic              drain_grant,
  input  logic [255:0]      read_data,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [5:0]        out_slot,
  output logic [15:0]       out_epoch,
  output logic [1:0]        out_beat,
  output logic              out_abandoned,
  output logic [255:0]      out_data,

  output logic              active
);

  localparam logic [1:0] DRAINING = 2'd3;

  // choice of the next packet
  logic [63:0] draining;
  logic        found;
  logic [5:0]  next_slot;

  for (genvar s = 0; s < 64; s++) begin : g_draining
    assign draining[s] = (slot_state[s] == DRAINING);
  end

  snr_lowest_set u_pick (
    .bits  (draining),
    .found (found),
    .index (next_slot)
  );

  // packet being read
  logic        reading;
  logic [1:0]  beat;
  logic [15:0] epoch;
  logic        abandoned;
  logic        start;

  assign start = !reading & found;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (drain_grant & (beat == 2'd3)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_slot <= next_slot;
      epoch <= slot_epoch[next_slot];
      abandoned <= slot_abandoned[next_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 2'd0;
    end else if (drain_grant) begin
      beat <= beat + 2'd1;
    end
  end

  assign drain_free = drain_grant & (beat == 2'd3);
  assign drain_address = {drain_slot, beat};

  // reads in flight and room in the output buffer
  logic        read_pending;
  logic [1:0]  read_beat;
  logic [5:0]  read_slot;
  logic [15:0] read_epoch;
  logic        read_abandoned;
  logic        skid_valid;

  assign drain_request = reading & ({1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, read_pending} < 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_grant) begin
      read_beat <= beat;
      read_slot <= drain_slot;
      read_epoch <= epoch;
      read_abandoned <= abandoned;
    end
  end

  // output buffer: head on the port, one entry behind it
  logic         skid_abandoned;
  logic [1:0]   skid_beat;
  logic [5:0]   skid_slot;
  logic [15:0]  skid_epoch;
  logic [255:0] skid_data;
  logic         pop;
  logic         head_free;

  assign pop = out_valid & out_ready;
  assign head_free = !out_valid | pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= skid_valid | read_pending;
      skid_valid <= skid_valid & read_pending;
    end else if (read_pending) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free & skid_valid) begin
      out_slot <= skid_slot;
      out_epoch <= skid_epoch;
      out_beat <= skid_beat;
      out_abandoned <= skid_abandoned;
      out_data <= skid_data;
    end else if (head_free & read_pending) begin
      out_slot <= read_slot;
      out_epoch <= read_epoch;
      out_beat <= read_beat;
      out_abandoned <= read_abandoned;
      out_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending & (skid_valid | !head_free)) begin
      skid_slot <= read_slot;
      skid_epoch <= read_epoch;
      skid_beat <= read_beat;
      skid_abandoned <= read_abandoned;
      skid_data <= read_data;
    end
  end

  output_overflow : assert property (@(posedge clk) disable iff (reset) !(read_pending & skid_valid & !head_free));

  assign active = reading | read_pending | out_valid;

endmodule
