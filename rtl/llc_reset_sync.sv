// Reset synchronizer
module llc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic sync_first;
  logic sync_last;

  // The kit's scan flip-flops have no asynchronous reset, so the pin level is
  // sampled like data and a falling pin also needs two edges to reach the output.
  always_ff @(posedge clk) begin
    sync_first <= rst_in_n;
    sync_last <= sync_first;
  end

  assign rst_out_n = sync_last;

endmodule
