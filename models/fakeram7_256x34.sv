// Behavioural model of fakeram7_256x34, pins checked against the kit's LEF (clk, ce_in, we_in, addr_in[7:0], wd_in[33:0], rd_out[33:0])

module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] mem [0:255];
  logic [33:0] fault_mask;

  // Fault injection for memory BIST tests: +mbist_fault_macro=fakeram7_256x34
  // +mbist_fault_bit=N holds bit N of word 1 at 0 in every instance
  initial begin
    string fault_macro;
    int fault_bit;
    fault_mask = '0;
    if ($value$plusargs("mbist_fault_macro=%s", fault_macro)) begin
      if (fault_macro == "fakeram7_256x34") begin
        fault_bit = 0;
        void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
        fault_mask[fault_bit] = 1'b1;
      end
    end
  end

  // A write cycle returns the old word, a cycle without ce_in holds rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == 8'd1) ? (mem[addr_in] & ~fault_mask) : mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (addr_in == 8'd1) ? (wd_in & ~fault_mask) : wd_in;
      end
    end
  end

endmodule
