// Write line slots
module llc_bank_data_wslots (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wd_valid,
  input  logic [255:0] wd_data,
  output logic         wd_credit,

  output logic         ws_valid,
  output logic         ws_slot,
  input  logic         ws_take,

  input  logic         read_slot,
  input  logic         read_beat,
  output logic [255:0] read_data,
  input  logic         free,
  input  logic         free_slot,

  output logic         busy
);

  logic         wd_valid_q;
  logic [255:0] wd_data_q;
  logic [255:0] beat_data [0:3];
  logic [1:0]   allocated;
  logic [1:0]   complete;
  logic         second_beat;
  logic         current_slot;
  logic         new_slot;
  logic         order [0:1];
  logic [1:0]   order_count;
  logic         order_head;
  logic         order_tail;
  logic         allocate;
  logic         finish;
  logic         wd_credit_q;

  // Capture the write data port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wd_valid_q <= 1'b0;
    end else begin
      wd_valid_q <= wd_valid;
    end
  end

  always_ff @(posedge clk) begin
    wd_data_q <= wd_data;
  end

  // Pick the lowest free slot for a first beat
  always_comb begin
    new_slot = allocated[0];
    allocate = wd_valid_q && !second_beat;
    finish = wd_valid_q && second_beat;
  end

  // Store beats
  always_ff @(posedge clk) begin
    if (allocate) begin
      beat_data[{new_slot, 1'b0}] <= wd_data_q;
    end
    if (finish) begin
      beat_data[{current_slot, 1'b1}] <= wd_data_q;
    end
  end

  // Track slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      complete <= '0;
      second_beat <= 1'b0;
      current_slot <= 1'b0;
      wd_credit_q <= 1'b0;
    end else begin
      if (allocate) begin
        allocated[new_slot] <= 1'b1;
        current_slot <= new_slot;
        second_beat <= 1'b1;
      end
      if (finish) begin
        complete[current_slot] <= 1'b1;
        second_beat <= 1'b0;
      end
      if (free) begin
        allocated[free_slot] <= 1'b0;
        complete[free_slot] <= 1'b0;
      end
      wd_credit_q <= free;
    end
  end

  // Keep slots in arrival order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      order_head <= 1'b0;
      order_tail <= 1'b0;
    end else begin
      order_count <= order_count + {1'b0, allocate} - {1'b0, ws_take};
      if (allocate) begin
        order_tail <= !order_tail;
      end
      if (ws_take) begin
        order_head <= !order_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order[0] <= 1'b0;
      order[1] <= 1'b0;
    end else if (allocate) begin
      order[order_tail] <= new_slot;
    end
  end

  // Offer the oldest complete line
  always_comb begin
    ws_slot = order[order_head];
    ws_valid = order_count != 2'd0 && complete[ws_slot];
  end

  // Read a beat for the array
  always_comb begin
    read_data = beat_data[{read_slot, read_beat}];
  end

  always_comb begin
    wd_credit = wd_credit_q;
    busy = wd_valid_q || allocated != 2'b00 || wd_credit_q;
  end

  // The top holds a credit for every first beat, and the lookup takes only offered lines
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && allocated == 2'b11));
      assert (!(ws_take && !ws_valid));
      assert (!(free && !allocated[free_slot]));
    end
  end

endmodule
