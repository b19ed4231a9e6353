// Miss entries and miss requests
module llc_bank_miss (
  input  logic        clk,
  input  logic        rst_n,
  output logic        free_any,
  output logic [2:0]  free_entry,
  input  logic        reserve,
  input  logic [46:0] reserve_line,
  input  logic [3:0]  reserve_class,
  input  logic [31:0] reserve_id,
  input  logic        reserve_beat,
  input  logic        resolve,
  input  logic        resolve_miss,
  input  logic [2:0]  resolve_entry,
  input  logic        resolve_error,
  input  logic        retire,
  input  logic [2:0]  retire_entry,
  input  logic [2:0]  fill_entry,
  output logic [46:0] fill_line,
  output logic [3:0]  fill_class,
  output logic [31:0] fill_id,
  output logic        fill_beat,
  output logic        fill_error,
  input  logic [46:0] check_a,
  output logic        match_a,
  input  logic [46:0] check_b,
  output logic        match_b,
  output logic        miss_valid,
  output logic [53:0] miss_data,
  input  logic        miss_grant,
  output logic        busy
);

  logic [7:0]  used;
  logic [7:0]  pending;
  logic [46:0] line [8];
  logic [3:0]  line_class [8];
  logic [31:0] id [8];
  logic [7:0]  beat;
  logic [7:0]  error;
  logic        granted;
  logic        shown;
  logic        taken;
  logic        load;
  logic [2:0]  next_entry;

  // Offer the lowest free entry
  always_comb begin
    free_entry = '0;
    for (int i = 7; i >= 0; i--) begin
      if (!used[i]) begin
        free_entry = 3'(i);
      end
    end
  end

  assign free_any = !(&used);

  // Track each entry from issue of its read to its fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
    end else begin
      if (reserve) begin
        used[free_entry] <= 1'b1;
      end
      if (resolve && !resolve_miss) begin
        used[resolve_entry] <= 1'b0;
      end
      if (retire) begin
        used[retire_entry] <= 1'b0;
      end
    end
  end

  // Record the read at issue and its error flag at B4
  always_ff @(posedge clk) begin
    if (reserve) begin
      line[free_entry] <= reserve_line;
      line_class[free_entry] <= reserve_class;
      id[free_entry] <= reserve_id;
      beat[free_entry] <= reserve_beat;
    end
    if (resolve && resolve_miss) begin
      error[resolve_entry] <= resolve_error;
    end
  end

  // Read the entry of a waiting fill
  assign fill_line = line[fill_entry];
  assign fill_class = line_class[fill_entry];
  assign fill_id = id[fill_entry];
  assign fill_beat = beat[fill_entry];
  assign fill_error = error[fill_entry];

  // Compare with the lines of every entry in use
  always_comb begin
    match_a = 1'b0;
    match_b = 1'b0;
    for (int i = 0; i < 8; i++) begin
      match_a = match_a | (used[i] && line[i] == check_a);
      match_b = match_b | (used[i] && line[i] == check_b);
    end
  end

  // Capture the grant at the pin and pair it with the request shown then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted <= 1'b0;
      shown <= 1'b0;
    end else begin
      granted <= miss_grant;
      shown <= miss_valid;
    end
  end

  assign taken = granted & shown;

  always_comb begin
    next_entry = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pending[i]) begin
        next_entry = 3'(i);
      end
    end
  end

  // Show one waiting miss request at a time
  assign load = (!miss_valid || taken) && |pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      miss_valid <= 1'b0;
      miss_data <= '0;
    end else begin
      if (resolve && resolve_miss) begin
        pending[resolve_entry] <= 1'b1;
      end
      if (load) begin
        pending[next_entry] <= 1'b0;
        miss_valid <= 1'b1;
        miss_data <= {line_class[next_entry], next_entry, line[next_entry]};
      end else if (taken) begin
        miss_valid <= 1'b0;
      end
    end
  end

  assign busy = |pending | miss_valid | shown;

  // Check the entry handshakes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reserve || free_any);
      assert (!resolve || used[resolve_entry]);
      assert (!retire || (used[retire_entry] && !pending[retire_entry]));
    end
  end

endmodule
