// AHB-Lite slave with the engine's registers, counters, tick prescaler and cycle counter.
// A read takes the register at the edge that ends the address phase, so hrdata comes from a
// flip-flop, and a write lands at the edge that ends the data phase. While a memory BIST run is
// under way a data phase waits. A read of an event counter clears it at the address edge, and a
// read of STATUS clears the error flag, ERROR_SEEN, at that edge in the same way.

module snr_registers (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            hold,
  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic [31:0]     ahb_hrdata,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  input  logic            bist_running,
  input  logic            slots_used,
  input  logic [3:0]      park_accepted,
  input  logic [3:0]      park_dropped,
  input  logic [3:0]      retransmit_accepted,
  input  logic [3:0]      retransmit_dropped,
  input  logic [3:0]      abandoned,
  input  logic            malformed,
  input  logic            nack_issued,
  input  logic            nack_held,
  input  logic            partial_first,
  input  logic            accept_seen,
  output logic [6:0]      initial_delay,
  output logic [6:0]      retry_interval,
  output logic [3:0]      attempt_limit,
  output logic [3:0]      expiry_limit,
  output logic [15:0]     backoff_base,
  output logic [2:0]      backoff_cap,
  output logic [23:0]     tick,
  output logic            tick_pulse
);

  // Word addresses (byte address bits 6:2)
  localparam logic [4:0] AddrId = 5'd0;
  localparam logic [4:0] AddrStatus = 5'd1;
  localparam logic [4:0] AddrTickPeriod = 5'd4;
  localparam logic [4:0] AddrInitialDelay = 5'd5;
  localparam logic [4:0] AddrRetryInterval = 5'd6;
  localparam logic [4:0] AddrAttemptLimit = 5'd7;
  localparam logic [4:0] AddrExpiryLimit = 5'd8;
  localparam logic [4:0] AddrBackoffBase = 5'd9;
  localparam logic [4:0] AddrBackoffCap = 5'd10;
  localparam logic [4:0] AddrTick = 5'd11;
  localparam logic [4:0] AddrCycle = 5'd12;
  localparam logic [4:0] AddrAcceptStamp = 5'd13;
  localparam logic [4:0] AddrCounterFirst = 5'd16;
  localparam logic [4:0] AddrCounterLast = 5'd24;

  localparam logic [31:0] IdValue = 32'h534E5203;

  // The slice raises accept_valid at the edge of its bitmap write and we register it once
  // more, so the stamp is taken two edges after the edge that it records.
  localparam logic [31:0] AcceptStampDelay = 32'd2;

  logic [15:0]      tick_period;
  logic [15:0]      prescaler;
  logic [31:0]      cycle;
  logic [31:0]      accept_stamp;
  logic [8:0][15:0] counter;
  logic [8:0][2:0]  counter_increment;
  logic             error_seen;
  logic             error_event;
  logic             status_read;

  logic [4:0]  word;
  logic        selected;
  logic        listed;
  logic        read_only;
  logic        transfer_error;
  logic        read_taken;
  logic [31:0] read_value;

  logic        data_phase;
  logic        data_write;
  logic [4:0]  data_word;
  logic        error_first;
  logic        error_response;
  logic        write_done;
  logic [15:0] write_half;
  logic        write_half_zero;
  logic        write_tick_period;
  logic        write_tick;
  logic        restart;
  logic        tick_fire;
  logic [15:0] period_written;

  // Address phase decode
  assign word = ahb_haddr[6:2];
  assign selected = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign read_only = (word == AddrId) || (word == AddrStatus) || (word == AddrCycle) || (word == AddrAcceptStamp);

  always_comb begin
    listed = 1'b0;
    if ((ahb_haddr[11:7] == 5'd0) && (ahb_haddr[1:0] == 2'd0)) begin
      listed = (word <= AddrStatus) || ((word >= AddrTickPeriod) && (word <= AddrAcceptStamp)) || ((word >= AddrCounterFirst) && (word <= AddrCounterLast));
    end
  end

  assign transfer_error = (ahb_hsize != 3'b010) || !listed || (ahb_hwrite && read_only);

  // The transfer state below takes an address phase under the same terms.
  assign read_taken = selected && !transfer_error && !ahb_hwrite && !error_first && !(data_phase && hold);

  // Read multiplexer
  always_comb begin
    read_value = 32'd0;
    case (word)
      AddrId: read_value = IdValue;
      AddrStatus: read_value = {29'd0, error_seen, slots_used, bist_running};
      AddrTickPeriod: read_value = {16'd0, tick_period};
      AddrInitialDelay: read_value = {25'd0, initial_delay};
      AddrRetryInterval: read_value = {25'd0, retry_interval};
      AddrAttemptLimit: read_value = {28'd0, attempt_limit};
      AddrExpiryLimit: read_value = {28'd0, expiry_limit};
      AddrBackoffBase: read_value = {16'd0, backoff_base};
      AddrBackoffCap: read_value = {29'd0, backoff_cap};
      AddrTick: read_value = {8'd0, tick};
      AddrCycle: read_value = cycle;
      AddrAcceptStamp: read_value = accept_stamp;
      default: begin
        for (int index = 0; index < 9; index++) begin
          if (word == AddrCounterFirst + 5'(index)) begin
            read_value = {16'd0, counter[index]};
          end
        end
      end
    endcase
  end

  // Transfer state. An unknown address, a size other than 32 bits or a write to a read-only
  // register gets the two-cycle ERROR response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_word <= 5'd0;
      error_first <= 1'b0;
      error_response <= 1'b0;
      ahb_hrdata <= 32'd0;
    end else if (data_phase && hold) begin
      data_phase <= 1'b1;
    end else if (error_first) begin
      error_first <= 1'b0;
    end else if (ahb_hready) begin
      data_phase <= selected && !transfer_error;
      data_write <= ahb_hwrite;
      data_word <= word;
      error_first <= selected && transfer_error;
      error_response <= selected && transfer_error;
      if (selected && !transfer_error && !ahb_hwrite) begin
        ahb_hrdata <= read_value;
      end
    end
  end

  assign ahb_hreadyout = !error_first && !(data_phase && hold);
  assign ahb_hresp = error_response;

  // Writes
  assign write_done = data_phase && data_write && !hold;
  assign write_half = ahb_hwdata[15:0];
  assign write_half_zero = (write_half == 16'd0);
  assign write_tick_period = write_done && (data_word == AddrTickPeriod);
  assign write_tick = write_done && (data_word == AddrTick);
  assign period_written = write_half_zero ? 16'd1 : write_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period <= 16'd64;
      initial_delay <= 7'd4;
      retry_interval <= 7'd8;
      attempt_limit <= 4'd4;
      expiry_limit <= 4'd15;
      backoff_base <= 16'd16;
      backoff_cap <= 3'd3;
    end else if (write_done) begin
      case (data_word)
        AddrTickPeriod: tick_period <= period_written;
        AddrInitialDelay: initial_delay <= (ahb_hwdata[6:0] == 7'd0) ? 7'd1 : ahb_hwdata[6:0];
        AddrRetryInterval: retry_interval <= (ahb_hwdata[6:0] == 7'd0) ? 7'd1 : ahb_hwdata[6:0];
        AddrAttemptLimit: attempt_limit <= (ahb_hwdata[3:0] == 4'd0) ? 4'd1 : ahb_hwdata[3:0];
        AddrExpiryLimit: expiry_limit <= (ahb_hwdata[3:0] == 4'd0) ? 4'd1 : ahb_hwdata[3:0];
        AddrBackoffBase: backoff_base <= write_half_zero ? 16'd1 : write_half;
        AddrBackoffCap: backoff_cap <= ahb_hwdata[2:0];
        default: begin
        end
      endcase
    end
  end

  // Tick prescaler, restarted by a write to TICK_PERIOD or TICK and stopped during BIST
  assign restart = write_tick_period || write_tick;
  assign tick_fire = !hold && !restart && (prescaler == 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescaler <= 16'd63;
      tick <= 24'd0;
      tick_pulse <= 1'b0;
    end else begin
      tick_pulse <= tick_fire;
      if (write_tick_period) begin
        prescaler <= period_written - 16'd1;
      end else if (write_tick) begin
        prescaler <= tick_period - 16'd1;
      end else if (tick_fire) begin
        prescaler <= tick_period - 16'd1;
      end else if (!hold) begin
        prescaler <= prescaler - 16'd1;
      end
      if (write_tick) begin
        tick <= ahb_hwdata[23:0];
      end else if (tick_fire) begin
        tick <= tick + 24'd1;
      end
    end
  end

  // Cycle counter and accept stamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 32'd0;
      accept_stamp <= 32'd0;
    end else begin
      cycle <= cycle + 32'd1;
      if (accept_seen) begin
        accept_stamp <= cycle - AcceptStampDelay;
      end
    end
  end

  // Event counters in address order. A read or a write clears a counter but keeps the events of
  // its own edge. The read's clear comes straight from the address phase, so that a write's clear
  // in the data phase at the same edge needs no extra state.
  assign counter_increment[0] = 3'(park_accepted[0]) + 3'(park_accepted[1]) + 3'(park_accepted[2]) + 3'(park_accepted[3]);
  assign counter_increment[1] = 3'(park_dropped[0]) + 3'(park_dropped[1]) + 3'(park_dropped[2]) + 3'(park_dropped[3]);
  assign counter_increment[2] = 3'(retransmit_accepted[0]) + 3'(retransmit_accepted[1]) + 3'(retransmit_accepted[2]) + 3'(retransmit_accepted[3]);
  assign counter_increment[3] = 3'(retransmit_dropped[0]) + 3'(retransmit_dropped[1]) + 3'(retransmit_dropped[2]) + 3'(retransmit_dropped[3]);
  assign counter_increment[4] = {2'd0, malformed};
  assign counter_increment[5] = {2'd0, nack_issued};
  assign counter_increment[6] = {2'd0, nack_held};
  assign counter_increment[7] = {2'd0, partial_first};
  assign counter_increment[8] = 3'(abandoned[0]) + 3'(abandoned[1]) + 3'(abandoned[2]) + 3'(abandoned[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 9; index++) begin
        if (write_done && (data_word == AddrCounterFirst + 5'(index))) begin
          counter[index] <= {13'd0, counter_increment[index]};
        end else if (read_taken && (word == AddrCounterFirst + 5'(index))) begin
          counter[index] <= {13'd0, counter_increment[index]};
        end else begin
          counter[index] <= counter[index] + {13'd0, counter_increment[index]};
        end
      end
    end
  end

  // STATUS bit 2, ERROR_SEEN: set by any event that PARKS_DROPPED, RETRANSMITS_DROPPED, MALFORMED
  // or ABANDONED counts, and cleared by an accepted read of STATUS at the edge that ends its address
  // phase, where the read returns the flag as it stood. An event counted at that same edge leaves
  // the flag set, as a counter keeps the events of its read's edge.
  assign error_event = (|park_dropped) || (|retransmit_dropped) || malformed || (|abandoned);
  assign status_read = read_taken && (word == AddrStatus);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_event || (error_seen && !status_read);
    end
  end

endmodule
