// Bank request queue
module llc_top_bank_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [87:0] push_data,
  output logic        room,

  output logic        req_valid,
  output logic [87:0] req_data,
  input  logic        req_credit
);

  logic        credit_return;
  logic [1:0]  credits;
  logic [1:0]  credits_next;
  logic        head_full;
  logic        head_full_next;
  logic        head_keep;
  logic        head_load;
  logic        spare_valid;
  logic        spare_valid_next;
  logic [87:0] spare_data;
  logic        spare_load;
  logic        launch;

  // The head register drives the bank pins. It keeps a request that waits for
  // a credit, and reloads at the edge that ends a launch cycle.
  always_comb begin
    head_keep = head_full && !req_valid;
    head_load = !head_keep && (spare_valid || push);
    head_full_next = head_keep || spare_valid || push;
    launch = head_full_next && (credits != 2'd0 || credit_return);
    credits_next = credits + {1'b0, credit_return} - {1'b0, launch};
    spare_load = push && (head_keep || spare_valid);
    if (head_keep) begin
      spare_valid_next = spare_valid || push;
    end else begin
      spare_valid_next = spare_valid && push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 2'd2;
      head_full <= 1'b0;
      spare_valid <= 1'b0;
      req_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      credit_return <= req_credit;
      credits <= credits_next;
      head_full <= head_full_next;
      spare_valid <= spare_valid_next;
      req_valid <= launch;
      room <= !(head_full_next && spare_valid_next) || launch;
    end
  end

  // Load the head and spare entries
  always_ff @(posedge clk) begin
    if (head_load) begin
      req_data <= spare_valid ? spare_data : push_data;
    end
    if (spare_load) begin
      spare_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !room));
      assert (!(credit_return && credits == 2'd2));
    end
  end

endmodule
