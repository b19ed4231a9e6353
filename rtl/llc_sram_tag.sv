// Tag SRAM wrapper
module llc_sram_tag (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Check the single port
  assert property (@(posedge clk) !(rd_en === 1'b1 && wr_en === 1'b1));

endmodule
