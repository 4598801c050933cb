// One slice of the recovery engine, with 64 slots and their partial store,
// bitmap, timer wheel and slot table. Beats from the top pass the ingress,
// are checked against the slot table and bitmap, and go to the partial store
// as park writes or merges. The wheel walker expires parked slots and sends
// NACK requests, and the drain sends finished partials back to the top. The
// reset synchronizer sits on the ungated clock root, and every other
// flip-flop is behind the root gate with a synchronous reset.

module snr_slice #(
  parameter int MERGE_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_enable,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [5:0]   in_slot,
  input  logic [5:0]   in_child,
  input  logic [1:0]   in_beat,
  input  logic [15:0]  in_epoch,
  input  logic [255:0] in_data,
  output logic         in_credit,

  input  logic         tick,
  input  logic [6:0]   cfg_initial_delay,
  input  logic [6:0]   cfg_retry_interval,
  input  logic [3:0]   cfg_attempt_limit,
  input  logic [3:0]   cfg_expiry_limit,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [5:0]   req_slot,
  output logic [5:0]   req_child,
  output logic [15:0]  req_epoch,
  output logic [3:0]   req_attempt,
  input  logic         ans_valid,
  input  logic         ans_issued,

  output logic         accept_valid,
  output logic [5:0]   accept_child,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [5:0]   out_slot,
  output logic [15:0]  out_epoch,
  output logic [1:0]   out_beat,
  output logic         out_abandoned,
  output logic [255:0] out_data,

  output logic         event_park_accepted,
  output logic         event_park_dropped,
  output logic         event_retransmit_accepted,
  output logic         event_retransmit_dropped,
  output logic         event_abandoned,
  output logic         occupied,
  output logic         busy,

  input  logic         bist_run,
  output logic         bist_done,
  output logic [5:0]   bist_fail
);

  // clock root, reset and root gate
  logic clk_root;
  logic clk_gated;
  logic rst_n_sync;

  snr_clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (clk_root)
  );

  snr_reset_sync u_reset_sync (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync),
    .rst_n_gate ()
  );

  snr_clock_gate u_clock_gate (
    .clk         (clk_root),
    .enable      (clk_enable),
    .test_enable (scan_en),
    .clk_gated   (clk_gated)
  );

  // Chains are stitched in the layout flow.
  assign scan_out = 8'd0;

  // A memory BIST run holds the functional logic in reset, so it restarts empty.
  logic bist_active;
  logic bist_reset;
  logic reset;

  assign bist_reset = !rst_n_sync;

  always_ff @(posedge clk_gated) begin
    if (bist_reset) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_run;
    end
  end

  assign reset = bist_reset | bist_active;

  // slot table
  logic [63:0][1:0]  slot_state;
  logic [63:0][15:0] slot_epoch;
  logic [63:0][3:0]  slot_attempt;
  logic [63:0][3:0]  slot_expiry;
  logic [63:0][6:0]  slot_due;
  logic [63:0][1:0]  slot_inflight;
  logic [63:0]       slot_abandoned;
  logic              abandon_event;

  logic        header_take;
  logic [5:0]  header_slot;
  logic [15:0] header_epoch;
  logic        accept;
  logic [5:0]  accept_slot;
  logic        accept_empties;
  logic        park_done;
  logic [5:0]  park_slot;
  logic        park_empty;
  logic [6:0]  park_due;
  logic        retire;
  logic [5:0]  retire_slot;
  logic        cut;
  logic [5:0]  cut_slot;
  logic        expiry_defer;
  logic        expiry_abandon;
  logic        expiry_start;
  logic        expiry_finish;
  logic [5:0]  expiry_slot;
  logic [3:0]  expiry_attempt;
  logic [3:0]  expiry_count;
  logic [6:0]  expiry_due;
  logic        drain_free;
  logic [5:0]  drain_slot;

  snr_slot_table u_slot_table (
    .clk            (clk_gated),
    .reset          (reset),
    .header_take    (header_take),
    .header_slot    (header_slot),
    .header_epoch   (header_epoch),
    .accept         (accept),
    .accept_slot    (accept_slot),
    .accept_empties (accept_empties),
    .park_done      (park_done),
    .park_slot      (park_slot),
    .park_empty     (park_empty),
    .park_due       (park_due),
    .retire         (retire),
    .retire_slot    (retire_slot),
    .cut            (cut),
    .cut_slot       (cut_slot),
    .expiry_defer   (expiry_defer),
    .expiry_abandon (expiry_abandon),
    .expiry_start   (expiry_start),
    .expiry_finish  (expiry_finish),
    .expiry_slot    (expiry_slot),
    .expiry_attempt (expiry_attempt),
    .expiry_count   (expiry_count),
    .expiry_due     (expiry_due),
    .drain_free     (drain_free),
    .drain_slot     (drain_slot),
    .slot_state     (slot_state),
    .slot_epoch     (slot_epoch),
    .slot_attempt   (slot_attempt),
    .slot_expiry    (slot_expiry),
    .slot_due       (slot_due),
    .slot_inflight  (slot_inflight),
    .slot_abandoned (slot_abandoned),
    .abandon_event  (abandon_event)
  );

  // ingress
  logic         head_valid;
  logic [1:0]   head_kind;
  logic [5:0]   head_slot;
  logic [5:0]   head_child;
  logic [1:0]   head_beat;
  logic [15:0]  head_epoch;
  logic [255:0] head_data;
  logic         head_take;
  logic         ingress_holding;

  snr_slice_ingress u_ingress (
    .clk        (clk_gated),
    .reset      (reset),
    .in_valid   (in_valid),
    .in_kind    (in_kind),
    .in_slot    (in_slot),
    .in_child   (in_child),
    .in_beat    (in_beat),
    .in_epoch   (in_epoch),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_slot  (head_slot),
    .head_child (head_child),
    .head_beat  (head_beat),
    .head_epoch (head_epoch),
    .head_data  (head_data),
    .head_take  (head_take),
    .holding    (ingress_holding)
  );

  // admission
  logic              admit_bitmap_read;
  logic [5:0]        admit_bitmap_address;
  logic [63:0]       bitmap_read_data;
  logic              bitmap_write_enable;
  logic [5:0]        bitmap_write_address;
  logic [63:0]       bitmap_write_data;
  logic [63:0]       bitmap_write_mask;
  logic [1:0]        queue_count;
  logic              queue_pop;
  logic [63:0]       filling;
  logic              queue_push;
  logic [1:0]        queue_op;
  logic [5:0]        queue_slot;
  logic [1:0]        queue_beat;
  logic              queue_last;
  logic              queue_park_done;
  logic              queue_park_empty;
  logic [255:0]      queue_data;
  logic              admit_active;

  snr_slice_admit u_admit (
    .clk                       (clk_gated),
    .reset                     (reset),
    .head_valid                (head_valid),
    .head_kind                 (head_kind),
    .head_slot                 (head_slot),
    .head_child                (head_child),
    .head_beat                 (head_beat),
    .head_epoch                (head_epoch),
    .head_data                 (head_data),
    .head_take                 (head_take),
    .slot_state                (slot_state),
    .slot_epoch                (slot_epoch),
    .header_take               (header_take),
    .header_slot               (header_slot),
    .header_epoch              (header_epoch),
    .accept                    (accept),
    .accept_slot               (accept_slot),
    .accept_empties            (accept_empties),
    .cut                       (cut),
    .cut_slot                  (cut_slot),
    .bitmap_read_enable        (admit_bitmap_read),
    .bitmap_read_address       (admit_bitmap_address),
    .bitmap_read_data          (bitmap_read_data),
    .bitmap_write_enable       (bitmap_write_enable),
    .bitmap_write_address      (bitmap_write_address),
    .bitmap_write_data         (bitmap_write_data),
    .bitmap_write_mask         (bitmap_write_mask),
    .queue_count               (queue_count),
    .queue_pop                 (queue_pop),
    .filling                   (filling),
    .queue_push                (queue_push),
    .queue_op                  (queue_op),
    .queue_slot                (queue_slot),
    .queue_beat                (queue_beat),
    .queue_last                (queue_last),
    .queue_park_done           (queue_park_done),
    .queue_park_empty          (queue_park_empty),
    .queue_data                (queue_data),
    .accept_valid              (accept_valid),
    .accept_child              (accept_child),
    .event_park_dropped        (event_park_dropped),
    .event_retransmit_accepted (event_retransmit_accepted),
    .event_retransmit_dropped  (event_retransmit_dropped),
    .active                    (admit_active)
  );

  // memory BIST
  logic         bist_store_ce;
  logic         bist_store_we;
  logic [7:0]   bist_store_address;
  logic [63:0]  bist_store_wdata;
  logic [255:0] store_read_data;
  logic         bist_bitmap_read;
  logic         bist_bitmap_write;
  logic [5:0]   bist_bitmap_address;
  logic [63:0]  bist_bitmap_wdata;
  logic         bist_wheel_read;
  logic         bist_wheel_write;
  logic [6:0]   bist_wheel_address;
  logic [63:0]  bist_wheel_wdata;
  logic [63:0]  wheel_read_data;

  snr_slice_bist u_bist (
    .clk                 (clk_gated),
    .reset               (bist_reset),
    .run                 (bist_active),
    .store_ce            (bist_store_ce),
    .store_we            (bist_store_we),
    .store_address       (bist_store_address),
    .store_wdata         (bist_store_wdata),
    .store_rdata         (store_read_data),
    .bitmap_read_enable  (bist_bitmap_read),
    .bitmap_write_enable (bist_bitmap_write),
    .bitmap_address      (bist_bitmap_address),
    .bitmap_wdata        (bist_bitmap_wdata),
    .bitmap_rdata        (bitmap_read_data),
    .wheel_read_enable   (bist_wheel_read),
    .wheel_write_enable  (bist_wheel_write),
    .wheel_address       (bist_wheel_address),
    .wheel_wdata         (bist_wheel_wdata),
    .wheel_rdata         (wheel_read_data),
    .done                (bist_done),
    .fail                (bist_fail)
  );

  // partial store and merge lanes
  logic         drain_request;
  logic [7:0]   drain_address;
  logic         drain_grant;
  logic         store_active;

  snr_partial_store #(.MERGE_LANES(MERGE_LANES)) u_partial_store (
    .clk              (clk_gated),
    .reset            (reset),
    .queue_push       (queue_push),
    .queue_op         (queue_op),
    .queue_slot       (queue_slot),
    .queue_beat       (queue_beat),
    .queue_last       (queue_last),
    .queue_park_done  (queue_park_done),
    .queue_park_empty (queue_park_empty),
    .queue_data       (queue_data),
    .queue_count      (queue_count),
    .queue_pop        (queue_pop),
    .filling          (filling),
    .park_done        (park_done),
    .park_slot        (park_slot),
    .park_empty       (park_empty),
    .retire           (retire),
    .retire_slot      (retire_slot),
    .drain_request    (drain_request),
    .drain_address    (drain_address),
    .drain_grant      (drain_grant),
    .read_data        (store_read_data),
    .bist_select      (bist_active),
    .bist_ce          (bist_store_ce),
    .bist_we          (bist_store_we),
    .bist_addr        (bist_store_address),
    .bist_wdata       (bist_store_wdata),
    .active           (store_active)
  );

  // wheel walker and expiry
  logic        wheel_read_enable;
  logic [6:0]  wheel_read_address;
  logic        walker_write_request;
  logic [6:0]  walker_write_address;
  logic [63:0] walker_write_data;
  logic [63:0] walker_write_mask;
  logic        walker_write_grant;
  logic        wheel_write_enable;
  logic [6:0]  wheel_write_address;
  logic [63:0] wheel_write_data;
  logic [63:0] wheel_write_mask;
  logic        walker_bitmap_request;
  logic [5:0]  walker_bitmap_address;
  logic        walker_bitmap_grant;
  logic [6:0]  current_row;
  logic        walker_active;

  // With every slot FREE nothing can expire, so the walker skips the tick and
  // an idle slice lets its gate close at any tick period.
  logic [63:0] slot_taken;
  logic        slots_taken;

  for (genvar s = 0; s < 64; s++) begin : g_taken
    assign slot_taken[s] = (slot_state[s] != 2'd0);
  end

  assign slots_taken = |slot_taken;

  snr_wheel_walker u_walker (
    .clk                 (clk_gated),
    .reset               (reset),
    .tick                (tick & slots_taken),
    .cfg_retry_interval  (cfg_retry_interval),
    .cfg_attempt_limit   (cfg_attempt_limit),
    .cfg_expiry_limit    (cfg_expiry_limit),
    .slot_state          (slot_state),
    .slot_epoch          (slot_epoch),
    .slot_attempt        (slot_attempt),
    .slot_expiry         (slot_expiry),
    .slot_due            (slot_due),
    .slot_inflight       (slot_inflight),
    .expiry_defer        (expiry_defer),
    .expiry_abandon      (expiry_abandon),
    .expiry_start        (expiry_start),
    .expiry_finish       (expiry_finish),
    .expiry_slot         (expiry_slot),
    .expiry_attempt      (expiry_attempt),
    .expiry_count        (expiry_count),
    .expiry_due          (expiry_due),
    .wheel_read_enable   (wheel_read_enable),
    .wheel_read_address  (wheel_read_address),
    .wheel_read_data     (wheel_read_data),
    .wheel_write_request (walker_write_request),
    .wheel_write_address (walker_write_address),
    .wheel_write_data    (walker_write_data),
    .wheel_write_mask    (walker_write_mask),
    .wheel_write_grant   (walker_write_grant),
    .wheel_write_enable  (wheel_write_enable),
    .wheel_write_row     (wheel_write_address),
    .wheel_write_bits    (wheel_write_data & wheel_write_mask),
    .bitmap_read_request (walker_bitmap_request),
    .bitmap_read_address (walker_bitmap_address),
    .bitmap_read_grant   (walker_bitmap_grant),
    .bitmap_read_data    (bitmap_read_data),
    .req_valid           (req_valid),
    .req_ready           (req_ready),
    .req_slot            (req_slot),
    .req_child           (req_child),
    .req_epoch           (req_epoch),
    .req_attempt         (req_attempt),
    .ans_valid           (ans_valid),
    .ans_issued          (ans_issued),
    .current_row         (current_row),
    .active              (walker_active)
  );

  // drain
  logic drain_active;

  snr_slice_drain u_drain (
    .clk            (clk_gated),
    .reset          (reset),
    .slot_state     (slot_state),
    .slot_epoch     (slot_epoch),
    .slot_abandoned (slot_abandoned),
    .drain_free     (drain_free),
    .drain_slot     (drain_slot),
    .drain_request  (drain_request),
    .drain_address  (drain_address),
    .drain_grant    (drain_grant),
    .read_data      (store_read_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_slot       (out_slot),
    .out_epoch      (out_epoch),
    .out_beat       (out_beat),
    .out_abandoned  (out_abandoned),
    .out_data       (out_data),
    .active         (drain_active)
  );

  // bitmap: admission reads first, the walker takes the read port when it is free
  logic       bitmap_read_enable;
  logic [5:0] bitmap_read_address;

  assign walker_bitmap_grant = !admit_bitmap_read;
  assign bitmap_read_enable = admit_bitmap_read | walker_bitmap_request;
  assign bitmap_read_address = admit_bitmap_read ? admit_bitmap_address : walker_bitmap_address;

  snr_regfile_64x64 u_bitmap (
    .clk                (clk_gated),
    .read_enable        (bitmap_read_enable),
    .read_address       (bitmap_read_address),
    .read_data          (bitmap_read_data),
    .write_enable       (bitmap_write_enable),
    .write_address      (bitmap_write_address),
    .write_data         (bitmap_write_data),
    .write_mask         (bitmap_write_mask),
    .bist_select        (bist_active),
    .bist_read_enable   (bist_bitmap_read),
    .bist_read_address  (bist_bitmap_address),
    .bist_write_enable  (bist_bitmap_write),
    .bist_write_address (bist_bitmap_address),
    .bist_write_data    (bist_bitmap_wdata)
  );

  // wheel: the schedule of a completed park goes first, the walker waits a cycle
  logic [63:0] park_slot_bit;

  assign park_due = current_row + cfg_initial_delay;
  assign park_slot_bit = 64'd1 << park_slot;
  assign walker_write_grant = !park_done;
  assign wheel_write_enable = park_done | walker_write_request;
  assign wheel_write_address = park_done ? park_due : walker_write_address;
  assign wheel_write_data = park_done ? park_slot_bit : walker_write_data;
  assign wheel_write_mask = park_done ? park_slot_bit : walker_write_mask;

  snr_regfile_128x64 u_wheel (
    .clk                (clk_gated),
    .read_enable        (wheel_read_enable),
    .read_address       (wheel_read_address),
    .read_data          (wheel_read_data),
    .write_enable       (wheel_write_enable),
    .write_address      (wheel_write_address),
    .write_data         (wheel_write_data),
    .write_mask         (wheel_write_mask),
    .bist_select        (bist_active),
    .bist_read_enable   (bist_wheel_read),
    .bist_read_address  (bist_wheel_address),
    .bist_write_enable  (bist_wheel_write),
    .bist_write_address (bist_wheel_address),
    .bist_write_data    (bist_wheel_wdata)
  );

  // counter pulses raised here
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      event_park_accepted <= 1'b0;
    end else begin
      event_park_accepted <= park_done;
    end
  end

  assign event_abandoned = abandon_event;

  // activity for the top's clock enable and STATUS
  always_ff @(posedge clk_gated) begin
    if (reset) begin
      occupied <= 1'b0;
    end else begin
      occupied <= slots_taken;
    end
  end

  assign busy = slots_taken | ingress_holding | admit_active | store_active | walker_active | drain_active | event_park_accepted | event_abandoned | bist_active;

endmodule
