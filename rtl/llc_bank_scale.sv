// Scaled ranks
module llc_bank_scale #(
  parameter int WAYS = 16
) (
  input  logic [WAYS*4-1:0]  classes,
  input  logic [WAYS*8-1:0]  ranks,
  input  logic [127:0]       factors,
  output logic [WAYS*16-1:0] scaled
);

  logic [7:0] way_factor [WAYS];

  // Look up each way's factor and scale its rank
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_factor[w] = factors[classes[w*4 +: 4]*8 +: 8];
      scaled[w*16 +: 16] = 16'(ranks[w*8 +: 8]) * 16'(way_factor[w]);
    end
  end

endmodule
