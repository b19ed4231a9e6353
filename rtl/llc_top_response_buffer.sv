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

  logic [WIDTH-1:0] tail_data [3];
  logic [1:0]       tail_read;
  logic [1:0]       tail_write;
  logic [1:0]       tail_count;
  logic             head_free;
  logic             head_load;
  logic             tail_push;
  logic             tail_pop;

  // Keep the oldest beat in the head register so the merge reads it without
  // a select. Three more beats wait behind it, so that four credits cover the
  // credit loop and one bank can return a hit every four cycles.
  always_comb begin
    head_free = !head_valid || pop;
    head_load = head_free && (tail_count != 2'd0 || push);
    tail_pop = head_free && tail_count != 2'd0;
    tail_push = push && !(head_free && tail_count == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_read <= 2'd0;
      tail_write <= 2'd0;
      tail_count <= 2'd0;
      credit <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= tail_count != 2'd0 || push;
      end
      if (tail_pop) begin
        tail_read <= tail_read == 2'd2 ? 2'd0 : tail_read + 2'd1;
      end
      if (tail_push) begin
        tail_write <= tail_write == 2'd2 ? 2'd0 : tail_write + 2'd1;
      end
      tail_count <= tail_count + {1'b0, tail_push} - {1'b0, tail_pop};
      credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_data <= tail_count != 2'd0 ? tail_data[tail_read] : push_data;
    end
    if (tail_push) begin
      tail_data[tail_write] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tail_push && tail_count == 2'd3 && !tail_pop));
      assert (!(pop && !head_valid));
    end
  end

endmodule
