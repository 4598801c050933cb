// March C- sequence over one memory, with all-zero and all-one words as the
// two values (up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0). It
// makes one access per cycle, so a read and the write after it take two
// cycles. The sequence starts when run rises and holds done until run falls.

module snr_march_sequencer #(
  parameter int ADDR_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  run,
  output logic                  read,
  output logic                  write,
  output logic [ADDR_WIDTH-1:0] address,
  output logic                  data_one,
  output logic                  done
);

  localparam logic [ADDR_WIDTH-1:0] LAST = '1;

  logic       running;
  logic [2:0] element;
  logic       second;
  logic       descending;
  logic       end_of_pass;
  logic       last_access;

  assign descending = (element == 3'd3) | (element == 3'd4);
  assign end_of_pass = descending ? (address == '0) : (address == LAST);

  // first access of each element
  always_comb begin
    read = 1'b0;
    write = 1'b0;
    data_one = 1'b0;
    if (running) begin
      case (element)
        3'd0: begin
          write = 1'b1;
        end
        3'd1, 3'd3: begin
          read = !second;
          write = second;
          data_one = second;
        end
        3'd2, 3'd4: begin
          read = !second;
          write = second;
          data_one = !second;
        end
        default: begin
          read = 1'b1;
        end
      endcase
    end
  end

  assign last_access = (element == 3'd0) | (element == 3'd5) | second;

  always_ff @(posedge clk) begin
    if (reset | !run) begin
      running <= 1'b0;
      done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= '0;
    end else if (!running & !done) begin
      running <= 1'b1;
    end else if (running) begin
      second <= !last_access;
      if (last_access) begin
        if (end_of_pass) begin
          if (element == 3'd5) begin
            running <= 1'b0;
            done <= 1'b1;
          end else begin
            element <= element + 3'd1;
            address <= ((element == 3'd2) | (element == 3'd3)) ? LAST : '0;
          end
        end else begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end
    end
  end

endmodule
