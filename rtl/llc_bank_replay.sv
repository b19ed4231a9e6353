// Replay queue
module llc_bank_replay (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [88:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [88:0] head_data,
  output logic        full,
  input  logic [46:0] check_line,
  output logic        check_match,
  output logic        busy
);

  logic [3:0]  valid;
  logic [88:0] entry [4];
  logic [2:0]  count;
  logic [2:0]  tail;

  // Keep the head in entry 0 so that B0 reads it without a multiplexer
  assign tail = count - 3'(pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && tail == 3'(i)) begin
        entry[i] <= push_data;
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= tail + 3'(push);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      valid[i] = count > 3'(i);
    end
  end

  assign head_valid = valid[0];
  assign head_data = entry[0];
  assign full = valid[3];
  assign busy = valid[0];

  // Compare a new request with every entry
  always_comb begin
    check_match = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check_match = check_match | (valid[i] && entry[i][47:1] == check_line);
    end
  end

  // Check the queue bounds
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !full);
      assert (!pop || head_valid);
    end
  end

endmodule
