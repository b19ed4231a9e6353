// Fill buffer
module llc_bank_data_fillbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [2:0]   fill_entry,
  output logic         fill_credit,

  output logic         fb_valid,
  output logic [2:0]   fb_entry,
  input  logic         fb_take,

  input  logic         write_beat,
  output logic [255:0] write_data,
  input  logic         response_beat,
  output logic [255:0] response_data,
  input  logic         free,

  output logic         busy
);

  logic         fill_valid_q;
  logic [255:0] fill_data_q;
  logic [2:0]   fill_entry_q;
  logic [255:0] first_beat;
  logic         hold;
  logic [1:0]   beats;
  logic         taken;
  logic         fill_credit_q;

  // Capture the fill port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= fill_valid;
    end
  end

  // Keep the second beat in the pin register, which saves a line register
  always_comb begin
    hold = beats == 2'd2 || (fill_valid_q && beats == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      fill_data_q <= fill_data;
    end
    fill_entry_q <= fill_entry;
  end

  // Store the first beat and its miss entry
  always_ff @(posedge clk) begin
    if (fill_valid_q && beats == 2'd0) begin
      first_beat <= fill_data_q;
      fb_entry <= fill_entry_q;
    end
  end

  // Track the line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      taken <= 1'b0;
      fill_credit_q <= 1'b0;
    end else begin
      if (free) begin
        beats <= '0;
        taken <= 1'b0;
      end else if (fill_valid_q) begin
        beats <= beats + 2'd1;
      end
      if (fb_take) begin
        taken <= 1'b1;
      end
      fill_credit_q <= free;
    end
  end

  always_comb begin
    fb_valid = beats == 2'd2 && !taken;
    write_data = write_beat ? fill_data_q : first_beat;
    response_data = response_beat ? fill_data_q : first_beat;
    fill_credit = fill_credit_q;
    busy = fill_valid_q || beats != 2'd0 || fill_credit_q;
  end

  // The top sends a line only against a credit
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(fill_valid_q && beats == 2'd2));
      assert (!(fb_take && !fb_valid));
      assert (!(free && !taken));
    end
  end

endmodule
