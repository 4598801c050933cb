// Staging FIFO for retransmit beats and abort markers, 128 words of 256 bits.
// The words live in four two-port register files, one per 64-bit quarter. The read port
// keeps the head word on the register file's read data, so the dispatch sees the head at
// the start of a cycle. A word written at an edge is read at the next edge at the earliest,
// because a read at the writing edge returns the old word.

module snr_staging_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         push,
  input  logic [255:0] push_word,
  input  logic         pop,
  output logic         empty,
  output logic         full,
  output logic         head_valid,
  output logic [255:0] head_word,
  input  logic         bist_select,
  input  logic         bist_read_enable,
  input  logic [6:0]   bist_read_address,
  input  logic         bist_write_enable,
  input  logic [6:0]   bist_write_address,
  input  logic [63:0]  bist_write_data
);

  logic [7:0] count;
  logic [6:0] read_pointer;
  logic [6:0] write_pointer;
  logic       head_loaded;
  logic       read_enable;
  logic [6:0] read_address;
  logic       second_present;

  assign empty = (count == 8'd0);
  assign full = count[7];
  assign head_valid = head_loaded;
  assign second_present = (count[7:1] != 7'd0);

  // Refill the head after a pop, or load it once a word has landed
  assign read_enable = (pop && second_present) || (!head_loaded && !empty);
  assign read_address = pop ? (read_pointer + 7'd1) : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 8'd0;
      read_pointer <= 7'd0;
      write_pointer <= 7'd0;
      head_loaded <= 1'b0;
    end else begin
      count <= count + {7'd0, push} - {7'd0, pop};
      if (pop) begin
        read_pointer <= read_pointer + 7'd1;
      end
      if (push) begin
        write_pointer <= write_pointer + 7'd1;
      end
      head_loaded <= read_enable || (head_loaded && !pop);
    end
  end

  // Storage, one register file per quarter of the word
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    snr_regfile_128x64 u_storage (
      .clk                (clk),
      .read_enable        (read_enable),
      .read_address       (read_address),
      .read_data          (head_word[64*lane+63:64*lane]),
      .write_enable       (push),
      .write_address      (write_pointer),
      .write_data         (push_word[64*lane+63:64*lane]),
      .write_mask         ({64{1'b1}}),
      .bist_select        (bist_select),
      .bist_read_enable   (bist_read_enable),
      .bist_read_address  (bist_read_address),
      .bist_write_enable  (bist_write_enable),
      .bist_write_address (bist_write_address),
      .bist_write_data    (bist_write_data)
    );
  end

endmodule
