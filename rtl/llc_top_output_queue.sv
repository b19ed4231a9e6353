// Output register with queue
module llc_top_output_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit HAS_ROOM = 1'b1,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   room,
  output logic [COUNT_WIDTH-1:0] count,

  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   out_ready
);

  localparam int STORE_COUNT_WIDTH = $clog2(DEPTH);

  logic                         take;
  logic                         head_free;
  logic                         store_push;
  logic                         store_pop;
  logic                         store_valid;
  logic [WIDTH-1:0]             store_data;
  logic [STORE_COUNT_WIDTH-1:0] store_count;

  // Refill the output register from the queue first
  always_comb begin
    take = out_valid && out_ready;
    head_free = !out_valid || take;
    store_pop = head_free && store_valid;
    store_push = push && !(head_free && !store_valid);
    count = COUNT_WIDTH'(out_valid) + COUNT_WIDTH'(store_count);
  end

  llc_top_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(DEPTH - 1),
    .COUNT_WIDTH(STORE_COUNT_WIDTH)
  ) u_store (
    .clk(clk),
    .rst_n(rst_n),
    .push(store_push),
    .push_data(push_data),
    .pop(store_pop),
    .head_valid(store_valid),
    .head_data(store_data),
    .count(store_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= store_valid || push;
    end
  end

  // Register the room for one more push, so that out_ready reaches no further
  if (HAS_ROOM) begin : gen_room
    logic [COUNT_WIDTH-1:0] count_next;

    assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(take);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        room <= 1'b0;
      end else begin
        room <= count_next < COUNT_WIDTH'(DEPTH);
      end
    end
  end else begin : gen_no_room
    assign room = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (head_free && (store_valid || push)) begin
      out_data <= store_valid ? store_data : push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && count == COUNT_WIDTH'(DEPTH) && !take));
    end
  end

endmodule
