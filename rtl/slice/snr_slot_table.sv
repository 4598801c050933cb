// Slot table of the slice, in flip-flops. Each of the 64 slots has its state,
// epoch, attempt and expiry counts, due row and in-flight count. Every change
// comes from an event that names one slot, and two events meet on one slot in
// a cycle only as a retirement or a park's completion with an acceptance or a
// cut. A retransmit can be accepted while its park's last beat still waits in
// the store, so a slot closed then stays CLOSING when the park completes. A
// cut retransmit abandons its slot at once by closing it, and the slot drains
// when its in-flight count reaches zero.

module snr_slot_table (
  input  logic             clk,
  input  logic             reset,

  // park header taken
  input  logic             header_take,
  input  logic [5:0]       header_slot,
  input  logic [15:0]      header_epoch,

  // retransmit accepted
  input  logic             accept,
  input  logic [5:0]       accept_slot,
  input  logic             accept_empties,

  // data beat 3 of a park written
  input  logic             park_done,
  input  logic [5:0]       park_slot,
  input  logic             park_empty,
  input  logic [6:0]       park_due,

  // accepted retransmit cut on the port
  input  logic             cut,
  input  logic [5:0]       cut_slot,

  // last merge write or cut marker leaves the merge pipeline
  input  logic             retire,
  input  logic [5:0]       retire_slot,

  // expiry steps
  input  logic             expiry_defer,
  input  logic             expiry_abandon,
  input  logic             expiry_start,
  input  logic             expiry_finish,
  input  logic [5:0]       expiry_slot,
  input  logic [3:0]       expiry_attempt,
  input  logic [3:0]       expiry_count,
  input  logic [6:0]       expiry_due,

  // drain read of beat 3 issued
  input  logic             drain_free,
  input  logic [5:0]       drain_slot,

  output logic [63:0][1:0]  slot_state,
  output logic [63:0][15:0] slot_epoch,
  output logic [63:0][3:0]  slot_attempt,
  output logic [63:0][3:0]  slot_expiry,
  output logic [63:0][6:0]  slot_due,
  output logic [63:0][1:0]  slot_inflight,
  output logic [63:0]       slot_abandoned,
  output logic              abandon_event
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] PARKED = 2'd1;
  localparam logic [1:0] CLOSING = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [63:0] torn_drain;

  // A park never completes in the cycle of an expiry's wheel write, so the
  // two due-row writers share one port.
  logic       due_write;
  logic [5:0] due_slot;
  logic [6:0] due_value;

  assign due_write = park_done | expiry_defer | expiry_finish;
  assign due_slot = park_done ? park_slot : expiry_slot;
  assign due_value = park_done ? park_due : expiry_due;

  for (genvar s = 0; s < 64; s++) begin : g_slot

    // event decode
    logic hit_header;
    logic hit_accept;
    logic hit_park;
    logic hit_retire;
    logic hit_cut;
    logic hit_expiry;
    logic hit_drain;

    assign hit_header = header_take & (header_slot == 6'(s));
    assign hit_accept = accept & (accept_slot == 6'(s));
    assign hit_park = park_done & (park_slot == 6'(s));
    assign hit_retire = retire & (retire_slot == 6'(s));
    assign hit_cut = cut & (cut_slot == 6'(s));
    assign hit_expiry = expiry_slot == 6'(s);
    assign hit_drain = drain_free & (drain_slot == 6'(s));

    // in-flight count and the drain that follows its last retirement
    logic [1:0] inflight_next;
    logic       retire_drains;

    assign inflight_next = slot_inflight[s] + {1'b0, hit_accept} - {1'b0, hit_retire};
    assign retire_drains = hit_retire & (inflight_next == 2'd0) & (slot_state[s] == CLOSING);
    assign torn_drain[s] = retire_drains & slot_abandoned[s];

    // closed by its retransmit, before or after the park completes
    logic closes;

    assign closes = (hit_accept & accept_empties) | (hit_cut & ((slot_state[s] == PARKED) | (slot_state[s] == FREE)));

    // state
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[s] <= FREE;
      end else if (hit_drain) begin
        slot_state[s] <= FREE;
      end else if (hit_park) begin
        slot_state[s] <= (closes | (slot_state[s] == CLOSING)) ? CLOSING : (park_empty ? DRAINING : PARKED);
      end else if ((expiry_abandon & hit_expiry) | retire_drains) begin
        slot_state[s] <= DRAINING;
      end else if (closes) begin
        slot_state[s] <= CLOSING;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_inflight[s] <= 2'd0;
      end else if (hit_accept | hit_retire) begin
        slot_inflight[s] <= inflight_next;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_abandoned[s] <= 1'b0;
      end else if (hit_header) begin
        slot_abandoned[s] <= 1'b0;
      end else if ((expiry_abandon & hit_expiry) | hit_cut) begin
        slot_abandoned[s] <= 1'b1;
      end
    end

    // fields without reset, written before a slot leaves FREE
    always_ff @(posedge clk) begin
      if (hit_header) begin
        slot_epoch[s] <= header_epoch;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_park) begin
        slot_attempt[s] <= 4'd0;
      end else if (expiry_finish & hit_expiry) begin
        slot_attempt[s] <= expiry_attempt;
      end
    end

    always_ff @(posedge clk) begin
      if (hit_park) begin
        slot_expiry[s] <= 4'd0;
      end else if (expiry_start & hit_expiry) begin
        slot_expiry[s] <= expiry_count;
      end
    end

    always_ff @(posedge clk) begin
      if (due_write & (due_slot == 6'(s))) begin
        slot_due[s] <= due_value;
      end
    end

    // in-flight count is two bits wide
    in_flight_overflow : assert property (@(posedge clk) disable iff (reset) !(hit_accept & !hit_retire & (slot_inflight[s] == 2'd3)));

  end

  due_writers_apart : assert property (@(posedge clk) disable iff (reset) !(park_done & (expiry_defer | expiry_finish)));

  // Abandonment through limits or a torn retransmit. Both can fall at one
  // edge, and the second pulse then follows at the next. Each source comes
  // at most every other cycle, so one owed pulse is enough.
  logic [1:0] abandon_count;
  logic       abandon_owed;

  assign abandon_count = {1'b0, expiry_abandon} + {1'b0, |torn_drain};

  always_ff @(posedge clk) begin
    if (reset) begin
      abandon_event <= 1'b0;
      abandon_owed <= 1'b0;
    end else begin
      abandon_event <= (abandon_count != 2'd0) | abandon_owed;
      abandon_owed <= (abandon_count == 2'd2) | (abandon_owed & (abandon_count != 2'd0));
    end
  end

  abandon_owed_once : assert property (@(posedge clk) disable iff (reset) !(abandon_owed & (abandon_count != 2'd0)));

endmodule
