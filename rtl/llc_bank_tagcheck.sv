// Tag compare and parity check
module llc_bank_tagcheck #(
  parameter int WAYS = 16
) (
  input  logic [WAYS*48-1:0] row,
  input  logic [40:0]        tag,
  output logic               hit,
  output logic [WAYS-1:0]    hit_way,
  output logic [WAYS-1:0]    parity_error,
  output logic [WAYS-1:0]    invalid,
  output logic               suspect
);

  localparam logic [1:0] INVALID = 2'b00;
  localparam logic [1:0] EXCLUSIVE = 2'b01;

  logic [47:0]     entry [WAYS];
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] unsure;

  // Check every way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      entry[w] = row[w*48 +: 48];
      parity_error[w] = ^entry[w];
      invalid[w] = !parity_error[w] && entry[w][42:41] == INVALID;
      match[w] = !parity_error[w] && entry[w][42:41] != INVALID && entry[w][40:0] == tag;
      unsure[w] = parity_error[w] && entry[w][42:41] != EXCLUSIVE;
    end
  end

  // Keep only the lowest match so that the hit way stays one-hot
  always_comb begin
    hit_way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (match[w]) begin
        hit_way = '0;
        hit_way[w] = 1'b1;
      end
    end
  end

  assign hit = |match;
  assign suspect = |unsure;

endmodule
