// Bank word select by spine halves
module llc_top_tree_select #(
  parameter int WIDTH = 8
) (
  input  logic [7:0][WIDTH-1:0] word,
  input  logic [7:0]            select,
  output logic [WIDTH-1:0]      merged
);

  logic [3:0][WIDTH-1:0] column_word;
  logic [1:0][WIDTH-1:0] half_word;

  // Merge facing banks in each column, then columns in each half, then halves
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_word[column] = select[column + 4] ? word[column + 4] : word[column];
    end
    for (int half = 0; half < 2; half++) begin
      if (select[2 * half + 1] || select[2 * half + 5]) begin
        half_word[half] = column_word[2 * half + 1];
      end else begin
        half_word[half] = column_word[2 * half];
      end
    end
    if (select[3:2] != '0 || select[7:6] != '0) begin
      merged = half_word[1];
    end else begin
      merged = half_word[0];
    end
  end

endmodule
