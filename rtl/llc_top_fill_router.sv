// Fill router
module llc_top_fill_router (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         banks_swept,

  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [255:0] mem_fill_data,
  input  logic [5:0]   mem_fill_tag,

  output logic [7:0]   bank_fill_valid,
  output logic [255:0] bank_fill_data,
  output logic [2:0]   bank_fill_entry,
  input  logic [7:0]   bank_fill_credit
);

  logic         transfer;
  logic         head_valid;
  logic [261:0] head;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [2:0]   head_bank;
  logic         second_beat;
  logic         launch;
  logic [7:0]   launch_bank;
  logic [7:0]   credit_take;
  logic [7:0]   credit_return;
  logic [7:0]   credits;

  // Three entries keep one line every two cycles with a registered ready
  always_comb begin
    transfer = mem_fill_valid && mem_fill_ready;
    count_next = count + 2'(transfer) - 2'(launch);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_fill_ready <= 1'b0;
    end else begin
      mem_fill_ready <= banks_swept && count_next != 2'd3;
    end
  end

  llc_top_fifo #(
    .WIDTH(262),
    .DEPTH(3)
  ) u_input (
    .clk(clk),
    .rst_n(rst_n),
    .push(transfer),
    .push_data({mem_fill_tag, mem_fill_data}),
    .pop(launch),
    .head_valid(head_valid),
    .head_data(head),
    .count(count)
  );

  // Start a line only with both beats in hand, so they leave back to back
  always_comb begin
    head_bank = head[261:259];
    if (second_beat) begin
      launch = 1'b1;
    end else begin
      launch = count >= 2'd2 && credits[head_bank];
    end
    launch_bank = '0;
    launch_bank[head_bank] = launch;
    credit_take = second_beat ? '0 : launch_bank;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      credit_return <= '0;
      credits <= '1;
      bank_fill_valid <= '0;
    end else begin
      if (launch) begin
        second_beat <= !second_beat;
      end
      credit_return <= bank_fill_credit;
      credits <= (credits | credit_return) & ~credit_take;
      bank_fill_valid <= launch_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      bank_fill_data <= head[255:0];
      bank_fill_entry <= head[258:256];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(second_beat && !head_valid));
      assert ((credit_return & credits) == '0);
    end
  end

endmodule
