// NACK queue and NACK output register.
// An issued request goes to the output side when the queue is empty, and into the single-port
// queue memory otherwise. Pushes happen only in decision cycles and pops only in the others.
// The output side is the output register plus one staging entry, so nack_ready feeds flip-flops only.

module snr_nack_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        hold,
  input  logic [23:0] tick,
  input  logic        decide_valid,
  input  logic        issue,
  input  logic [33:0] issue_word,
  output logic        room,
  output logic        nack_valid,
  input  logic        nack_ready,
  output logic [63:0] nack_data,
  output logic        quiet,
  output logic [33:0] memory_read_data,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [33:0] bist_wdata
);

  logic [8:0]  count;
  logic [7:0]  read_pointer;
  logic [7:0]  write_pointer;
  logic        in_flight;
  logic        bypass;
  logic        push;
  logic        pop;
  logic [1:0]  output_side_used;

  logic        staged_valid;
  logic [33:0] staged_word;
  logic        arrive_valid;
  logic [33:0] arrive_word;
  logic        take;
  logic        output_free;
  logic        output_load;
  logic [5:0]  sequence_number;

  logic        memory_ce;
  logic [7:0]  memory_addr;

  assign room = !count[8];
  assign output_side_used = {1'b0, nack_valid} + {1'b0, staged_valid} + {1'b0, in_flight};

  // A pop is decided from flip-flops alone, and the bypass from them and the decision
  assign bypass = issue && (count == 9'd0) && !in_flight && !hold && (output_side_used != 2'd2);
  assign push = issue && !bypass;
  assign pop = !decide_valid && !hold && (count != 9'd0) && (output_side_used < 2'd2);

  assign memory_ce = push || pop;
  assign memory_addr = push ? write_pointer : read_pointer;

  snr_ram_256x34 u_memory (
    .clk         (clk),
    .ce          (memory_ce),
    .we          (push),
    .addr        (memory_addr),
    .wdata       (issue_word),
    .rdata       (memory_read_data),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      count <= 9'd0;
      read_pointer <= 8'd0;
      write_pointer <= 8'd0;
      in_flight <= 1'b0;
    end else begin
      count <= count + {8'd0, push} - {8'd0, pop};
      if (push) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 8'd1;
      end
      in_flight <= pop;
    end
  end

  // Output side: the staging entry is older than any word arriving
  assign arrive_valid = in_flight || bypass;
  assign arrive_word = in_flight ? memory_read_data : issue_word;
  assign take = nack_valid && nack_ready;
  assign output_free = !nack_valid || take;
  assign output_load = output_free && !hold && (staged_valid || arrive_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      staged_valid <= 1'b0;
    end else if (output_load) begin
      staged_valid <= staged_valid && arrive_valid;
    end else if (arrive_valid) begin
      staged_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && (staged_valid || !output_load)) begin
      staged_word <= arrive_word;
    end
  end

  // NACK output register, with the issue tick and sequence number added on loading
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nack_valid <= 1'b0;
      sequence_number <= 6'd0;
    end else if (output_load) begin
      nack_valid <= 1'b1;
      sequence_number <= sequence_number + 6'd1;
    end else if (take) begin
      nack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      nack_data <= {sequence_number, tick, staged_valid ? staged_word : arrive_word};
    end
  end

  assign quiet = !nack_valid && !in_flight;

endmodule
