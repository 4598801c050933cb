// NACK request arbiter.
// Each slice's request lands in its own NACK register, and a round-robin grant moves one of them
// into the decision register while the backoff memory reads the child's word. No grant is made
// in a decision cycle, so the backoff write of one request lands before the read of the next.

module snr_nack_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             hold,
  input  logic             scrub_force,
  input  logic             queue_room,
  input  logic [3:0]       request_valid,
  output logic [3:0]       request_ready,
  input  logic [3:0][5:0]  request_slot,
  input  logic [3:0][5:0]  request_child,
  input  logic [3:0][15:0] request_epoch,
  input  logic [3:0][3:0]  request_attempt,
  output logic             grant_valid,
  output logic [5:0]       grant_child,
  output logic             decide_valid,
  output logic [1:0]       decide_slice,
  output logic [5:0]       decide_slot,
  output logic [5:0]       decide_child,
  output logic [15:0]      decide_epoch,
  output logic [3:0]       decide_attempt,
  input  logic             decide_issued,
  output logic [3:0]       answer_valid,
  output logic [3:0]       answer_issued
);

  logic [3:0]       held_valid;
  logic [3:0][5:0]  held_slot;
  logic [3:0][5:0]  held_child;
  logic [3:0][15:0] held_epoch;
  logic [3:0][3:0]  held_attempt;
  logic [3:0]       capture;
  logic [3:0]       held_valid_next;
  logic [1:0]       last_grant;
  logic [1:0]       grant_slice;
  logic             found;

  // Capture from the slices
  assign capture = request_valid & request_ready;

  // Round robin over the NACK registers, starting after the last grant
  always_comb begin
    found = 1'b0;
    grant_slice = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (held_valid[last_grant + step[1:0]]) begin
        found = 1'b1;
        grant_slice = last_grant + step[1:0];
      end
    end
  end

  assign grant_valid = found && !decide_valid && !hold && !scrub_force && queue_room;
  assign grant_child = held_child[grant_slice];

  for (genvar slice = 0; slice < 4; slice++) begin : g_held_next
    assign held_valid_next[slice] = (held_valid[slice] && !(grant_valid && (grant_slice == slice))) || capture[slice];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 4'b0000;
      request_ready <= 4'b1111;
    end else if (flush) begin
      held_valid <= 4'b0000;
      request_ready <= 4'b0000;
    end else begin
      held_valid <= held_valid_next;
      request_ready <= ~held_valid_next & {4{!hold}};
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_held
    always_ff @(posedge clk) begin
      if (capture[slice]) begin
        held_slot[slice] <= request_slot[slice];
        held_child[slice] <= request_child[slice];
        held_epoch[slice] <= request_epoch[slice];
        held_attempt[slice] <= request_attempt[slice];
      end
    end
  end

  // Decision register
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      decide_valid <= 1'b0;
      last_grant <= 2'd0;
    end else begin
      decide_valid <= grant_valid;
      if (grant_valid) begin
        last_grant <= grant_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      decide_slice <= grant_slice;
      decide_slot <= held_slot[grant_slice];
      decide_child <= held_child[grant_slice];
      decide_epoch <= held_epoch[grant_slice];
      decide_attempt <= held_attempt[grant_slice];
    end
  end

  // Answers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      answer_valid <= 4'b0000;
      answer_issued <= 4'b0000;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        answer_valid[slice] <= decide_valid && (decide_slice == 2'(slice));
        answer_issued[slice] <= decide_valid && (decide_slice == 2'(slice)) && decide_issued;
      end
    end
  end

endmodule
