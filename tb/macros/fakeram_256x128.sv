// Data SRAM model
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic         checking;

  // Arm the pin checks once ce_in is first driven, which is when the reset reaches the wrapper
  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!$isunknown(ce_in)) begin
      checking <= 1'b1;
    end
  end

  // Check the control pins
  always @(posedge clk) begin
    if (checking) begin
      assert (!$isunknown(ce_in))
        else $error("%m: ce_in is %b", ce_in);
      if (ce_in === 1'b1) begin
        assert (!$isunknown(we_in))
          else $error("%m: we_in is %b with ce_in high", we_in);
        assert (!$isunknown(addr_in))
          else $error("%m: addr_in is %h with ce_in high", addr_in);
      end
    end
  end

  // Read the old word and replace it on a write
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        rd_out <= 'x;
      end else begin
        rd_out <= mem[addr_in];
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
