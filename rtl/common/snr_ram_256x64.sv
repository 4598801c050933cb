// Partial-store SRAM (fakeram_256x64) with its memory BIST multiplexer

module snr_ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  assign macro_ce = bist_select ? bist_ce : ce;
  assign macro_we = bist_select ? bist_we : we;
  assign macro_addr = bist_select ? bist_addr : addr;
  assign macro_wdata = bist_select ? bist_wdata : wdata;

  // The macro's clock runs only in cycles that select it. Its view charges
  // every clock edge, selected or not, and the macros are most of the
  // engine's power. The gate's test enable is tied low here; the scan flow
  // puts it on scan_en with the other clock gates of the scanned root.
  logic macro_clk;

  snr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_ce),
    .test_enable (1'b0),
    .clk_gated   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
