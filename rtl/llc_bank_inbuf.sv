// Request input buffer
module llc_bank_inbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  input  logic [87:0] req_data,
  output logic        req_credit,
  output logic        head_valid,
  output logic [87:0] head_data,
  input  logic        pop,
  output logic        busy
);

  logic [1:0]  valid;
  logic [87:0] entry [2];
  logic        write_index;
  logic        read_index;

  // Capture requests at the pins
  always_ff @(posedge clk) begin
    if (req_valid) begin
      entry[write_index] <= req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      req_credit <= 1'b0;
    end else begin
      if (pop) begin
        valid[read_index] <= 1'b0;
        read_index <= !read_index;
      end
      if (req_valid) begin
        valid[write_index] <= 1'b1;
        write_index <= !write_index;
      end
      req_credit <= pop;
    end
  end

  assign head_valid = valid[read_index];
  assign head_data = entry[read_index];
  assign busy = |valid | req_credit;

  // Check the credit count
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!req_valid || !valid[write_index]);
      assert (!pop || head_valid);
    end
  end

endmodule
