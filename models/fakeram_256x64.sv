// Behavioural model of fakeram_256x64, pins checked against the kit's LEF (clk, ce_in, we_in, addr_in[7:0], wd_in[63:0], rd_out[63:0])

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];
  logic [63:0] fault_mask;
  logic [63:0] coupling_mask;
  logic [63:0] disturb_mask;

  // Fault injection for memory BIST tests, in every instance of the macro
  // named by the plusarg, on bit N of +mbist_fault_bit=N (default 0):
  //   +mbist_fault_macro    bit N of word 1 is stuck at 0
  //   +mbist_coupling_macro a write that raises bit N of word 2 sets bit N of word 1
  //   +mbist_disturb_macro  a write that leaves word 1 unchanged sets bit N of word 2,
  //                         and a read of word 1 sets bit N of word 1 after returning it
  initial begin
    string macro;
    int fault_bit;
    fault_bit = 0;
    void'($value$plusargs("mbist_fault_bit=%d", fault_bit));
    fault_mask = '0;
    coupling_mask = '0;
    disturb_mask = '0;
    if ($value$plusargs("mbist_fault_macro=%s", macro) && macro == "fakeram_256x64") fault_mask[fault_bit] = 1'b1;
    if ($value$plusargs("mbist_coupling_macro=%s", macro) && macro == "fakeram_256x64") coupling_mask[fault_bit] = 1'b1;
    if ($value$plusargs("mbist_disturb_macro=%s", macro) && macro == "fakeram_256x64") disturb_mask[fault_bit] = 1'b1;
  end

  // A write cycle returns the old word, a cycle without ce_in holds rd_out
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == 8'd1) ? (mem[addr_in] & ~fault_mask) : mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= (addr_in == 8'd1) ? (wd_in & ~fault_mask) : wd_in;
        if ((addr_in == 8'd2) && |(~mem[addr_in] & wd_in & coupling_mask)) begin
          mem[1] <= mem[1] | coupling_mask;
        end
        if ((addr_in == 8'd1) && |disturb_mask && (mem[addr_in] == wd_in)) begin
          mem[2] <= mem[2] | disturb_mask;
        end
      end else if (addr_in == 8'd1) begin
        mem[1] <= mem[1] | disturb_mask;
      end
    end
  end

endmodule
