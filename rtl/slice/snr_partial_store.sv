// Partial store of the slice, four single-port SRAMs addressed by slot and
// beat, where SRAM k holds elements 2k and 2k+1. A two-entry queue holds park
// beats, merge beats and cut markers in port order. A merge reads its beat and
// writes the sum back exactly MERGE_LATENCY cycles later, in a cycle that no
// other access may take. We keep that latency odd, so that a stream of merges
// settles into reads and writes on alternate cycles. A read of an address
// whose merge write is still in the pipeline waits, and the drain takes turns
// with the queue for the free cycles.

module snr_partial_store #(
  parameter int MERGE_LANES = 4
) (
  input  logic         clk,
  input  logic         reset,

  // queue from admission
  input  logic         queue_push,
  input  logic [1:0]   queue_op,
  input  logic [5:0]   queue_slot,
  input  logic [1:0]   queue_beat,
  input  logic         queue_last,
  input  logic         queue_park_done,
  input  logic         queue_park_empty,
  input  logic [255:0] queue_data,
  output logic [1:0]   queue_count,
  output logic         queue_pop,
  output logic [63:0]  filling,

  // park completion and merge retirement
  output logic         park_done,
  output logic [5:0]   park_slot,
  output logic         park_empty,
  output logic         retire,
  output logic [5:0]   retire_slot,

  // drain reads
  input  logic         drain_request,
  input  logic [7:0]   drain_address,
  output logic         drain_grant,
  output logic [255:0] read_data,

  // memory BIST
  input  logic         bist_select,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_wdata,

  output logic         active
);

  localparam logic [1:0] OP_PARK = 2'd0;
  localparam logic [1:0] OP_MERGE = 2'd1;
  localparam logic [1:0] OP_CUT = 2'd2;

  localparam int MERGE_LATENCY = (MERGE_LANES == 8) ? 5 : 7;

  // queue of two entries, the head always in the first so that the port
  // checks start at flip-flops
  localparam int ENTRY_WIDTH = 2 + 6 + 2 + 1 + 1 + 1 + 256;

  logic [ENTRY_WIDTH-1:0] pushed;
  logic [ENTRY_WIDTH-1:0] head;
  logic [ENTRY_WIDTH-1:0] tail;
  logic                   head_valid;
  logic                   tail_valid;
  logic [1:0]             head_op;
  logic [5:0]             head_slot;
  logic [1:0]             head_beat;
  logic                   head_last;
  logic                   head_park_done;
  logic                   head_park_empty;
  logic [255:0]           head_data;
  logic [5:0]             tail_slot;
  logic                   tail_park_done;

  assign pushed = {queue_op, queue_slot, queue_beat, queue_last, queue_park_done, queue_park_empty, queue_data};
  assign {head_op, head_slot, head_beat, head_last, head_park_done, head_park_empty, head_data} = head;
  assign tail_slot = tail[266:261];
  assign tail_park_done = tail[257];
  assign queue_count = {1'b0, head_valid} + {1'b0, tail_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (queue_pop) begin
      head_valid <= tail_valid | queue_push;
      tail_valid <= tail_valid & queue_push;
    end else if (queue_push) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop ? tail_valid : (queue_push & !head_valid)) begin
      head <= tail_valid ? tail : pushed;
    end else if (queue_pop & queue_push) begin
      head <= pushed;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push & (queue_pop ? tail_valid : head_valid)) begin
      tail <= pushed;
    end
  end

  queue_overflow : assert property (@(posedge clk) disable iff (reset) !(queue_push & tail_valid & !queue_pop));

  // A park is still filling while its last beat waits here.
  always_comb begin
    filling = 64'd0;
    if (head_valid & head_park_done) begin
      filling = filling | (64'd1 << head_slot);
    end
    if (tail_valid & tail_park_done) begin
      filling = filling | (64'd1 << tail_slot);
    end
  end

  // merge pipeline control, stage k holds the operation issued k cycles ago
  logic [MERGE_LATENCY:1]      stage_valid;
  logic [MERGE_LATENCY:1]      stage_merge;
  logic [MERGE_LATENCY:1][5:0] stage_slot;
  logic [MERGE_LATENCY:1][1:0] stage_beat;
  logic [MERGE_LATENCY:1]      stage_last;

  logic write_now;
  logic hazard;
  logic lanes_busy;

  assign write_now = stage_valid[MERGE_LATENCY] & stage_merge[MERGE_LATENCY];

  always_comb begin
    hazard = 1'b0;
    for (int k = 1; k <= MERGE_LATENCY; k++) begin
      if (stage_valid[k] & stage_merge[k] & (stage_slot[k] == head_slot) & (stage_beat[k] == head_beat)) begin
        hazard = 1'b1;
      end
    end
  end

  // With four lanes a beat takes the lanes for two cycles.
  assign lanes_busy = (MERGE_LANES == 4) ? (stage_valid[1] & stage_merge[1]) : 1'b0;

  // port arbitration
  logic queue_valid;
  logic queue_needs_port;
  logic queue_ready;
  logic queue_first;
  logic queue_port;

  assign queue_valid = head_valid;
  assign queue_needs_port = (head_op != OP_CUT);
  assign queue_ready = queue_valid & ((head_op == OP_CUT) | (!write_now & ((head_op == OP_PARK) | (!hazard & !lanes_busy))));
  assign queue_port = queue_ready & queue_needs_port & (queue_first | !drain_request);
  assign drain_grant = drain_request & !write_now & !(queue_ready & queue_needs_port & queue_first);
  assign queue_pop = queue_ready & (!queue_needs_port | queue_port);

  // turn between queue and drain when both want the port
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_first <= 1'b1;
    end else if (drain_request & queue_ready & queue_needs_port & !write_now) begin
      queue_first <= ~queue_first;
    end
  end

  logic issue_merge;

  assign issue_merge = queue_pop & (head_op == OP_MERGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[MERGE_LATENCY-1:1], queue_pop & (head_op != OP_PARK)};
    end
  end

  always_ff @(posedge clk) begin
    stage_merge <= {stage_merge[MERGE_LATENCY-1:1], head_op == OP_MERGE};
    stage_slot <= {stage_slot[MERGE_LATENCY-1:1], head_slot};
    stage_beat <= {stage_beat[MERGE_LATENCY-1:1], head_beat};
    stage_last <= {stage_last[MERGE_LATENCY-1:1], head_last};
  end

  // park completion at the write of data beat 3
  assign park_done = queue_pop & (head_op == OP_PARK) & head_park_done;
  assign park_slot = head_slot;
  assign park_empty = head_park_empty;

  // retirement at the last merge write, or when a cut marker leaves
  assign retire = stage_valid[MERGE_LATENCY] & (!stage_merge[MERGE_LATENCY] | stage_last[MERGE_LATENCY]);
  assign retire_slot = stage_slot[MERGE_LATENCY];

  // addends of the beat being read
  logic [7:0][15:0] addend;

  always_ff @(posedge clk) begin
    if (issue_merge) begin
      for (int i = 0; i < 8; i++) begin
        addend[i] <= head_data[32*i+16 +: 16];
      end
    end
  end

  // lanes
  logic [7:0][31:0] merged;

  if (MERGE_LANES == 8) begin : g_eight_lanes

    for (genvar i = 0; i < 8; i++) begin : g_lane
      snr_merge_lane u_lane (
        .clk      (clk),
        .reset    (reset),
        .in_valid (stage_valid[1] & stage_merge[1]),
        .partial  (read_data[32*i +: 32]),
        .addend   (addend[i]),
        .sum      (merged[i])
      );
    end

  end else begin : g_four_lanes

    // Both passes read held copies, because the port may be written between them.
    logic [255:0]     read_hold;
    logic [7:0][15:0] addend_hold;
    logic [3:0][31:0] lane_partial;
    logic [3:0][15:0] lane_addend;
    logic [3:0][31:0] lane_sum;
    logic [3:0][31:0] first_pass;
    logic             second_pass;

    always_ff @(posedge clk) begin
      if (stage_valid[1] & stage_merge[1]) begin
        read_hold <= read_data;
        addend_hold <= addend;
      end
    end

    assign second_pass = stage_valid[3] & stage_merge[3];

    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign lane_partial[i] = second_pass ? read_hold[32*(i+4) +: 32] : read_hold[32*i +: 32];
      assign lane_addend[i] = second_pass ? addend_hold[i+4] : addend_hold[i];

      snr_merge_lane u_lane (
        .clk      (clk),
        .reset    (reset),
        .in_valid ((stage_valid[2] & stage_merge[2]) | second_pass),
        .partial  (lane_partial[i]),
        .addend   (lane_addend[i]),
        .sum      (lane_sum[i])
      );
    end

    always_ff @(posedge clk) begin
      if (stage_valid[6] & stage_merge[6]) begin
        first_pass <= lane_sum;
      end
    end

    assign merged = {lane_sum, first_pass};

  end

  // SRAM pins
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_address;
  logic [255:0] ram_wdata;

  assign ram_ce = write_now | queue_port | drain_grant;
  assign ram_we = write_now | (queue_port & (head_op == OP_PARK));
  assign ram_address = write_now ? {stage_slot[MERGE_LATENCY], stage_beat[MERGE_LATENCY]} : (queue_port ? {head_slot, head_beat} : drain_address);
  assign ram_wdata = write_now ? merged : head_data;

  for (genvar k = 0; k < 4; k++) begin : g_ram
    snr_ram_256x64 u_ram (
      .clk         (clk),
      .ce          (ram_ce),
      .we          (ram_we),
      .addr        (ram_address),
      .wdata       (ram_wdata[64*k +: 64]),
      .rdata       (read_data[64*k +: 64]),
      .bist_select (bist_select),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata)
    );
  end

  assign active = head_valid | (|stage_valid);

endmodule
