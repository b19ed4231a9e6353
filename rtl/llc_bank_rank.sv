// Rank bypass and hit update
module llc_bank_rank #(
  parameter int WAYS = 16
) (
  input  logic [WAYS*8-1:0] read_row,
  input  logic              use_b3,
  input  logic              use_b4,
  input  logic              use_b5,
  input  logic [WAYS*8-1:0] row_b3,
  input  logic [WAYS*8-1:0] row_b4,
  input  logic [WAYS*8-1:0] row_b5,
  input  logic [WAYS-1:0]   hit_way,
  output logic [WAYS*8-1:0] ranks,
  output logic [WAYS*8-1:0] aged_row
);

  // Take the youngest pending row of the set
  always_comb begin
    if (use_b3) begin
      ranks = row_b3;
    end else if (use_b4) begin
      ranks = row_b4;
    end else if (use_b5) begin
      ranks = row_b5;
    end else begin
      ranks = read_row;
    end
  end

  // Age every way, saturating, and clear the hit way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (hit_way[w]) begin
        aged_row[w*8 +: 8] = 8'd0;
      end else if (ranks[w*8 +: 8] == 8'd255) begin
        aged_row[w*8 +: 8] = 8'd255;
      end else begin
        aged_row[w*8 +: 8] = ranks[w*8 +: 8] + 8'd1;
      end
    end
  end

endmodule
