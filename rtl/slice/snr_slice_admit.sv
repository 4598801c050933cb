// Admission of ingress beats. In the first cycle we check the slot and read
// its bitmap word, and in the next we decide and write the bitmap. A beat is
// taken from the head only when the partial-store queue has room for it, so
// the decision never stalls and always sees the word it read. The clear of a
// retransmit's child is written whenever the slot is PARKED with its epoch,
// without waiting for the read data, because clearing a clear bit is harmless.

module snr_slice_admit (
  input  logic              clk,
  input  logic              reset,

  // ingress head
  input  logic              head_valid,
  input  logic [1:0]        head_kind,
  input  logic [5:0]        head_slot,
  input  logic [5:0]        head_child,
  input  logic [1:0]        head_beat,
  input  logic [15:0]       head_epoch,
  input  logic [255:0]      head_data,
  output logic              head_take,

  // slot table
  input  logic [63:0][1:0]  slot_state,
  input  logic [63:0][15:0] slot_epoch,
  output logic              header_take,
  output logic [5:0]        header_slot,
  output logic [15:0]       header_epoch,
  output logic              accept,
  output logic [5:0]        accept_slot,
  output logic              accept_empties,
  output logic              cut,
  output logic [5:0]        cut_slot,

  // bitmap
  output logic              bitmap_read_enable,
  output logic [5:0]        bitmap_read_address,
  input  logic [63:0]       bitmap_read_data,
  output logic              bitmap_write_enable,
  output logic [5:0]        bitmap_write_address,
  output logic [63:0]       bitmap_write_data,
  output logic [63:0]       bitmap_write_mask,

  // partial-store queue
  input  logic [1:0]        queue_count,
  input  logic              queue_pop,
  input  logic [63:0]       filling,
  output logic              queue_push,
  output logic [1:0]        queue_op,
  output logic [5:0]        queue_slot,
  output logic [1:0]        queue_beat,
  output logic              queue_last,
  output logic              queue_park_done,
  output logic              queue_park_empty,
  output logic [255:0]      queue_data,

  // results
  output logic              accept_valid,
  output logic [5:0]        accept_child,
  output logic              event_park_dropped,
  output logic              event_retransmit_accepted,
  output logic              event_retransmit_dropped,
  output logic              active
);

  localparam logic [1:0] KIND_RETRANSMIT = 2'd0;
  localparam logic [1:0] KIND_PARK_DATA = 2'd1;
  localparam logic [1:0] KIND_PARK_HEADER = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PARKED = 2'd1;

  localparam logic [1:0] OP_PARK = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CUT = 2'd2;

  // decision stage registers
  logic         decide_valid;
  logic [1:0]   decide_kind;
  logic [5:0]   decide_slot;
  logic [63:0]  decide_child;
  logic [5:0]   decide_child_index;
  logic [1:0]   decide_beat;
  logic [15:0]  decide_epoch;
  logic         decide_epoch_match;
  logic [255:0] decide_data;
  logic [63:0]  decide_bypass;
  logic         clear_write;

  // take from the head while the queue has room for this beat and the one deciding
  assign head_take = head_valid & ({1'b0, decide_valid} + queue_count - {1'b0, queue_pop} <= 2'd1);

  assign bitmap_read_enable = head_take & (head_kind == KIND_RETRANSMIT) & (head_beat == 2'd0);
  assign bitmap_read_address = head_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= head_take;
    end
  end

  // The read at this edge misses the clear written at the same edge, so the
  // clear is kept as a mask for the next decision.
  always_ff @(posedge clk) begin
    if (head_take) begin
      decide_kind <= head_kind;
      decide_slot <= head_slot;
      decide_child <= 64'd1 << head_child;
      decide_child_index <= head_child;
      decide_beat <= head_beat;
      decide_epoch <= head_epoch;
      decide_epoch_match <= (slot_epoch[head_slot] == head_epoch);
      decide_data <= head_data;
      decide_bypass <= (clear_write & (decide_slot == head_slot)) ? decide_child : 64'd0;
    end
  end

  // packet under way
  logic context_active;
  logic context_park;
  logic context_accepted;
  logic context_empty;
  logic [5:0] context_slot;

  // slot check
  logic [1:0]  state;
  logic        is_header;
  logic        is_data;
  logic        is_retransmit;
  logic        is_abort;
  logic        header_ok;
  logic        candidate;
  logic [63:0] bitmap;
  logic        child_missing;
  logic        accepted;
  logic        last_beat;

  assign state = slot_state[decide_slot];
  assign is_header = decide_valid & (decide_kind == KIND_PARK_HEADER);
  assign is_data = decide_valid & (decide_kind == KIND_PARK_DATA);
  assign is_retransmit = decide_valid & (decide_kind == KIND_RETRANSMIT);
  assign is_abort = decide_valid & (decide_kind == KIND_ABORT);
  assign last_beat = (decide_beat == 2'd3);

  assign header_ok = is_header & (state == FREE) & !filling[decide_slot];
  // A park whose data beat 3 still waits in the store queue counts as PARKED
  assign candidate = is_retransmit & (decide_beat == 2'd0) & decide_epoch_match & ((state == PARKED) | filling[decide_slot]);
  assign clear_write = candidate;

  assign bitmap = bitmap_read_data & ~decide_bypass;
  assign child_missing = |(bitmap & decide_child);
  assign accepted = candidate & child_missing;

  // bitmap write: the whole word for a header, one cleared bit for a retransmit
  assign bitmap_write_enable = header_ok | candidate;
  assign bitmap_write_address = decide_slot;
  assign bitmap_write_data = is_header ? decide_data[63:0] : 64'd0;
  assign bitmap_write_mask = is_header ? {64{1'b1}} : decide_child;

  // slot table updates
  assign header_take = header_ok;
  assign header_slot = decide_slot;
  assign header_epoch = decide_epoch;
  assign accept = accepted;
  assign accept_slot = decide_slot;
  assign accept_empties = ~(|(bitmap & ~decide_child));

  // context
  always_ff @(posedge clk) begin
    if (reset) begin
      context_active <= 1'b0;
      context_park <= 1'b0;
      context_accepted <= 1'b0;
      context_empty <= 1'b0;
    end else if (is_header) begin
      context_active <= 1'b1;
      context_park <= 1'b1;
      context_accepted <= header_ok;
      context_empty <= ~(|decide_data[63:0]);
    end else if (is_retransmit & (decide_beat == 2'd0)) begin
      context_active <= 1'b1;
      context_park <= 1'b0;
      context_accepted <= accepted;
    end else if (is_abort | ((is_data | is_retransmit) & last_beat)) begin
      context_active <= 1'b0;
    end
  end

  // An abort marker ends the packet under way, whatever slot it carries.
  always_ff @(posedge clk) begin
    if (is_header | (is_retransmit & (decide_beat == 2'd0))) begin
      context_slot <= decide_slot;
    end
  end

  // partial-store queue
  logic continue_park;
  logic continue_retransmit;
  logic cut_retransmit;

  assign continue_park = is_data & context_active & context_park & context_accepted;
  assign continue_retransmit = is_retransmit & (decide_beat != 2'd0) & context_active & !context_park & context_accepted;
  assign cut_retransmit = is_abort & context_active & !context_park & context_accepted;

  assign cut = cut_retransmit;
  assign cut_slot = context_slot;

  assign queue_push = continue_park | accepted | continue_retransmit | cut_retransmit;
  assign queue_op = continue_park ? OP_PARK : (cut_retransmit ? OP_CUT : OP_MERGE);
  assign queue_slot = cut_retransmit ? context_slot : decide_slot;
  assign queue_beat = decide_beat;
  assign queue_last = is_retransmit & last_beat;
  assign queue_park_done = continue_park & last_beat;
  assign queue_park_empty = context_empty;
  assign queue_data = decide_data;

  // pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      accept_valid <= 1'b0;
      event_park_dropped <= 1'b0;
      event_retransmit_dropped <= 1'b0;
    end else begin
      accept_valid <= accepted;
      event_park_dropped <= is_header & !header_ok;
      event_retransmit_dropped <= is_retransmit & (decide_beat == 2'd0) & !accepted;
    end
  end

  assign event_retransmit_accepted = accept_valid;

  always_ff @(posedge clk) begin
    if (accepted) begin
      accept_child <= decide_child_index;
    end
  end

  assign active = decide_valid | accept_valid | event_park_dropped | event_retransmit_dropped;

endmodule
