// Four-way maximum
module llc_bank_max4 (
  input  logic [63:0] values,
  output logic [3:0]  winner
);

  logic [15:0] value [4];
  logic        at_least [4][4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      value[i] = values[i*16 +: 16];
    end
  end

  // Compare every pair once
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        at_least[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        at_least[i][j] = value[i] >= value[j];
        at_least[j][i] = !at_least[i][j];
      end
    end
  end

  // Pick the winner, ties to the lower input
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < i; j++) begin
        winner[i] = winner[i] & !at_least[j][i];
      end
      for (int j = i + 1; j < 4; j++) begin
        winner[i] = winner[i] & at_least[i][j];
      end
    end
  end

endmodule
