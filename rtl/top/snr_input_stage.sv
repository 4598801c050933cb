// Contribution input register with one skid entry behind the port

module snr_input_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         contrib_valid,
  output logic         contrib_ready,
  input  logic [1:0]   contrib_kind,
  input  logic [7:0]   contrib_slot,
  input  logic [5:0]   contrib_child,
  input  logic [1:0]   contrib_beat,
  input  logic [15:0]  contrib_epoch,
  input  logic [255:0] contrib_data,
  input  logic         advance,
  output logic         beat_valid,
  output logic [1:0]   beat_kind,
  output logic [7:0]   beat_slot,
  output logic [5:0]   beat_child,
  output logic [1:0]   beat_number,
  output logic [15:0]  beat_epoch,
  output logic [255:0] beat_data
);

  localparam int WordWidth = 290;

  logic                 main_valid;
  logic [WordWidth-1:0] main_word;
  logic                 skid_valid;
  logic [WordWidth-1:0] skid_word;
  logic [WordWidth-1:0] port_word;
  logic                 accept;
  logic                 main_free;

  assign port_word = {contrib_kind, contrib_slot, contrib_child, contrib_beat, contrib_epoch, contrib_data};

  // Ready depends on flip-flops alone, the skid entry and the BIST hold
  assign contrib_ready = !skid_valid && !flush;
  assign accept = contrib_valid && contrib_ready;
  assign main_free = !main_valid || advance;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_free) begin
      main_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // Beat storage
  always_ff @(posedge clk) begin
    if (main_free && skid_valid) begin
      main_word <= skid_word;
    end else if (main_free && contrib_valid) begin
      main_word <= port_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !skid_valid && contrib_valid) begin
      skid_word <= port_word;
    end
  end

  assign beat_valid = main_valid;
  assign beat_kind = main_word[289:288];
  assign beat_slot = main_word[287:280];
  assign beat_child = main_word[279:274];
  assign beat_number = main_word[273:272];
  assign beat_epoch = main_word[271:256];
  assign beat_data = main_word[255:0];

endmodule
