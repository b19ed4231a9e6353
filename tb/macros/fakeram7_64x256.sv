// Tag SRAM model
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  bit           started;

  // Clear the array on illegal use
  task automatic corrupt();
    for (int i = 0; i < 64; i++) begin
      mem[i] <= 'x;
    end
    rd_out <= 'x;
  endtask

  // The bank reset reaches the enables a few cycles after power-up, so
  // unknown enables are only reported once they have been driven known.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      started <= 1'b1;
      assert (!$isunknown(we_in))
      else $error("fakeram7_64x256: we_in unknown while ce_in is high");
      assert (!$isunknown(addr_in))
      else $error("fakeram7_64x256: addr_in unknown while ce_in is high");
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        corrupt();
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else if (ce_in === 1'b0) begin
      started <= 1'b1;
    end else begin
      assert (!started)
      else $error("fakeram7_64x256: ce_in unknown");
      corrupt();
    end
  end

endmodule
