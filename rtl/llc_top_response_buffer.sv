// Column response buffer
module llc_top_response_buffer #(
  parameter int WIDTH = 290,
  parameter int LAST = 288
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [1:0]            push,
  input  logic [1:0][WIDTH-1:0] push_data,
  output logic [1:0]            credit,

  input  logic                  pop,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data
);

  logic [1:0]            queue_push;
  logic [1:0]            queue_pop;
  logic [1:0]            queue_valid;
  logic [1:0][WIDTH-1:0] queue_data;
  logic [1:0][2:0]       unused_queue_count;
  logic [1:0]            ready;
  logic                  head_free;
  logic                  side;
  logic                  load;
  logic [WIDTH-1:0]      load_data;
  logic                  locked;
  logic                  lock_side;
  logic                  south_first;

  // Queue each bank's beats beside the column. Side 0 is the north bank and
  // side 1 the south bank that faces it. Four entries a side hold the bank's
  // four credits, because a credit returns only when a beat reaches the head.
  for (genvar bank = 0; bank < 2; bank++) begin : gen_queue
    llc_top_fifo #(
      .WIDTH(WIDTH),
      .DEPTH(4),
      .COUNT_WIDTH(3)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .push(queue_push[bank]),
      .push_data(push_data[bank]),
      .pop(queue_pop[bank]),
      .head_valid(queue_valid[bank]),
      .head_data(queue_data[bank]),
      .count(unused_queue_count[bank])
    );
  end

  // Load the head from one side at a time, a whole response from each. A beat
  // that finds its queue empty goes straight to the head, so an idle column
  // adds no cycle to a hit.
  always_comb begin
    head_free = !head_valid || pop;
    ready = queue_valid | push;
    if (locked) begin
      side = lock_side;
    end else if (ready == 2'b11) begin
      side = south_first;
    end else begin
      side = ready[1];
    end
    load = head_free && ready[side];
    load_data = queue_valid[side] ? queue_data[side] : push_data[side];
    for (int bank = 0; bank < 2; bank++) begin
      queue_pop[bank] = load && side == 1'(bank) && queue_valid[bank];
      queue_push[bank] = push[bank] && !(load && side == 1'(bank) && !queue_valid[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      locked <= 1'b0;
      lock_side <= 1'b0;
      south_first <= 1'b0;
      credit <= '0;
    end else begin
      if (head_free) begin
        head_valid <= load;
      end
      if (load) begin
        locked <= !load_data[LAST];
        lock_side <= side;
      end
      if (load && load_data[LAST]) begin
        south_first <= !side;
      end
      credit[0] <= load && !side;
      credit[1] <= load && side;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_data <= load_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pop && !head_valid));
    end
  end

endmodule
