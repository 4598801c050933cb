// Timer wheel walker and expiry engine. Each tick pulse adds a row to walk,
// and the rows are walked in order, one at a time, so that a backlog is caught
// up and no row is skipped. A walk reads the row and takes the slots that are
// PARKED and due in this row in ascending order, then clears the row. An
// expiry sends one request per missing child and waits for every answer
// before it reschedules the slot and the walk moves on.

module snr_wheel_walker (
  input  logic              clk,
  input  logic              reset,

  input  logic              tick,
  input  logic [6:0]        cfg_retry_interval,
  input  logic [3:0]        cfg_attempt_limit,
  input  logic [3:0]        cfg_expiry_limit,

  // slot table
  input  logic [63:0][1:0]  slot_state,
  input  logic [63:0][15:0] slot_epoch,
  input  logic [63:0][3:0]  slot_attempt,
  input  logic [63:0][3:0]  slot_expiry,
  input  logic [63:0][6:0]  slot_due,
  input  logic [63:0][1:0]  slot_inflight,
  output logic              expiry_defer,
  output logic              expiry_abandon,
  output logic              expiry_start,
  output logic              expiry_finish,
  output logic [5:0]        expiry_slot,
  output logic [3:0]        expiry_attempt,
  output logic [3:0]        expiry_count,
  output logic [6:0]        expiry_due,

  // wheel
  output logic              wheel_read_enable,
  output logic [6:0]        wheel_read_address,
  input  logic [63:0]       wheel_read_data,
  output logic              wheel_write_request,
  output logic [6:0]        wheel_write_address,
  output logic [63:0]       wheel_write_data,
  output logic [63:0]       wheel_write_mask,
  input  logic              wheel_write_grant,
  input  logic              wheel_write_enable,
  input  logic [6:0]        wheel_write_row,
  input  logic [63:0]       wheel_write_bits,

  // bitmap read port, shared with admission
  output logic              bitmap_read_request,
  output logic [5:0]        bitmap_read_address,
  input  logic              bitmap_read_grant,
  input  logic [63:0]       bitmap_read_data,

  // requests and answers
  output logic              req_valid,
  input  logic              req_ready,
  output logic [5:0]        req_slot,
  output logic [5:0]        req_child,
  output logic [15:0]       req_epoch,
  output logic [3:0]        req_attempt,
  input  logic              ans_valid,
  input  logic              ans_issued,

  output logic [6:0]        current_row,
  output logic              active
);

  localparam logic [1:0] PARKED = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    SCAN,
    DECIDE,
    DEFER,
    REQUEST,
    FINISH,
    CLEAR
  } walk_state_t;

  walk_state_t walk_state;

  // ticks
  logic        tick_pulse;
  logic [15:0] pending;
  logic        walk_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= tick;
    end
  end

  // A backlog beyond 65535 rows would skip a row.
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 16'd0;
    end else if (tick_pulse & !walk_start & (pending != 16'hFFFF)) begin
      pending <= pending + 16'd1;
    end else if (!tick_pulse & walk_start) begin
      pending <= pending - 16'd1;
    end
  end

  tick_backlog_overflow : assert property (@(posedge clk) disable iff (reset) !(tick_pulse & !walk_start & (pending == 16'hFFFF)));

  // row reads, with a bypass for a schedule written into the row at the read edge
  logic [63:0] row_bypass;
  logic [63:0] row_bits;
  logic [63:0] row_live;
  logic        row_done;

  assign walk_start = (tick_pulse | (pending != 16'd0)) & ((walk_state == IDLE) | row_done);
  assign wheel_read_enable = walk_start;
  assign wheel_read_address = current_row + 7'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_row <= 7'd0;
    end else if (walk_start) begin
      current_row <= current_row + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      row_bypass <= (wheel_write_enable & (wheel_write_row == wheel_read_address)) ? wheel_write_bits : 64'd0;
    end
  end

  assign row_live = (walk_state == FIRST) ? (wheel_read_data | row_bypass) : row_bits;

  // slots of this row that are PARKED and due here
  logic [63:0] eligible;
  logic [63:0] candidates;
  logic        pick_found;
  logic [5:0]  pick_slot;
  logic        picking;
  logic        pick;

  for (genvar s = 0; s < 64; s++) begin : g_eligible
    assign eligible[s] = (slot_state[s] == PARKED) & (slot_due[s] == current_row);
  end

  assign candidates = row_live & eligible;

  snr_lowest_set u_pick (
    .bits  (candidates),
    .found (pick_found),
    .index (pick_slot)
  );

  assign picking = (walk_state == FIRST) | (walk_state == SCAN);
  assign pick = picking & pick_found & bitmap_read_grant;
  assign bitmap_read_request = picking & pick_found;
  assign bitmap_read_address = pick_slot;

  always_ff @(posedge clk) begin
    if (picking) begin
      row_bits <= pick ? (row_live & ~(64'd1 << pick_slot)) : row_live;
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      expiry_slot <= pick_slot;
    end
  end

  // decision on the picked slot
  logic       slot_parked;
  logic       slot_busy;
  logic       slot_at_limit;
  logic [5:0] first_child;
  logic       any_child;
  logic       decide_request;

  assign slot_parked = (slot_state[expiry_slot] == PARKED);
  assign slot_busy = (slot_inflight[expiry_slot] != 2'd0);
  assign slot_at_limit = (slot_attempt[expiry_slot] >= cfg_attempt_limit) | (slot_expiry[expiry_slot] >= cfg_expiry_limit);
  assign decide_request = (walk_state == DECIDE) & slot_parked & !slot_busy & !slot_at_limit;

  snr_lowest_set u_first_child (
    .bits  (bitmap_read_data),
    .found (any_child),
    .index (first_child)
  );

  // children still to request
  logic [63:0] remaining;
  logic        next_found;
  logic [5:0]  next_child;
  logic        request_taken;

  snr_lowest_set u_next_child (
    .bits  (remaining),
    .found (next_found),
    .index (next_child)
  );

  assign request_taken = req_valid & req_ready;

  always_ff @(posedge clk) begin
    if (decide_request) begin
      remaining <= bitmap_read_data & ~(64'd1 << first_child);
    end else if (request_taken) begin
      remaining <= remaining & ~(64'd1 << next_child);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (decide_request) begin
      req_valid <= any_child;
    end else if (request_taken) begin
      req_valid <= next_found;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_request) begin
      req_slot <= expiry_slot;
      req_child <= first_child;
      req_epoch <= slot_epoch[expiry_slot];
      req_attempt <= slot_attempt[expiry_slot] + 4'd1;
    end else if (request_taken) begin
      req_child <= next_child;
    end
  end

  // answers
  logic [6:0] outstanding;
  logic       any_issued;
  logic       still_parked;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding + {6'd0, request_taken} - {6'd0, ans_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      any_issued <= 1'b0;
    end else if (decide_request) begin
      any_issued <= 1'b0;
    end else if (ans_valid & ans_issued) begin
      any_issued <= 1'b1;
    end
  end

  // The expiry counts only if the slot stays PARKED from its start to its last answer.
  always_ff @(posedge clk) begin
    if (reset) begin
      still_parked <= 1'b0;
    end else if (decide_request) begin
      still_parked <= 1'b1;
    end else if (!slot_parked) begin
      still_parked <= 1'b0;
    end
  end

  // wheel writes: reschedule one slot, or clear the walked row as soon as it
  // has nothing left, so that empty rows take one cycle each
  logic finish_write;
  logic clearing;

  assign clearing = (walk_state == CLEAR) | (picking & !pick_found);

  assign finish_write = (walk_state == FINISH) & still_parked & slot_parked & (outstanding == 7'd0);
  assign wheel_write_request = (walk_state == DEFER) | finish_write | clearing;
  assign wheel_write_address = clearing ? current_row : ((walk_state == DEFER) ? current_row + 7'd1 : current_row + cfg_retry_interval);
  assign wheel_write_data = clearing ? 64'd0 : (64'd1 << expiry_slot);
  assign wheel_write_mask = clearing ? {64{1'b1}} : (64'd1 << expiry_slot);

  // slot table steps
  assign expiry_defer = (walk_state == DEFER) & wheel_write_grant;
  assign expiry_abandon = (walk_state == DECIDE) & slot_parked & !slot_busy & slot_at_limit;
  assign expiry_start = decide_request;
  assign expiry_finish = finish_write & wheel_write_grant;
  assign expiry_attempt = slot_attempt[expiry_slot] + {3'd0, any_issued};
  assign expiry_count = slot_expiry[expiry_slot] + 4'd1;
  assign expiry_due = wheel_write_address;

  assign row_done = clearing & wheel_write_grant;

  // walk sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= IDLE;
    end else begin
      case (walk_state)
        IDLE: begin
          if (walk_start) begin
            walk_state <= FIRST;
          end
        end
        FIRST, SCAN: begin
          if (pick) begin
            walk_state <= DECIDE;
          end else if (row_done) begin
            walk_state <= walk_start ? FIRST : IDLE;
          end else if (!pick_found) begin
            walk_state <= CLEAR;
          end else begin
            walk_state <= SCAN;
          end
        end
        DECIDE: begin
          if (!slot_parked) begin
            walk_state <= SCAN;
          end else if (slot_busy) begin
            walk_state <= DEFER;
          end else if (slot_at_limit) begin
            walk_state <= SCAN;
          end else if (any_child) begin
            walk_state <= REQUEST;
          end else begin
            walk_state <= FINISH;
          end
        end
        DEFER: begin
          if (wheel_write_grant) begin
            walk_state <= SCAN;
          end
        end
        REQUEST: begin
          if (request_taken & !next_found) begin
            walk_state <= FINISH;
          end
        end
        FINISH: begin
          if ((outstanding == 7'd0) & (!(still_parked & slot_parked) | wheel_write_grant)) begin
            walk_state <= SCAN;
          end
        end
        CLEAR: begin
          if (row_done) begin
            walk_state <= walk_start ? FIRST : IDLE;
          end
        end
      endcase
    end
  end

  assign active = (walk_state != IDLE) | tick_pulse | (pending != 16'd0) | (outstanding != 7'd0);

endmodule
