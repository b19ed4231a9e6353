// Bank response buffer
module llc_top_response_buffer #(
  parameter int WIDTH = 290
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             credit,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;
  logic             head_free;

  // Keep the oldest beat in the head register so the merge reads it without
  // a select, and shift the tail forward when the head leaves.
  always_comb begin
    head_free = !head_valid || pop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_valid || push;
        tail_valid <= tail_valid && push;
      end else begin
        tail_valid <= tail_valid || push;
      end
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free && (tail_valid || push)) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
    if (push && (tail_valid || !head_free)) begin
      tail_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && head_valid && tail_valid && !pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
