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
  logic [255:0] beat_data [0:1];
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

  always_ff @(posedge clk) begin
    fill_data_q <= fill_data;
    fill_entry_q <= fill_entry;
  end

  // Store beats in arrival order
  always_ff @(posedge clk) begin
    if (fill_valid_q) begin
      beat_data[beats[0]] <= fill_data_q;
    end
    if (fill_valid_q && beats == 2'd0) begin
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
    write_data = beat_data[write_beat];
    response_data = beat_data[response_beat];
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
