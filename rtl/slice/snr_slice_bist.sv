// Memory BIST of the slice. March C- runs over the four partial-store SRAMs,
// the bitmap and the wheel at once, with one sequencer per depth. Each read is
// checked in the cycle after it is issued, and a mismatch sets the fail bit
// of its macro.

module snr_slice_bist (
  input  logic        clk,
  input  logic        reset,
  input  logic        run,

  // partial store
  output logic        store_ce,
  output logic        store_we,
  output logic [7:0]  store_address,
  output logic [63:0] store_wdata,
  input  logic [255:0] store_rdata,

  // bitmap
  output logic        bitmap_read_enable,
  output logic        bitmap_write_enable,
  output logic [5:0]  bitmap_address,
  output logic [63:0] bitmap_wdata,
  input  logic [63:0] bitmap_rdata,

  // wheel
  output logic        wheel_read_enable,
  output logic        wheel_write_enable,
  output logic [6:0]  wheel_address,
  output logic [63:0] wheel_wdata,
  input  logic [63:0] wheel_rdata,

  output logic        done,
  output logic [5:0]  fail
);

  logic store_read;
  logic store_one;
  logic store_done;
  logic bitmap_one;
  logic bitmap_done;
  logic wheel_one;
  logic wheel_done;

  snr_march_sequencer #(.ADDR_WIDTH(8)) u_store (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .read     (store_read),
    .write    (store_we),
    .address  (store_address),
    .data_one (store_one),
    .done     (store_done)
  );

  snr_march_sequencer #(.ADDR_WIDTH(6)) u_bitmap (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .read     (bitmap_read_enable),
    .write    (bitmap_write_enable),
    .address  (bitmap_address),
    .data_one (bitmap_one),
    .done     (bitmap_done)
  );

  snr_march_sequencer #(.ADDR_WIDTH(7)) u_wheel (
    .clk      (clk),
    .reset    (reset),
    .run      (run),
    .read     (wheel_read_enable),
    .write    (wheel_write_enable),
    .address  (wheel_address),
    .data_one (wheel_one),
    .done     (wheel_done)
  );

  assign store_ce = store_read | store_we;
  assign store_wdata = {64{store_one}};
  assign bitmap_wdata = {64{bitmap_one}};
  assign wheel_wdata = {64{wheel_one}};

  // read checks, one cycle after the read
  logic       store_check;
  logic       store_expect;
  logic       bitmap_check;
  logic       bitmap_expect;
  logic       wheel_check;
  logic       wheel_expect;
  logic [5:0] mismatch;

  always_ff @(posedge clk) begin
    if (reset) begin
      store_check <= 1'b0;
      bitmap_check <= 1'b0;
      wheel_check <= 1'b0;
    end else begin
      store_check <= store_read;
      bitmap_check <= bitmap_read_enable;
      wheel_check <= wheel_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    store_expect <= store_one;
    bitmap_expect <= bitmap_one;
    wheel_expect <= wheel_one;
  end

  for (genvar k = 0; k < 4; k++) begin : g_store_check
    assign mismatch[k] = store_check & (store_rdata[64*k +: 64] != {64{store_expect}});
  end

  assign mismatch[4] = bitmap_check & (bitmap_rdata != {64{bitmap_expect}});
  assign mismatch[5] = wheel_check & (wheel_rdata != {64{wheel_expect}});

  // fail bits are cleared while run is low and read while done
  logic [5:0] failed;

  always_ff @(posedge clk) begin
    if (reset | !run) begin
      failed <= 6'd0;
    end else begin
      failed <= failed | mismatch;
    end
  end

  assign done = store_done & bitmap_done & wheel_done;
  assign fail = done ? failed : 6'd0;

endmodule
