// Ingress of the slice, an input register followed by an eight-beat buffer in
// flip-flops. The head is the oldest beat, and it comes straight from the
// input register when the buffer is empty. The top sends a beat only against
// a credit, so the buffer always has room for the register's beat. Every beat
// taken from the head returns one credit.

module snr_slice_ingress (
  input  logic         clk,
  input  logic         reset,

  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [5:0]   in_slot,
  input  logic [5:0]   in_child,
  input  logic [1:0]   in_beat,
  input  logic [15:0]  in_epoch,
  input  logic [255:0] in_data,
  output logic         in_credit,

  output logic         head_valid,
  output logic [1:0]   head_kind,
  output logic [5:0]   head_slot,
  output logic [5:0]   head_child,
  output logic [1:0]   head_beat,
  output logic [15:0]  head_epoch,
  output logic [255:0] head_data,
  input  logic         head_take,

  output logic         holding
);

  localparam int BEAT_WIDTH = 2 + 6 + 6 + 2 + 16 + 256;

  // input register
  logic                  input_valid;
  logic [BEAT_WIDTH-1:0] input_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_beat <= {in_kind, in_slot, in_child, in_beat, in_epoch, in_data};
    end
  end

  // buffer
  logic [BEAT_WIDTH-1:0] buffer [8];
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer;
  logic [3:0]            count;
  logic                  buffer_empty;
  logic                  push;
  logic                  pop;

  assign buffer_empty = (count == 4'd0);
  assign pop = head_take & !buffer_empty;
  assign push = input_valid & !(buffer_empty & head_take);

  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer] <= input_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // head, bypassing the empty buffer
  logic [BEAT_WIDTH-1:0] head_beat_word;

  assign head_valid = input_valid | !buffer_empty;
  assign head_beat_word = buffer_empty ? input_beat : buffer[read_pointer];
  assign {head_kind, head_slot, head_child, head_beat, head_epoch, head_data} = head_beat_word;

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_take;
    end
  end

  assign holding = head_valid | in_credit;

  buffer_overflow : assert property (@(posedge clk) disable iff (reset) !(push & !pop & (count == 4'd8)));

endmodule
