// Behavioural model of fakeregfile_128x64, pins checked against the kit's LEF (rclk, ren_in, raddr_in[6:0], rdata_out[63:0], wclk, wen_in, waddr_in[6:0], wdata_in[63:0], wmask_in[63:0])

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] fault_mask;

  // Fault injection for memory BIST tests: +mbist_fault_macro=fakeregfile_128x64
  // +mbist_fault_bit=N holds bit N of word 1 at 0 in every instance
  initial begin
    string fault_macro;
    int fault_bit;
    fault_mask = '0;
    if ($value$plusargs("mbist_fault_macro=%s", fault_macro)) begin
      if (fault_macro == "fakeregfile_128x64") begin
        fault_bit = 0;
        void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
        fault_mask[fault_bit] = 1'b1;
      end
    end
  end

  // Read of a word written at the same edge returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (raddr_in == 7'd1) ? (mem[raddr_in] & ~fault_mask) : mem[raddr_in];
    end
  end

  // Bit-masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & ((waddr_in == 7'd1) ? ~fault_mask : '1);
    end
  end

endmodule
