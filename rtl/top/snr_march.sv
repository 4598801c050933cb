// March C- over the top's six macros, run in parallel through the wrappers' BIST multiplexers.
// One address counter sweeps 256 words, and a macro takes part while the address is below its
// depth. Each read is checked in the next cycle against a solid background and sets a sticky
// fail bit on a mismatch. The elements are up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.

module snr_march (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  output logic [5:0]   fail,
  output logic         bist_select,
  output logic         fifo_read_enable,
  output logic [6:0]   fifo_read_address,
  output logic         fifo_write_enable,
  output logic [6:0]   fifo_write_address,
  output logic [63:0]  fifo_write_data,
  input  logic [255:0] fifo_read_data,
  output logic         backoff_ce,
  output logic         backoff_we,
  output logic [5:0]   backoff_addr,
  output logic [27:0]  backoff_wdata,
  input  logic [27:0]  backoff_read_data,
  output logic         queue_ce,
  output logic         queue_we,
  output logic [7:0]   queue_addr,
  output logic [33:0]  queue_wdata,
  input  logic [33:0]  queue_read_data
);

  logic       running;
  logic [2:0] element;
  logic       ending;
  logic [7:0] address;
  logic       write_step;
  logic       check;
  logic       check_value;
  logic [5:0] check_enable;

  logic       has_read;
  logic       has_write;
  logic       going_down;
  logic       read_value;
  logic       write_value;
  logic       read_now;
  logic       write_now;
  logic       address_done;
  logic       last_address;
  logic [5:0] in_range;
  logic [5:0] mismatch;

  // Element table
  assign has_read = (element != 3'd0);
  assign has_write = (element != 3'd5);
  assign going_down = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  // Within an address the read comes first and the write in the next cycle
  assign read_now = running && has_read && !write_step;
  assign write_now = running && has_write && (write_step || !has_read);
  assign address_done = running && (write_step || !has_read || !has_write);
  assign last_address = going_down ? (address == 8'd0) : (address == 8'd255);

  // Depths of 128 (staging FIFO), 64 (backoff) and 256 (queue)
  assign in_range = {1'b1, (address[7:6] == 2'd0), {4{!address[7]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      ending <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      ending <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      write_step <= 1'b0;
    end else if (ending) begin
      ending <= 1'b0;
      done <= 1'b1;
    end else if (running) begin
      write_step <= has_read && has_write && !write_step;
      if (address_done) begin
        if (last_address) begin
          if (element == 3'd5) begin
            running <= 1'b0;
            ending <= 1'b1;
          end
          element <= element + 3'd1;
          address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
        end else begin
          address <= going_down ? (address - 8'd1) : (address + 8'd1);
        end
      end
    end
  end

  // Read check, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      check_value <= 1'b0;
      check_enable <= 6'd0;
    end else begin
      check <= read_now;
      check_value <= read_value;
      check_enable <= in_range;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_fifo_check
    assign mismatch[lane] = (fifo_read_data[64*lane+63:64*lane] != {64{check_value}});
  end
  assign mismatch[4] = (backoff_read_data != {28{check_value}});
  assign mismatch[5] = (queue_read_data != {34{check_value}});

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fail <= 6'd0;
    end else if (check) begin
      fail <= fail | (mismatch & check_enable);
    end
  end

  // Macro pins. The select stays up for the check of the last read.
  assign bist_select = running || check;
  assign fifo_read_enable = read_now && in_range[0];
  assign fifo_read_address = address[6:0];
  assign fifo_write_enable = write_now && in_range[0];
  assign fifo_write_address = address[6:0];
  assign fifo_write_data = {64{write_value}};
  assign backoff_ce = (read_now || write_now) && in_range[4];
  assign backoff_we = write_now;
  assign backoff_addr = address[5:0];
  assign backoff_wdata = {28{write_value}};
  assign queue_ce = read_now || write_now;
  assign queue_we = write_now;
  assign queue_addr = address;
  assign queue_wdata = {34{write_value}};

endmodule
