// Victim way choice
module llc_bank_victim (
  input  logic [255:0] scaled,
  input  logic [15:0]  parity_error,
  input  logic [15:0]  invalid,
  output logic [15:0]  victim
);

  logic [3:0]  group_winner [4];
  logic [63:0] group_maximum;
  logic [3:0]  final_winner;
  logic [15:0] oldest;
  logic [15:0] first_error;
  logic [15:0] first_invalid;

  // Find the maximum within each group of four ways
  for (genvar g = 0; g < 4; g++) begin : g_group
    llc_bank_max4 u_max (
      .values (scaled[g*64 +: 64]),
      .winner (group_winner[g])
    );
  end

  always_comb begin
    group_maximum = '0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 4; i++) begin
        group_maximum[g*16 +: 16] = group_maximum[g*16 +: 16] | (scaled[(g*4+i)*16 +: 16] & {16{group_winner[g][i]}});
      end
    end
  end

  // Find the maximum of the groups
  llc_bank_max4 u_final (
    .values (group_maximum),
    .winner (final_winner)
  );

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      oldest[g*4 +: 4] = group_winner[g] & {4{final_winner[g]}};
    end
  end

  // Take the lowest way with a parity error or else the lowest Invalid way
  always_comb begin
    first_error = '0;
    first_invalid = '0;
    for (int w = 15; w >= 0; w--) begin
      if (parity_error[w]) begin
        first_error = 16'(1) << w;
      end
      if (invalid[w]) begin
        first_invalid = 16'(1) << w;
      end
    end
  end

  always_comb begin
    if (|parity_error) begin
      victim = first_error;
    end else if (|invalid) begin
      victim = first_invalid;
    end else begin
      victim = oldest;
    end
  end

endmodule
