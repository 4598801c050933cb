// Top of the Compiegne-SNR recovery engine, with its own units and the four slices.
// Contribution beats pass the input register and packet tracker and go to the dispatch register
// above their slice's column, straight or through the staging FIFO. NACK requests pass the
// backoff check and the NACK queue, and partials leave through the partial-out arbiter.

module snr_engine (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         contrib_valid,
  output logic         contrib_ready,
  input  logic [255:0] contrib_data,
  input  logic [1:0]   contrib_kind,
  input  logic [7:0]   contrib_slot,
  input  logic [5:0]   contrib_child,
  input  logic [1:0]   contrib_beat,
  input  logic [15:0]  contrib_epoch,

  output logic         partial_valid,
  input  logic         partial_ready,
  output logic [255:0] partial_data,
  output logic [7:0]   partial_slot,
  output logic [15:0]  partial_epoch,
  output logic [1:0]   partial_beat,
  output logic         partial_abandoned,

  output logic         nack_valid,
  input  logic         nack_ready,
  output logic [63:0]  nack_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,
  input  logic         scan_clk_top,
  input  logic         scan_clk_slice0,
  input  logic         scan_clk_slice1,
  input  logic         scan_clk_slice2,
  input  logic         scan_clk_slice3,

  input  logic         jtag_tck,
  input  logic         jtag_tms,
  input  logic         jtag_tdi,
  output logic         jtag_tdo,
  input  logic         jtag_trst_n
);

  // Clock root and reset
  logic clk_root;
  logic rst_n_sync;
  logic rst_n_ports;

  snr_clock_mux u_clock_mux (
    .clk_functional (clk),
    .clk_test       (scan_clk_top),
    .test_mode      (test_mode),
    .clk_out        (clk_root)
  );

  // The handshake outputs are gated from the logic's own synchronizer, so that no port opens
  // before the logic behind it. A synchronizer of their own would release on its own first
  // stage's edge.
  snr_reset_sync u_reset_sync (
    .clk        (clk_root),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync),
    .rst_n_gate (rst_n_ports)
  );

  // Memory BIST control
  logic            start_request;
  logic            request_clk;
  logic            bist_hold;
  logic            bist_flush;
  logic            bist_run;
  logic            status_done;
  logic [30:0]     status_result;
  logic            march_start;
  logic            march_done;
  logic [5:0]      march_fail;
  logic            march_select;
  logic            march_fifo_read_enable;
  logic [6:0]      march_fifo_read_address;
  logic            march_fifo_write_enable;
  logic [6:0]      march_fifo_write_address;
  logic [63:0]     march_fifo_write_data;
  logic            march_backoff_ce;
  logic            march_backoff_we;
  logic [5:0]      march_backoff_addr;
  logic [27:0]     march_backoff_wdata;
  logic            march_queue_ce;
  logic            march_queue_we;
  logic [7:0]      march_queue_addr;
  logic [33:0]     march_queue_wdata;
  logic            partial_quiet;
  logic            queue_quiet;

  // Slice outputs
  logic [3:0]        slice_in_credit;
  logic [3:0]        slice_req_valid;
  logic [3:0][5:0]   slice_req_slot;
  logic [3:0][5:0]   slice_req_child;
  logic [3:0][15:0]  slice_req_epoch;
  logic [3:0][3:0]   slice_req_attempt;
  logic [3:0]        slice_accept_valid;
  logic [3:0][5:0]   slice_accept_child;
  logic [3:0]        slice_out_valid;
  logic [3:0][5:0]   slice_out_slot;
  logic [3:0][15:0]  slice_out_epoch;
  logic [3:0][1:0]   slice_out_beat;
  logic [3:0]        slice_out_abandoned;
  logic [3:0][255:0] slice_out_data;
  logic [3:0]        slice_event_park_accepted;
  logic [3:0]        slice_event_park_dropped;
  logic [3:0]        slice_event_retransmit_accepted;
  logic [3:0]        slice_event_retransmit_dropped;
  logic [3:0]        slice_event_abandoned;
  logic [3:0]        slice_occupied_raw;
  logic [3:0]        slice_busy_raw;
  logic [3:0]        slice_bist_done_raw;
  logic [3:0][5:0]   slice_bist_fail_raw;
  logic [3:0][7:0]   slice_scan_out;

  // Registered slice outputs
  logic [3:0]      credit_return;
  logic [3:0]      accept_seen;
  logic [3:0][5:0] accept_seen_child;
  logic [3:0]      park_accepted;
  logic [3:0]      park_dropped;
  logic [3:0]      retransmit_accepted;
  logic [3:0]      retransmit_dropped;
  logic [3:0]      abandoned;
  logic [3:0]      slice_occupied;
  logic [3:0]      slice_busy;
  logic [3:0]      slice_bist_done;
  logic [3:0][5:0] slice_bist_fail;

  // Inputs of the slices
  logic [3:0]      slice_clk_enable;
  logic [3:0]      slice_req_ready;
  logic [3:0]      slice_ans_valid;
  logic [3:0]      slice_ans_issued;
  logic [3:0]      slice_out_ready;
  logic            tick_pulse;
  logic [6:0]      initial_delay;
  logic [6:0]      retry_interval;
  logic [3:0]      attempt_limit;
  logic [3:0]      expiry_limit;

  // Contribution path
  logic         input_ready;
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic [7:0]   beat_slot;
  logic [5:0]   beat_child;
  logic [1:0]   beat_number;
  logic [15:0]  beat_epoch;
  logic [255:0] beat_data;
  logic         beat_advance;
  logic         item_valid;
  logic         item_drop;
  logic         item_park;
  logic         item_marker;
  logic [1:0]   item_kind;
  logic [7:0]   item_slot;
  logic [5:0]   item_child;
  logic [1:0]   item_beat;
  logic [15:0]  item_epoch;
  logic         item_taken;
  logic         malformed_event;
  logic         fifo_push;
  logic [255:0] fifo_push_word;
  logic         fifo_pop;
  logic         fifo_empty;
  logic         fifo_full;
  logic         fifo_head_valid;
  logic [255:0] fifo_head_word;
  logic [3:0]   dispatch_next;
  logic [1:0]   west_valid;
  logic [1:0]   west_kind;
  logic [5:0]   west_slot;
  logic [5:0]   west_child;
  logic [1:0]   west_beat;
  logic [15:0]  west_epoch;
  logic [255:0] west_data;
  logic [1:0]   east_valid;
  logic [1:0]   east_kind;
  logic [5:0]   east_slot;
  logic [5:0]   east_child;
  logic [1:0]   east_beat;
  logic [15:0]  east_epoch;
  logic [255:0] east_data;

  snr_input_stage u_input_stage (
    .clk           (clk_root),
    .rst_n         (rst_n_sync),
    .flush         (bist_hold),
    .contrib_valid (contrib_valid),
    .contrib_ready (input_ready),
    .contrib_kind  (contrib_kind),
    .contrib_slot  (contrib_slot),
    .contrib_child (contrib_child),
    .contrib_beat  (contrib_beat),
    .contrib_epoch (contrib_epoch),
    .contrib_data  (contrib_data),
    .advance       (beat_advance),
    .beat_valid    (beat_valid),
    .beat_kind     (beat_kind),
    .beat_slot     (beat_slot),
    .beat_child    (beat_child),
    .beat_number   (beat_number),
    .beat_epoch    (beat_epoch),
    .beat_data     (beat_data)
  );

  // No transfer completes at the edge at which reset arrives
  assign contrib_ready = input_ready && rst_n_ports;

  snr_packet_tracker u_packet_tracker (
    .clk             (clk_root),
    .rst_n           (rst_n_sync),
    .flush           (bist_hold),
    .beat_valid      (beat_valid),
    .beat_kind       (beat_kind),
    .beat_slot       (beat_slot),
    .beat_child      (beat_child),
    .beat_number     (beat_number),
    .beat_epoch      (beat_epoch),
    .item_taken      (item_taken),
    .item_valid      (item_valid),
    .item_drop       (item_drop),
    .item_park       (item_park),
    .item_marker     (item_marker),
    .item_kind       (item_kind),
    .item_slot       (item_slot),
    .item_child      (item_child),
    .item_beat       (item_beat),
    .item_epoch      (item_epoch),
    .malformed_event (malformed_event)
  );

  // A marker leaves the cutting beat in the input register for a second look
  assign beat_advance = item_taken && !item_marker;

  snr_staging_fifo u_staging_fifo (
    .clk                (clk_root),
    .rst_n              (rst_n_sync),
    .flush              (bist_hold),
    .push               (fifo_push),
    .push_word          (fifo_push_word),
    .pop                (fifo_pop),
    .empty              (fifo_empty),
    .full               (fifo_full),
    .head_valid         (fifo_head_valid),
    .head_word          (fifo_head_word),
    .bist_select        (march_select),
    .bist_read_enable   (march_fifo_read_enable),
    .bist_read_address  (march_fifo_read_address),
    .bist_write_enable  (march_fifo_write_enable),
    .bist_write_address (march_fifo_write_address),
    .bist_write_data    (march_fifo_write_data)
  );

  snr_dispatch u_dispatch (
    .clk             (clk_root),
    .rst_n           (rst_n_sync),
    .flush           (bist_hold),
    .item_valid      (item_valid),
    .item_drop       (item_drop),
    .item_park       (item_park),
    .item_marker     (item_marker),
    .item_kind       (item_kind),
    .item_slot       (item_slot),
    .item_child      (item_child),
    .item_beat       (item_beat),
    .item_epoch      (item_epoch),
    .item_data       (beat_data),
    .item_taken      (item_taken),
    .fifo_push       (fifo_push),
    .fifo_push_word  (fifo_push_word),
    .fifo_pop        (fifo_pop),
    .fifo_empty      (fifo_empty),
    .fifo_full       (fifo_full),
    .fifo_head_valid (fifo_head_valid),
    .fifo_head_word  (fifo_head_word),
    .credit_return   (credit_return),
    .dispatch_next   (dispatch_next),
    .west_valid      (west_valid),
    .west_kind       (west_kind),
    .west_slot       (west_slot),
    .west_child      (west_child),
    .west_beat       (west_beat),
    .west_epoch      (west_epoch),
    .west_data       (west_data),
    .east_valid      (east_valid),
    .east_kind       (east_kind),
    .east_slot       (east_slot),
    .east_child      (east_child),
    .east_beat       (east_beat),
    .east_epoch      (east_epoch),
    .east_data       (east_data)
  );

  // Partial out
  logic partial_valid_internal;
  logic partial_first_event;

  snr_partial_arbiter u_partial_arbiter (
    .clk                 (clk_root),
    .rst_n               (rst_n_sync),
    .flush               (bist_flush),
    .hold                (bist_hold),
    .slice_valid         (slice_out_valid),
    .slice_ready         (slice_out_ready),
    .slice_slot          (slice_out_slot),
    .slice_epoch         (slice_out_epoch),
    .slice_beat          (slice_out_beat),
    .slice_abandoned     (slice_out_abandoned),
    .slice_data          (slice_out_data),
    .partial_valid       (partial_valid_internal),
    .partial_ready       (partial_ready),
    .partial_data        (partial_data),
    .partial_slot        (partial_slot),
    .partial_epoch       (partial_epoch),
    .partial_beat        (partial_beat),
    .partial_abandoned   (partial_abandoned),
    .partial_first_event (partial_first_event),
    .quiet               (partial_quiet)
  );

  assign partial_valid = partial_valid_internal && rst_n_ports;

  // NACK path
  logic        scrub_force;
  logic        queue_room;
  logic        grant_valid;
  logic [5:0]  grant_child;
  logic        decide_valid;
  logic [1:0]  decide_slice;
  logic [5:0]  decide_slot;
  logic [5:0]  decide_child;
  logic [15:0] decide_epoch;
  logic [3:0]  decide_attempt;
  logic        decide_issued;
  logic        decide_held;
  logic        nack_issued_event;
  logic        nack_held_event;
  logic [23:0] tick;
  logic [15:0] backoff_base;
  logic [2:0]  backoff_cap;
  logic [27:0] backoff_read_data;
  logic [33:0] queue_read_data;
  logic        nack_valid_internal;

  snr_nack_arbiter u_nack_arbiter (
    .clk             (clk_root),
    .rst_n           (rst_n_sync),
    .flush           (bist_flush),
    .hold            (bist_hold),
    .scrub_force     (scrub_force),
    .queue_room      (queue_room),
    .request_valid   (slice_req_valid),
    .request_ready   (slice_req_ready),
    .request_slot    (slice_req_slot),
    .request_child   (slice_req_child),
    .request_epoch   (slice_req_epoch),
    .request_attempt (slice_req_attempt),
    .grant_valid     (grant_valid),
    .grant_child     (grant_child),
    .decide_valid    (decide_valid),
    .decide_slice    (decide_slice),
    .decide_slot     (decide_slot),
    .decide_child    (decide_child),
    .decide_epoch    (decide_epoch),
    .decide_attempt  (decide_attempt),
    .decide_issued   (decide_issued),
    .answer_valid    (slice_ans_valid),
    .answer_issued   (slice_ans_issued)
  );

  snr_backoff u_backoff (
    .clk              (clk_root),
    .rst_n            (rst_n_sync),
    .flush            (bist_flush),
    .hold             (bist_hold),
    .tick             (tick),
    .backoff_base     (backoff_base),
    .backoff_cap      (backoff_cap),
    .grant_valid      (grant_valid),
    .grant_child      (grant_child),
    .decide_valid     (decide_valid),
    .decide_child     (decide_child),
    .decide_issued    (decide_issued),
    .decide_held      (decide_held),
    .accept_valid     (accept_seen),
    .accept_child     (accept_seen_child),
    .scrub_force      (scrub_force),
    .memory_read_data (backoff_read_data),
    .bist_select      (march_select),
    .bist_ce          (march_backoff_ce),
    .bist_we          (march_backoff_we),
    .bist_addr        (march_backoff_addr),
    .bist_wdata       (march_backoff_wdata)
  );

  snr_nack_queue u_nack_queue (
    .clk              (clk_root),
    .rst_n            (rst_n_sync),
    .flush            (bist_flush),
    .hold             (bist_hold),
    .tick             (tick),
    .decide_valid     (decide_valid),
    .issue            (decide_issued),
    .issue_word       ({decide_attempt, decide_epoch, decide_child, decide_slice, decide_slot}),
    .room             (queue_room),
    .nack_valid       (nack_valid_internal),
    .nack_ready       (nack_ready),
    .nack_data        (nack_data),
    .quiet            (queue_quiet),
    .memory_read_data (queue_read_data),
    .bist_select      (march_select),
    .bist_ce          (march_queue_ce),
    .bist_we          (march_queue_we),
    .bist_addr        (march_queue_addr),
    .bist_wdata       (march_queue_wdata)
  );

  assign nack_valid = nack_valid_internal && rst_n_ports;

  always_ff @(posedge clk_root) begin
    if (!rst_n_sync) begin
      nack_issued_event <= 1'b0;
      nack_held_event <= 1'b0;
    end else begin
      nack_issued_event <= decide_issued;
      nack_held_event <= decide_held;
    end
  end

  // Registers
  logic hreadyout_internal;
  logic hresp_internal;

  snr_registers u_registers (
    .clk                 (clk_root),
    .rst_n               (rst_n_sync),
    .hold                (bist_hold),
    .ahb_hsel            (ahb_hsel),
    .ahb_haddr           (ahb_haddr),
    .ahb_htrans          (ahb_htrans),
    .ahb_hwrite          (ahb_hwrite),
    .ahb_hsize           (ahb_hsize),
    .ahb_hwdata          (ahb_hwdata),
    .ahb_hready          (ahb_hready),
    .ahb_hrdata          (ahb_hrdata),
    .ahb_hreadyout       (hreadyout_internal),
    .ahb_hresp           (hresp_internal),
    .bist_running        (bist_hold),
    .slots_used          (slice_occupied != 4'b0000),
    .park_accepted       (park_accepted),
    .park_dropped        (park_dropped),
    .retransmit_accepted (retransmit_accepted),
    .retransmit_dropped  (retransmit_dropped),
    .abandoned           (abandoned),
    .malformed           (malformed_event),
    .nack_issued         (nack_issued_event),
    .nack_held           (nack_held_event),
    .partial_first       (partial_first_event),
    .accept_seen         (accept_seen != 4'b0000),
    .initial_delay       (initial_delay),
    .retry_interval      (retry_interval),
    .attempt_limit       (attempt_limit),
    .expiry_limit        (expiry_limit),
    .backoff_base        (backoff_base),
    .backoff_cap         (backoff_cap),
    .tick                (tick),
    .tick_pulse          (tick_pulse)
  );

  assign ahb_hreadyout = hreadyout_internal && rst_n_ports;
  assign ahb_hresp = hresp_internal && rst_n_ports;

  // Slice outputs and clock enables
  snr_slice_capture u_slice_capture (
    .clk                       (clk_root),
    .rst_n                     (rst_n_sync),
    .in_credit                 (slice_in_credit),
    .accept_valid              (slice_accept_valid),
    .accept_child              (slice_accept_child),
    .event_park_accepted       (slice_event_park_accepted),
    .event_park_dropped        (slice_event_park_dropped),
    .event_retransmit_accepted (slice_event_retransmit_accepted),
    .event_retransmit_dropped  (slice_event_retransmit_dropped),
    .event_abandoned           (slice_event_abandoned),
    .occupied                  (slice_occupied_raw),
    .busy                      (slice_busy_raw),
    .bist_done                 (slice_bist_done_raw),
    .bist_fail                 (slice_bist_fail_raw),
    .credit_return             (credit_return),
    .accept_seen               (accept_seen),
    .accept_seen_child         (accept_seen_child),
    .park_accepted             (park_accepted),
    .park_dropped              (park_dropped),
    .retransmit_accepted       (retransmit_accepted),
    .retransmit_dropped        (retransmit_dropped),
    .abandoned                 (abandoned),
    .slice_occupied            (slice_occupied),
    .slice_busy                (slice_busy),
    .slice_bist_done           (slice_bist_done),
    .slice_bist_fail           (slice_bist_fail)
  );

  snr_slice_enable u_slice_enable (
    .clk           (clk_root),
    .rst_n         (rst_n_sync),
    .dispatch_next (dispatch_next),
    .slice_busy    (slice_busy),
    .bist_clock    (bist_flush),
    .clk_enable    (slice_clk_enable)
  );

  // Memory BIST
  snr_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk_root),
    .d   (start_request),
    .q   (request_clk)
  );

  snr_mbist u_mbist (
    .clk           (clk_root),
    .rst_n         (rst_n_sync),
    .request       (request_clk),
    .partial_quiet (partial_quiet),
    .nack_quiet    (queue_quiet && !decide_valid),
    .march_done    (march_done),
    .march_fail    (march_fail),
    .slice_done    (slice_bist_done),
    .slice_fail    (slice_bist_fail),
    .march_start   (march_start),
    .hold          (bist_hold),
    .flush         (bist_flush),
    .bist_run      (bist_run),
    .status_done   (status_done),
    .status_result (status_result)
  );

  snr_march u_march (
    .clk                (clk_root),
    .rst_n              (rst_n_sync),
    .start              (march_start),
    .done               (march_done),
    .fail               (march_fail),
    .bist_select        (march_select),
    .fifo_read_enable   (march_fifo_read_enable),
    .fifo_read_address  (march_fifo_read_address),
    .fifo_write_enable  (march_fifo_write_enable),
    .fifo_write_address (march_fifo_write_address),
    .fifo_write_data    (march_fifo_write_data),
    .fifo_read_data     (fifo_head_word),
    .backoff_ce         (march_backoff_ce),
    .backoff_we         (march_backoff_we),
    .backoff_addr       (march_backoff_addr),
    .backoff_wdata      (march_backoff_wdata),
    .backoff_read_data  (backoff_read_data),
    .queue_ce           (march_queue_ce),
    .queue_we           (march_queue_we),
    .queue_addr         (march_queue_addr),
    .queue_wdata        (march_queue_wdata),
    .queue_read_data    (queue_read_data)
  );

  snr_tap u_tap (
    .jtag_tck      (jtag_tck),
    .jtag_trst_n   (jtag_trst_n),
    .jtag_tms      (jtag_tms),
    .jtag_tdi      (jtag_tdi),
    .jtag_tdo      (jtag_tdo),
    .start_request (start_request),
    .status_done   (status_done),
    .status_result (status_result)
  );

  // Slices, 0 and 1 in the upper row and 0 and 2 in the west column
  snr_slice u_slice0 (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .clk_enable                (slice_clk_enable[0]),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .scan_clk                  (scan_clk_slice0),
    .scan_in                   (scan_in[15:8]),
    .scan_out                  (slice_scan_out[0]),
    .in_valid                  (west_valid[0]),
    .in_kind                   (west_kind),
    .in_slot                   (west_slot),
    .in_child                  (west_child),
    .in_beat                   (west_beat),
    .in_epoch                  (west_epoch),
    .in_data                   (west_data),
    .in_credit                 (slice_in_credit[0]),
    .tick                      (tick_pulse),
    .cfg_initial_delay         (initial_delay),
    .cfg_retry_interval        (retry_interval),
    .cfg_attempt_limit         (attempt_limit),
    .cfg_expiry_limit          (expiry_limit),
    .req_valid                 (slice_req_valid[0]),
    .req_ready                 (slice_req_ready[0]),
    .req_slot                  (slice_req_slot[0]),
    .req_child                 (slice_req_child[0]),
    .req_epoch                 (slice_req_epoch[0]),
    .req_attempt               (slice_req_attempt[0]),
    .ans_valid                 (slice_ans_valid[0]),
    .ans_issued                (slice_ans_issued[0]),
    .accept_valid              (slice_accept_valid[0]),
    .accept_child              (slice_accept_child[0]),
    .out_valid                 (slice_out_valid[0]),
    .out_ready                 (slice_out_ready[0]),
    .out_slot                  (slice_out_slot[0]),
    .out_epoch                 (slice_out_epoch[0]),
    .out_beat                  (slice_out_beat[0]),
    .out_abandoned             (slice_out_abandoned[0]),
    .out_data                  (slice_out_data[0]),
    .event_park_accepted       (slice_event_park_accepted[0]),
    .event_park_dropped        (slice_event_park_dropped[0]),
    .event_retransmit_accepted (slice_event_retransmit_accepted[0]),
    .event_retransmit_dropped  (slice_event_retransmit_dropped[0]),
    .event_abandoned           (slice_event_abandoned[0]),
    .occupied                  (slice_occupied_raw[0]),
    .busy                      (slice_busy_raw[0]),
    .bist_run                  (bist_run),
    .bist_done                 (slice_bist_done_raw[0]),
    .bist_fail                 (slice_bist_fail_raw[0])
  );

  snr_slice u_slice1 (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .clk_enable                (slice_clk_enable[1]),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .scan_clk                  (scan_clk_slice1),
    .scan_in                   (scan_in[23:16]),
    .scan_out                  (slice_scan_out[1]),
    .in_valid                  (east_valid[0]),
    .in_kind                   (east_kind),
    .in_slot                   (east_slot),
    .in_child                  (east_child),
    .in_beat                   (east_beat),
    .in_epoch                  (east_epoch),
    .in_data                   (east_data),
    .in_credit                 (slice_in_credit[1]),
    .tick                      (tick_pulse),
    .cfg_initial_delay         (initial_delay),
    .cfg_retry_interval        (retry_interval),
    .cfg_attempt_limit         (attempt_limit),
    .cfg_expiry_limit          (expiry_limit),
    .req_valid                 (slice_req_valid[1]),
    .req_ready                 (slice_req_ready[1]),
    .req_slot                  (slice_req_slot[1]),
    .req_child                 (slice_req_child[1]),
    .req_epoch                 (slice_req_epoch[1]),
    .req_attempt               (slice_req_attempt[1]),
    .ans_valid                 (slice_ans_valid[1]),
    .ans_issued                (slice_ans_issued[1]),
    .accept_valid              (slice_accept_valid[1]),
    .accept_child              (slice_accept_child[1]),
    .out_valid                 (slice_out_valid[1]),
    .out_ready                 (slice_out_ready[1]),
    .out_slot                  (slice_out_slot[1]),
    .out_epoch                 (slice_out_epoch[1]),
    .out_beat                  (slice_out_beat[1]),
    .out_abandoned             (slice_out_abandoned[1]),
    .out_data                  (slice_out_data[1]),
    .event_park_accepted       (slice_event_park_accepted[1]),
    .event_park_dropped        (slice_event_park_dropped[1]),
    .event_retransmit_accepted (slice_event_retransmit_accepted[1]),
    .event_retransmit_dropped  (slice_event_retransmit_dropped[1]),
    .event_abandoned           (slice_event_abandoned[1]),
    .occupied                  (slice_occupied_raw[1]),
    .busy                      (slice_busy_raw[1]),
    .bist_run                  (bist_run),
    .bist_done                 (slice_bist_done_raw[1]),
    .bist_fail                 (slice_bist_fail_raw[1])
  );

  snr_slice u_slice2 (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .clk_enable                (slice_clk_enable[2]),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .scan_clk                  (scan_clk_slice2),
    .scan_in                   (scan_in[31:24]),
    .scan_out                  (slice_scan_out[2]),
    .in_valid                  (west_valid[1]),
    .in_kind                   (west_kind),
    .in_slot                   (west_slot),
    .in_child                  (west_child),
    .in_beat                   (west_beat),
    .in_epoch                  (west_epoch),
    .in_data                   (west_data),
    .in_credit                 (slice_in_credit[2]),
    .tick                      (tick_pulse),
    .cfg_initial_delay         (initial_delay),
    .cfg_retry_interval        (retry_interval),
    .cfg_attempt_limit         (attempt_limit),
    .cfg_expiry_limit          (expiry_limit),
    .req_valid                 (slice_req_valid[2]),
    .req_ready                 (slice_req_ready[2]),
    .req_slot                  (slice_req_slot[2]),
    .req_child                 (slice_req_child[2]),
    .req_epoch                 (slice_req_epoch[2]),
    .req_attempt               (slice_req_attempt[2]),
    .ans_valid                 (slice_ans_valid[2]),
    .ans_issued                (slice_ans_issued[2]),
    .accept_valid              (slice_accept_valid[2]),
    .accept_child              (slice_accept_child[2]),
    .out_valid                 (slice_out_valid[2]),
    .out_ready                 (slice_out_ready[2]),
    .out_slot                  (slice_out_slot[2]),
    .out_epoch                 (slice_out_epoch[2]),
    .out_beat                  (slice_out_beat[2]),
    .out_abandoned             (slice_out_abandoned[2]),
    .out_data                  (slice_out_data[2]),
    .event_park_accepted       (slice_event_park_accepted[2]),
    .event_park_dropped        (slice_event_park_dropped[2]),
    .event_retransmit_accepted (slice_event_retransmit_accepted[2]),
    .event_retransmit_dropped  (slice_event_retransmit_dropped[2]),
    .event_abandoned           (slice_event_abandoned[2]),
    .occupied                  (slice_occupied_raw[2]),
    .busy                      (slice_busy_raw[2]),
    .bist_run                  (bist_run),
    .bist_done                 (slice_bist_done_raw[2]),
    .bist_fail                 (slice_bist_fail_raw[2])
  );

  snr_slice u_slice3 (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .clk_enable                (slice_clk_enable[3]),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .scan_clk                  (scan_clk_slice3),
    .scan_in                   (scan_in[39:32]),
    .scan_out                  (slice_scan_out[3]),
    .in_valid                  (east_valid[1]),
    .in_kind                   (east_kind),
    .in_slot                   (east_slot),
    .in_child                  (east_child),
    .in_beat                   (east_beat),
    .in_epoch                  (east_epoch),
    .in_data                   (east_data),
    .in_credit                 (slice_in_credit[3]),
    .tick                      (tick_pulse),
    .cfg_initial_delay         (initial_delay),
    .cfg_retry_interval        (retry_interval),
    .cfg_attempt_limit         (attempt_limit),
    .cfg_expiry_limit          (expiry_limit),
    .req_valid                 (slice_req_valid[3]),
    .req_ready                 (slice_req_ready[3]),
    .req_slot                  (slice_req_slot[3]),
    .req_child                 (slice_req_child[3]),
    .req_epoch                 (slice_req_epoch[3]),
    .req_attempt               (slice_req_attempt[3]),
    .ans_valid                 (slice_ans_valid[3]),
    .ans_issued                (slice_ans_issued[3]),
    .accept_valid              (slice_accept_valid[3]),
    .accept_child              (slice_accept_child[3]),
    .out_valid                 (slice_out_valid[3]),
    .out_ready                 (slice_out_ready[3]),
    .out_slot                  (slice_out_slot[3]),
    .out_epoch                 (slice_out_epoch[3]),
    .out_beat                  (slice_out_beat[3]),
    .out_abandoned             (slice_out_abandoned[3]),
    .out_data                  (slice_out_data[3]),
    .event_park_accepted       (slice_event_park_accepted[3]),
    .event_park_dropped        (slice_event_park_dropped[3]),
    .event_retransmit_accepted (slice_event_retransmit_accepted[3]),
    .event_retransmit_dropped  (slice_event_retransmit_dropped[3]),
    .event_abandoned           (slice_event_abandoned[3]),
    .occupied                  (slice_occupied_raw[3]),
    .busy                      (slice_busy_raw[3]),
    .bist_run                  (bist_run),
    .bist_done                 (slice_bist_done_raw[3]),
    .bist_fail                 (slice_bist_fail_raw[3])
  );

  // The top's own chains are stitched in the layout flow, as the slices' are
  assign scan_out = {slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0], 8'd0};

endmodule
