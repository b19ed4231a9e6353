// Writeback line bookkeeping
module llc_bank_wbtags (
  input  logic        clk,
  input  logic        rst_n,
  output logic        free_any,
  output logic        free_line,
  input  logic        reserve,
  input  logic        release_line,
  input  logic        hold,
  input  logic        line,
  input  logic [46:0] hold_line,
  input  logic [1:0]  wb_free,
  input  logic [46:0] check_a,
  output logic        match_a,
  input  logic [46:0] check_b,
  output logic        match_b,
  output logic        busy
);

  logic [1:0]  reserved;
  logic [1:0]  holding;
  logic [46:0] address [2];

  // Offer the lowest free line
  assign free_any = !reserved[0] || !reserved[1];
  assign free_line = reserved[0];

  // Track each line from issue to its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      holding <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (wb_free[i]) begin
          reserved[i] <= 1'b0;
          holding[i] <= 1'b0;
        end
        if (reserve && free_line == 1'(i)) begin
          reserved[i] <= 1'b1;
        end
        if (release_line && line == 1'(i)) begin
          reserved[i] <= 1'b0;
        end
        if (hold && line == 1'(i)) begin
          holding[i] <= 1'b1;
        end
      end
    end
  end

  // Keep the line address for the line check
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (hold && line == 1'(i)) begin
        address[i] <= hold_line;
      end
    end
  end

  // Compare with the lines waiting to drain
  always_comb begin
    match_a = 1'b0;
    match_b = 1'b0;
    for (int i = 0; i < 2; i++) begin
      match_a = match_a | (holding[i] && address[i] == check_a);
      match_b = match_b | (holding[i] && address[i] == check_b);
    end
  end

  assign busy = |holding;

  // Check the line handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reserve || free_any);
      assert (!(release_line || hold) || reserved[line]);
      assert (!wb_free[0] || holding[0]);
      assert (!wb_free[1] || holding[1]);
    end
  end

endmodule
