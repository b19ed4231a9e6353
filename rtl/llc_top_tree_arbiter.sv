// Round-robin arbiter by spine halves
module llc_top_tree_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] request,
  input  logic       advance,
  output logic [7:0] grant
);

  logic [3:0] column_request;
  logic [3:0] column_south;
  logic [1:0] half_request;
  logic [1:0] half_odd;
  logic       east;
  logic [3:0] column_priority;
  logic [1:0] half_priority;
  logic       top_priority;

  // Choose between facing banks, then columns, then halves. Bank c of the
  // north row faces bank c + 4 of the south row, and columns 0 and 1 form
  // the west half. A priority bit set to 1 favours the south bank, the odd
  // column or the east half.
  always_comb begin
    for (int column = 0; column < 4; column++) begin
      column_request[column] = request[column] || request[column + 4];
      column_south[column] = request[column + 4] && (!request[column] || column_priority[column]);
    end
    for (int half = 0; half < 2; half++) begin
      half_request[half] = column_request[2 * half] || column_request[2 * half + 1];
      half_odd[half] = column_request[2 * half + 1] && (!column_request[2 * half] || half_priority[half]);
    end
    east = half_request[1] && (!half_request[0] || top_priority);
    for (int bank = 0; bank < 8; bank++) begin
      grant[bank] = request[bank]
                 && (bank[1] == east)
                 && (bank[0] == half_odd[bank / 2 % 2])
                 && (bank[2] == column_south[bank % 4]);
    end
  end

  // Turn each level that granted toward the side it passed over
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_priority <= '0;
      half_priority <= '0;
      top_priority <= 1'b0;
    end else if (advance && grant != '0) begin
      for (int column = 0; column < 4; column++) begin
        if (grant[column] || grant[column + 4]) begin
          column_priority[column] <= grant[column];
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (grant[2 * half] || grant[2 * half + 1] || grant[2 * half + 4] || grant[2 * half + 5]) begin
          half_priority[half] <= grant[2 * half] || grant[2 * half + 4];
        end
      end
      top_priority <= grant[1:0] != '0 || grant[5:4] != '0;
    end
  end

endmodule
