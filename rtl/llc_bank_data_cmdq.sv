// Data command queue
module llc_bank_data_cmdq #(
  parameter int WIDTH = 101
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_command,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_command,
  output logic [2:0]       count_next
);

  logic [WIDTH-1:0] entry [0:3];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [2:0]       count;

  // Track fill level
  always_comb begin
    count_next = count + {2'b00, push} - {2'b00, pop};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  // Store commands
  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail] <= push_command;
    end
  end

  // Present the head
  always_comb begin
    head_valid = count != 3'd0;
    head_command = entry[head];
  end

  // The lookup reserves a place for every command, so these never fire
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && count == 3'd4));
      assert (!(pop && count == 3'd0));
    end
  end

endmodule
