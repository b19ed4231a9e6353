// Writeback buffer
module llc_bank_data_wbbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         address_write,
  input  logic         address_line,
  input  logic [50:0]  address,
  input  logic         store,
  input  logic         store_line,
  input  logic         store_beat,
  input  logic [255:0] store_data,

  output logic         wb_valid,
  output logic [255:0] wb_data,
  output logic [50:0]  wb_addr,
  output logic         wb_last,
  input  logic         wb_grant,
  output logic [1:0]   wb_free,

  output logic         busy
);

  logic [255:0] beat_data [0:3];
  logic [50:0]  line_address [0:1];
  logic         order [0:1];
  logic [1:0]   order_count;
  logic         order_head;
  logic         order_tail;
  logic         line_done;
  logic         transfer;
  logic         finish;
  logic         advance;
  logic         start;
  logic         start_line;
  logic         load;
  logic         load_line;
  logic         load_beat;
  logic         wb_valid_q;
  logic         wb_last_q;
  logic         shown_line;
  logic [1:0]   wb_free_q;

  // Store victim beats and line addresses
  always_ff @(posedge clk) begin
    if (store) begin
      beat_data[{store_line, store_beat}] <= store_data;
    end
    if (address_write) begin
      line_address[address_line] <= address;
    end
  end

  // Queue lines once both beats are in
  always_comb begin
    line_done = store && store_beat;
  end

  always_ff @(posedge clk) begin
    if (line_done) begin
      order[order_tail] <= store_line;
    end
  end

  // The grant pin drives the output register enables directly. With a
  // registered grant the beat would still be on the pins in the next granted
  // cycle, and the two beats of a line could not go back to back.
  always_comb begin
    transfer = wb_valid_q && wb_grant;
    finish = transfer && wb_last_q;
    advance = transfer && !wb_last_q;
    start = !wb_valid_q || finish;
    start_line = finish ? order[!order_head] : order[order_head];
    if (finish) begin
      load = order_count == 2'd2;
    end else begin
      load = !wb_valid_q && order_count != 2'd0;
    end
    load_line = advance ? shown_line : start_line;
    load_beat = advance;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      order_head <= 1'b0;
      order_tail <= 1'b0;
      wb_valid_q <= 1'b0;
      wb_last_q <= 1'b0;
      wb_free_q <= '0;
    end else begin
      order_count <= order_count + {1'b0, line_done} - {1'b0, finish};
      if (line_done) begin
        order_tail <= !order_tail;
      end
      if (finish) begin
        order_head <= !order_head;
      end
      if (advance) begin
        wb_last_q <= 1'b1;
      end else if (start) begin
        wb_valid_q <= load;
        wb_last_q <= 1'b0;
      end
      wb_free_q <= '0;
      if (finish) begin
        wb_free_q[shown_line] <= 1'b1;
      end
    end
  end

  // Load the output beat
  always_ff @(posedge clk) begin
    if (load || advance) begin
      wb_data <= beat_data[{load_line, load_beat}];
      wb_addr <= line_address[load_line];
      shown_line <= load_line;
    end
  end

  always_comb begin
    wb_valid = wb_valid_q;
    wb_last = wb_last_q;
    wb_free = wb_free_q;
    busy = order_count != 2'd0 || wb_free_q != 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(line_done && order_count == 2'd2 && !finish));
    end
  end

endmodule
