// Index of the lowest set bit of a 64-bit vector

module snr_lowest_set (
  input  logic [63:0] bits,
  output logic        found,
  output logic [5:0]  index
);

  // priority tree over groups of eight
  logic [7:0]      group_found;
  logic [7:0][2:0] group_index;
  logic [2:0]      group;

  for (genvar g = 0; g < 8; g++) begin : g_group
    assign group_found[g] = |bits[8*g +: 8];

    always_comb begin
      group_index[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*g+i]) begin
          group_index[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_found[g]) begin
        group = 3'(g);
      end
    end
  end

  assign found = |group_found;
  assign index = {group, group_index[group]};

endmodule
