// Partial-out arbiter, round robin by packet over the four slices.
// A slice is granted for one whole packet, and at its beat 3 the grant moves to the next slice
// with a packet waiting. Beats pass an output register with a skid entry, so partial_ready only
// reaches flip-flops and the ready to the slices is registered. Because the grant moves before
// the last packet has left, a BIST hold withdraws a granted packet that has not reached the port.

module snr_partial_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              hold,
  input  logic [3:0]        slice_valid,
  output logic [3:0]        slice_ready,
  input  logic [3:0][5:0]   slice_slot,
  input  logic [3:0][15:0]  slice_epoch,
  input  logic [3:0][1:0]   slice_beat,
  input  logic [3:0]        slice_abandoned,
  input  logic [3:0][255:0] slice_data,
  output logic              partial_valid,
  input  logic              partial_ready,
  output logic [255:0]      partial_data,
  output logic [7:0]        partial_slot,
  output logic [15:0]       partial_epoch,
  output logic [1:0]        partial_beat,
  output logic              partial_abandoned,
  output logic              partial_first_event,
  output logic              quiet
);

  localparam int WordWidth = 283;

  logic                 active;
  logic [1:0]           grant;
  logic                 incoming;
  logic                 packet_end;
  logic [WordWidth-1:0] west_word;
  logic [WordWidth-1:0] east_word;
  logic [WordWidth-1:0] incoming_word;

  logic                 output_valid;
  logic [WordWidth-1:0] output_word;
  logic [WordWidth-1:0] output_next;
  logic                 output_load;
  logic                 skid_valid;
  logic [WordWidth-1:0] skid_word;
  logic                 take;
  logic                 output_free;
  logic                 skid_valid_next;

  logic                 presented;
  logic                 withdraw;
  logic                 incoming_kept;
  logic                 skid_kept;
  logic                 first_loaded;

  logic [3:0]           candidate;
  logic                 found;
  logic [1:0]           chosen;
  logic                 active_next;
  logic [1:0]           grant_next;

  // Column merge, then the choice between the columns
  assign west_word = grant[1] ? {slice_abandoned[2], slice_beat[2], slice_epoch[2], 2'd2, slice_slot[2], slice_data[2]}
                              : {slice_abandoned[0], slice_beat[0], slice_epoch[0], 2'd0, slice_slot[0], slice_data[0]};
  assign east_word = grant[1] ? {slice_abandoned[3], slice_beat[3], slice_epoch[3], 2'd3, slice_slot[3], slice_data[3]}
                              : {slice_abandoned[1], slice_beat[1], slice_epoch[1], 2'd1, slice_slot[1], slice_data[1]};
  assign incoming_word = grant[0] ? east_word : west_word;

  assign incoming = active && slice_valid[grant] && slice_ready[grant];
  assign packet_end = incoming && (slice_beat[grant] == 2'd3);

  // The granted packet is on the port once its beat 0 enters the output register. Under a
  // BIST hold a packet that is not, and any beat of it already taken, is dropped.
  assign withdraw = hold && active && !presented;
  assign incoming_kept = incoming && !withdraw;
  assign skid_kept = skid_valid && !(withdraw && (skid_word[WordWidth-2 -: 2] == 2'd0));

  // Output register and skid entry
  assign take = output_valid && partial_ready;
  assign output_free = !output_valid || take;
  assign skid_valid_next = output_free ? 1'b0 : (skid_kept || incoming_kept);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_kept || incoming_kept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // partial_ready reaches the load enable alone, not the choice of word
  assign output_next = skid_kept ? skid_word : incoming_word;
  assign output_load = output_free && (skid_kept || incoming_kept);

  always_ff @(posedge clk) begin
    if (output_load) begin
      output_word <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_free && !skid_valid && incoming_kept) begin
      skid_word <= incoming_word;
    end
  end

  assign first_loaded = output_free && (skid_kept ? (skid_word[WordWidth-2 -: 2] == 2'd0)
                                                  : (incoming_kept && (slice_beat[grant] == 2'd0)));

  // Round robin from the slice after the last grant. At a packet's end the slice that
  // just finished is left out, because its valid still shows the beat being taken.
  always_comb begin
    candidate = slice_valid;
    if (packet_end) begin
      candidate[grant] = 1'b0;
    end
    found = 1'b0;
    chosen = grant;
    for (int step = 4; step >= 1; step--) begin
      if (candidate[grant + step[1:0]]) begin
        found = 1'b1;
        chosen = grant + step[1:0];
      end
    end
  end

  assign active_next = !withdraw && ((active && !packet_end) || ((!active || packet_end) && found && !hold));
  assign grant_next = ((!active || packet_end) && found && !hold) ? chosen : grant;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      active <= 1'b0;
      grant <= 2'd0;
      presented <= 1'b0;
      slice_ready <= 4'b0000;
    end else begin
      active <= active_next;
      grant <= grant_next;
      if ((!active || packet_end) && found && !hold) begin
        presented <= 1'b0;
      end else if (first_loaded) begin
        presented <= 1'b1;
      end
      for (int slice = 0; slice < 4; slice++) begin
        slice_ready[slice] <= active_next && (grant_next == 2'(slice)) && !skid_valid_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      partial_first_event <= 1'b0;
    end else begin
      partial_first_event <= take && (partial_beat == 2'd0);
    end
  end

  assign partial_valid = output_valid;
  assign {partial_abandoned, partial_beat, partial_epoch, partial_slot, partial_data} = output_word;
  assign quiet = !active && !output_valid && !skid_valid;

endmodule
