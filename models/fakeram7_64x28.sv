// Behavioural model of fakeram7_64x28, pins checked against the kit's LEF (clk, ce_in, we_in, addr_in[5:0], wd_in[27:0], rd_out[27:0])

module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];
  logic [27:0] fault_mask;

  // Fault injection for memory BIST tests: +mbist_fault_macro=fakeram7_64x28
  // +mbist_fault_bit=N holds bit N of word 1 at 0 in every instance
  initial begin
    string fault_macro;
    int fault_bit;
    fault_mask = '0;
    if ($value$plusargs("mbist_fault_macro=%s", fault_macro)) begin
      if (fault_macro == "fakeram7_64x28") begin
        fault_bit = 0;
        void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
        fault_mask[fault_bit] = 1'b1;
      end
    end
  end

  // A write cycle returns the old word, a cycle without ce_in holds rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == 6'd1) ? (mem[addr_in] & ~fault_mask) : mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (addr_in == 6'd1) ? (wd_in & ~fault_mask) : wd_in;
      end
    end
  end

endmodule
