// Packet tracker for the contribution port.
// It follows the packet under way and judges each beat in the input register as a continuation,
// a cut, a start or an orphan. A cut first sends an abort marker to the slice that had the cut
// packet's beats, and the cutting beat is judged again in the next cycle. Orphans are dropped here.

module snr_packet_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        beat_valid,
  input  logic [1:0]  beat_kind,
  input  logic [7:0]  beat_slot,
  input  logic [5:0]  beat_child,
  input  logic [1:0]  beat_number,
  input  logic [15:0] beat_epoch,
  input  logic        item_taken,
  output logic        item_valid,
  output logic        item_drop,
  output logic        item_park,
  output logic        item_marker,
  output logic [1:0]  item_kind,
  output logic [7:0]  item_slot,
  output logic [5:0]  item_child,
  output logic [1:0]  item_beat,
  output logic [15:0] item_epoch,
  output logic        malformed_event
);

  localparam logic [1:0] KindRetransmit = 2'd0;
  localparam logic [1:0] KindParkData = 2'd1;
  localparam logic [1:0] KindParkHeader = 2'd2;
  localparam logic [1:0] KindAbort = 2'd3;

  logic        open;
  logic        open_park;
  logic [7:0]  open_slot;
  logic [5:0]  open_child;
  logic [15:0] open_epoch;
  logic [1:0]  next_beat;

  logic        same_sender;
  logic        continues;
  logic        starts;
  logic        cut;

  // Classification
  assign same_sender = open_park || ((beat_child == open_child) && (beat_epoch == open_epoch));
  assign continues = open && (beat_kind == (open_park ? KindParkData : KindRetransmit)) && (beat_slot == open_slot) && (beat_number == next_beat) && same_sender;
  assign starts = ((beat_kind == KindRetransmit) && (beat_number == 2'd0)) || (beat_kind == KindParkHeader);
  assign cut = open && !continues;

  assign item_valid = beat_valid;
  assign item_marker = cut;
  assign item_drop = !cut && !continues && !starts;
  assign item_park = !cut && (continues ? open_park : (beat_kind == KindParkHeader));

  // A marker carries the cut packet's fields, anything else the beat's own
  assign item_kind = cut ? KindAbort : beat_kind;
  assign item_slot = cut ? open_slot : beat_slot;
  assign item_child = cut ? open_child : beat_child;
  assign item_beat = cut ? next_beat : beat_number;
  assign item_epoch = cut ? open_epoch : beat_epoch;

  // Packet state
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      open <= 1'b0;
      open_park <= 1'b0;
      next_beat <= 2'd0;
    end else if (beat_valid && item_taken) begin
      if (cut) begin
        open <= 1'b0;
      end else if (continues) begin
        open <= (beat_number != 2'd3);
        next_beat <= beat_number + 2'd1;
      end else if (starts) begin
        open <= 1'b1;
        open_park <= (beat_kind == KindParkHeader);
        next_beat <= (beat_kind == KindParkHeader) ? 2'd0 : 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && item_taken && !cut && !continues && starts) begin
      open_slot <= beat_slot;
      open_child <= beat_child;
      open_epoch <= beat_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      malformed_event <= 1'b0;
    end else begin
      malformed_event <= beat_valid && item_taken && (cut || item_drop);
    end
  end

endmodule
