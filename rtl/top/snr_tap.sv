// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
// Everything here runs on TCK with jtag_trst_n as an asynchronous reset, and stays out of
// the scan chains. The BIST start request leaves as a level, and the status comes back
// through synchronizers, with done qualifying the rest.

module snr_tap (
  input  logic        jtag_tck,
  input  logic        jtag_trst_n,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  output logic        jtag_tdo,
  output logic        start_request,
  input  logic        status_done,
  input  logic [30:0] status_result
);

  typedef enum logic [3:0] {
    TestLogicReset = 4'h0,
    RunTestIdle    = 4'h1,
    SelectDrScan   = 4'h2,
    CaptureDr      = 4'h3,
    ShiftDr        = 4'h4,
    Exit1Dr        = 4'h5,
    PauseDr        = 4'h6,
    Exit2Dr        = 4'h7,
    UpdateDr       = 4'h8,
    SelectIrScan   = 4'h9,
    CaptureIr      = 4'hA,
    ShiftIr        = 4'hB,
    Exit1Ir        = 4'hC,
    PauseIr        = 4'hD,
    Exit2Ir        = 4'hE,
    UpdateIr       = 4'hF
  } tap_state_t;

  localparam logic [3:0]  InstructionIdcode = 4'b0010;
  localparam logic [3:0]  InstructionMbistCtrl = 4'b1000;
  localparam logic [3:0]  InstructionMbistStatus = 4'b1001;
  localparam logic [31:0] IdcodeValue = 32'h15352001;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        long_register;
  logic        done_tck;
  logic [30:0] result_tck;

  // Controller
  always_comb begin
    case (state)
      TestLogicReset: state_next = jtag_tms ? TestLogicReset : RunTestIdle;
      RunTestIdle:    state_next = jtag_tms ? SelectDrScan : RunTestIdle;
      SelectDrScan:   state_next = jtag_tms ? SelectIrScan : CaptureDr;
      CaptureDr:      state_next = jtag_tms ? Exit1Dr : ShiftDr;
      ShiftDr:        state_next = jtag_tms ? Exit1Dr : ShiftDr;
      Exit1Dr:        state_next = jtag_tms ? UpdateDr : PauseDr;
      PauseDr:        state_next = jtag_tms ? Exit2Dr : PauseDr;
      Exit2Dr:        state_next = jtag_tms ? UpdateDr : ShiftDr;
      UpdateDr:       state_next = jtag_tms ? SelectDrScan : RunTestIdle;
      SelectIrScan:   state_next = jtag_tms ? TestLogicReset : CaptureIr;
      CaptureIr:      state_next = jtag_tms ? Exit1Ir : ShiftIr;
      ShiftIr:        state_next = jtag_tms ? Exit1Ir : ShiftIr;
      Exit1Ir:        state_next = jtag_tms ? UpdateIr : PauseIr;
      PauseIr:        state_next = jtag_tms ? Exit2Ir : PauseIr;
      Exit2Ir:        state_next = jtag_tms ? UpdateIr : ShiftIr;
      default:        state_next = jtag_tms ? SelectDrScan : RunTestIdle;
    endcase
  end

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state <= TestLogicReset;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register. Capture and shift take the rising edge, and the update stage takes
  // the falling edge in Update-IR, as the standard asks.
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= 4'b0000;
    end else if (state == CaptureIr) begin
      instruction_shift <= 4'b0101;
    end else if (state == ShiftIr) begin
      instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction <= InstructionIdcode;
    end else if (state == TestLogicReset) begin
      instruction <= InstructionIdcode;
    end else if (state == UpdateIr) begin
      instruction <= instruction_shift;
    end
  end

  // Status from the clk domain
  snr_sync #(.WIDTH(1)) u_done_sync (
    .clk (jtag_tck),
    .d   (status_done),
    .q   (done_tck)
  );

  snr_sync #(.WIDTH(31)) u_result_sync (
    .clk (jtag_tck),
    .d   (status_result),
    .q   (result_tck)
  );

  // Data registers share one shift register. IDCODE and MBIST_STATUS use all 32 bits, the
  // one-bit registers only bit 0.
  assign long_register = (instruction == InstructionIdcode) || (instruction == InstructionMbistStatus);

  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= 32'd0;
    end else begin
      case (state)
        CaptureDr: begin
          case (instruction)
            InstructionIdcode: data_shift <= IdcodeValue;
            InstructionMbistCtrl: data_shift <= {31'd0, start_request};
            InstructionMbistStatus: data_shift <= done_tck ? {result_tck, 1'b1} : 32'd0;
            default: data_shift <= 32'd0;
          endcase
        end
        ShiftDr: begin
          if (long_register) begin
            data_shift <= {jtag_tdi, data_shift[31:1]};
          end else begin
            data_shift[0] <= jtag_tdi;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Start request, updated on the falling edge in Update-DR
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      start_request <= 1'b0;
    end else if ((state == UpdateDr) && (instruction == InstructionMbistCtrl)) begin
      start_request <= data_shift[0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      jtag_tdo <= 1'b0;
    end else if (state == ShiftIr) begin
      jtag_tdo <= instruction_shift[0];
    end else if (state == ShiftDr) begin
      jtag_tdo <= data_shift[0];
    end else begin
      jtag_tdo <= 1'b0;
    end
  end

endmodule
