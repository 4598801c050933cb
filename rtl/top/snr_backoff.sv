// Per-child backoff, with hold-until tick and level in the backoff memory and valid bits in flip-flops.
// A granted request reads its child's word, and in the next cycle it is held while the hold
// has not passed, or issued, which writes the new hold and level. Cycles that no request uses
// go to a scrub, which reads the next child's word and clears hold valid once the hold has passed.

module snr_backoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        hold,
  input  logic [23:0] tick,
  input  logic [15:0] backoff_base,
  input  logic [2:0]  backoff_cap,
  input  logic        grant_valid,
  input  logic [5:0]  grant_child,
  input  logic        decide_valid,
  input  logic [5:0]  decide_child,
  output logic        decide_issued,
  output logic        decide_held,
  input  logic [3:0]  accept_valid,
  input  logic [3:0][5:0] accept_child,
  output logic        scrub_force,
  output logic [27:0] memory_read_data,
  input  logic        bist_select,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [27:0] bist_wdata
);

  logic [63:0] hold_valid;
  logic [63:0] level_valid;
  logic [63:0] hold_valid_next;
  logic [63:0] level_valid_next;
  logic        decide_hold_valid;
  logic        decide_level_valid;
  logic [5:0]  scrub_child;
  logic [5:0]  scrub_age;
  logic        scrub_read;
  logic        scrub_check;
  logic [5:0]  check_child;

  logic        memory_ce;
  logic        memory_we;
  logic [5:0]  memory_addr;
  logic [27:0] memory_wdata;

  logic [23:0] hold_until;
  logic [3:0]  stored_level;
  logic [23:0] remaining;
  logic        hold_pending;
  logic [3:0]  level;
  logic [23:0] base_shifted;
  logic [23:0] new_hold;
  logic [3:0]  new_level;
  logic        hold_passed;
  logic [63:0] accept_clear;

  // A hold has not passed while (hold_until - tick) mod 2^24 lies in 1 to 2^23-1
  assign hold_until = memory_read_data[27:4];
  assign stored_level = memory_read_data[3:0];
  assign remaining = hold_until - tick;
  assign hold_pending = (remaining != 24'd0) && !remaining[23];

  // Decision
  assign decide_held = decide_valid && decide_hold_valid && hold_pending;
  assign decide_issued = decide_valid && !decide_held;

  // New hold and level of an issued request
  assign level = decide_level_valid ? stored_level : 4'd0;
  assign base_shifted = {8'd0, backoff_base} << level;
  assign new_hold = tick + base_shifted;
  assign new_level = (level >= {1'b0, backoff_cap}) ? {1'b0, backoff_cap} : (level + 4'd1);

  // Memory port
  assign scrub_read = !grant_valid && !decide_valid && !hold;
  assign memory_ce = grant_valid || scrub_read || decide_issued;
  assign memory_we = decide_issued;
  assign memory_addr = decide_valid ? decide_child : (grant_valid ? grant_child : scrub_child);
  assign memory_wdata = {new_hold, new_level};

  snr_ram_64x28 u_memory (
    .clk         (clk),
    .ce          (memory_ce),
    .we          (memory_we),
    .addr        (memory_addr),
    .wdata       (memory_wdata),
    .rdata       (memory_read_data),
    .bist_select (bist_select),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata)
  );

  // Scrub, forced at least once in 64 cycles by holding back a grant
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      scrub_child <= 6'd0;
      scrub_age <= 6'd0;
      scrub_check <= 1'b0;
    end else begin
      scrub_check <= scrub_read;
      if (scrub_read) begin
        scrub_child <= scrub_child + 6'd1;
        scrub_age <= 6'd0;
      end else if (scrub_age != 6'd63) begin
        scrub_age <= scrub_age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read) begin
      check_child <= scrub_child;
    end
  end

  assign scrub_force = (scrub_age[5:2] == 4'b1111);
  assign hold_passed = scrub_check && !hold_pending;

  // Valid bits. An accepted retransmit wins over an issue in the same cycle. A scrub check
  // never shares a cycle with a decision, so it never meets an issue.
  always_comb begin
    accept_clear = 64'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (accept_valid[slice]) begin
        accept_clear[accept_child[slice]] = 1'b1;
      end
    end
  end

  always_comb begin
    hold_valid_next = hold_valid;
    level_valid_next = level_valid;
    for (int child = 0; child < 64; child++) begin
      if (accept_clear[child]) begin
        hold_valid_next[child] = 1'b0;
        level_valid_next[child] = 1'b0;
      end else if (decide_issued && (decide_child == 6'(child))) begin
        hold_valid_next[child] = 1'b1;
        level_valid_next[child] = 1'b1;
      end else if (hold_passed && (check_child == 6'(child))) begin
        hold_valid_next[child] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold_valid <= 64'd0;
      level_valid <= 64'd0;
    end else begin
      hold_valid <= hold_valid_next;
      level_valid <= level_valid_next;
    end
  end

  // We look up the granted child's valid bits in the read cycle, from the values that the
  // decision cycle starts with, to keep the 64-way choice off the decision path.
  always_ff @(posedge clk) begin
    if (grant_valid) begin
      decide_hold_valid <= hold_valid_next[grant_child];
      decide_level_valid <= level_valid_next[grant_child];
    end
  end

endmodule
