// Two-port register file (fakeregfile_128x64) with its memory BIST multiplexer

module snr_regfile_128x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        bist_select,
  input  logic        bist_read_enable,
  input  logic [6:0]  bist_read_address,
  input  logic        bist_write_enable,
  input  logic [6:0]  bist_write_address,
  input  logic [63:0] bist_write_data
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  assign macro_read_enable = bist_select ? bist_read_enable : read_enable;
  assign macro_read_address = bist_select ? bist_read_address : read_address;
  assign macro_write_enable = bist_select ? bist_write_enable : write_enable;
  assign macro_write_address = bist_select ? bist_write_address : write_address;
  assign macro_write_data = bist_select ? bist_write_data : write_data;
  assign macro_write_mask = bist_select ? '1 : write_mask;

  // Each port's clock runs only in cycles that use that port. The view
  // charges every clock edge, used or not, and the macros are most of the
  // engine's power. The gates' test enables are tied low here; the scan flow
  // puts them on scan_en with the other clock gates of the scanned root.
  logic macro_read_clk;
  logic macro_write_clk;

  snr_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (macro_read_enable),
    .test_enable (1'b0),
    .clk_gated   (macro_read_clk)
  );

  snr_clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (macro_write_enable),
    .test_enable (1'b0),
    .clk_gated   (macro_write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (macro_read_clk),
    .ren_in    (macro_read_enable),
    .raddr_in  (macro_read_address),
    .rdata_out (read_data),
    .wclk      (macro_write_clk),
    .wen_in    (macro_write_enable),
    .waddr_in  (macro_write_address),
    .wdata_in  (macro_write_data),
    .wmask_in  (macro_write_mask)
  );

endmodule
