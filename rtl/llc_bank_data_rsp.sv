// Response output register
module llc_bank_data_rsp (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat,
  input  logic         from_fill,
  input  logic         zero,
  input  logic [255:0] array_data,
  input  logic [255:0] fill_data,
  input  logic [31:0]  id,
  input  logic         last,
  input  logic         error,

  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [31:0]  rsp_id,
  output logic         rsp_last,
  output logic         rsp_error
);

  logic rsp_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= 1'b0;
      rsp_last <= 1'b0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid_q <= beat;
      if (beat) begin
        rsp_last <= last;
        rsp_error <= error;
      end
    end
  end

  // Load the beat
  always_ff @(posedge clk) begin
    if (beat) begin
      if (zero) begin
        rsp_data <= '0;
      end else if (from_fill) begin
        rsp_data <= fill_data;
      end else begin
        rsp_data <= array_data;
      end
      rsp_id <= id;
    end
  end

  always_comb begin
    rsp_valid = rsp_valid_q;
  end

endmodule
