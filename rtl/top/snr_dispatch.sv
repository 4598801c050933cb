// Dispatch of beats and abort markers to the slices, against eight credits per slice.
// Retransmit beats and markers go straight from the input register when the staging FIFO is
// empty and the slice has a credit, and through the FIFO otherwise. Park beats only go straight,
// and a park waits while the FIFO holds anything, which keeps every slice's beats in port order.

module snr_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         item_valid,
  input  logic         item_drop,
  input  logic         item_park,
  input  logic         item_marker,
  input  logic [1:0]   item_kind,
  input  logic [7:0]   item_slot,
  input  logic [5:0]   item_child,
  input  logic [1:0]   item_beat,
  input  logic [15:0]  item_epoch,
  input  logic [255:0] item_data,
  output logic         item_taken,
  output logic         fifo_push,
  output logic [255:0] fifo_push_word,
  output logic         fifo_pop,
  input  logic         fifo_empty,
  input  logic         fifo_full,
  input  logic         fifo_head_valid,
  input  logic [255:0] fifo_head_word,
  input  logic [3:0]   credit_return,
  output logic [3:0]   dispatch_next,
  output logic [1:0]   west_valid,
  output logic [1:0]   west_kind,
  output logic [5:0]   west_slot,
  output logic [5:0]   west_child,
  output logic [1:0]   west_beat,
  output logic [15:0]  west_epoch,
  output logic [255:0] west_data,
  output logic [1:0]   east_valid,
  output logic [1:0]   east_kind,
  output logic [5:0]   east_slot,
  output logic [5:0]   east_child,
  output logic [1:0]   east_beat,
  output logic [15:0]  east_epoch,
  output logic [255:0] east_data
);

  logic [3:0][3:0] credit;
  logic [3:0]      credit_available;

  logic [7:0]   head_slot;
  logic [5:0]   head_child;
  logic [1:0]   head_beat;
  logic [15:0]  head_epoch;
  logic         head_marker;
  logic         head_go;
  logic         item_credit;
  logic         item_direct;

  logic         send;
  logic [1:0]   send_slice;
  logic [1:0]   send_kind;
  logic [5:0]   send_slot;
  logic [5:0]   send_child;
  logic [1:0]   send_beat;
  logic [15:0]  send_epoch;
  logic [255:0] send_data;
  logic         west_load;
  logic         east_load;

  // Header of a FIFO word, packed into the unused lower halves of lanes 0 to 2
  assign head_slot = fifo_head_word[15:8];
  assign head_child = fifo_head_word[7:2];
  assign head_beat = fifo_head_word[1:0];
  assign head_epoch = fifo_head_word[47:32];
  assign head_marker = fifo_head_word[64];

  for (genvar lane = 0; lane < 8; lane++) begin : g_pack
    assign fifo_push_word[32*lane+31:32*lane+16] = item_data[32*lane+31:32*lane+16];
  end
  assign fifo_push_word[15:0] = {item_slot, item_child, item_beat};
  assign fifo_push_word[47:32] = item_epoch;
  assign fifo_push_word[79:64] = {item_data[79:65], item_marker};
  for (genvar lane = 3; lane < 8; lane++) begin : g_spare
    assign fifo_push_word[32*lane+15:32*lane] = item_data[32*lane+15:32*lane];
  end

  // Credits
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit_available
    assign credit_available[slice] = (credit[slice] != 4'd0);
  end

  // Source choice, the FIFO head first
  assign head_go = !flush && fifo_head_valid && credit_available[head_slot[7:6]];
  assign item_credit = credit_available[item_slot[7:6]];
  assign item_direct = !flush && item_valid && !item_drop && fifo_empty && item_credit;
  assign fifo_push = !flush && item_valid && !item_drop && !item_park && !(fifo_empty && item_credit) && !fifo_full;
  assign fifo_pop = head_go;
  assign item_taken = !flush && item_valid && (item_drop || item_direct || fifo_push);

  assign send = head_go || item_direct;
  assign send_slice = head_go ? head_slot[7:6] : item_slot[7:6];
  assign send_kind = head_go ? (head_marker ? 2'd3 : 2'd0) : item_kind;
  assign send_slot = head_go ? head_slot[5:0] : item_slot[5:0];
  assign send_child = head_go ? head_child : item_child;
  assign send_beat = head_go ? head_beat : item_beat;
  assign send_epoch = head_go ? head_epoch : item_epoch;
  assign send_data = head_go ? fifo_head_word : item_data;

  for (genvar slice = 0; slice < 4; slice++) begin : g_dispatch_next
    assign dispatch_next[slice] = send && (send_slice == slice);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= 4'd8;
      end
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        credit[slice] <= credit[slice] - {3'd0, dispatch_next[slice]} + {3'd0, credit_return[slice]};
      end
    end
  end

  // Column registers, west for slices 0 and 2 and east for 1 and 3. Each has its own load
  // enable, which keeps synthesis from merging them, because each is placed above its column.
  assign west_load = send && !send_slice[0];
  assign east_load = send && send_slice[0];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      west_valid <= 2'b00;
      east_valid <= 2'b00;
    end else begin
      west_valid <= {west_load && send_slice[1], west_load && !send_slice[1]};
      east_valid <= {east_load && send_slice[1], east_load && !send_slice[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (west_load) begin
      west_kind <= send_kind;
      west_slot <= send_slot;
      west_child <= send_child;
      west_beat <= send_beat;
      west_epoch <= send_epoch;
      west_data <= send_data;
    end
  end

  always_ff @(posedge clk) begin
    if (east_load) begin
      east_kind <= send_kind;
      east_slot <= send_slot;
      east_child <= send_child;
      east_beat <= send_beat;
      east_epoch <= send_epoch;
      east_data <= send_data;
    end
  end

endmodule
