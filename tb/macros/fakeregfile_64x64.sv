// Rank register file model
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] mem [64];
  bit          read_started;
  bit          write_started;

  // Read port
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      read_started <= 1'b1;
      assert (!$isunknown(raddr_in))
      else $error("fakeregfile_64x64: raddr_in unknown while ren_in is high");
      if ($isunknown(raddr_in)) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else if (ren_in === 1'b0) begin
      read_started <= 1'b1;
    end else begin
      assert (!read_started)
      else $error("fakeregfile_64x64: ren_in unknown");
      rdata_out <= 'x;
    end
  end

  // Write port, bit mask active high
  always @(posedge wclk) begin
    if (wen_in === 1'b1) begin
      write_started <= 1'b1;
      assert (!$isunknown(waddr_in))
      else $error("fakeregfile_64x64: waddr_in unknown while wen_in is high");
      assert (!$isunknown(wmask_in))
      else $error("fakeregfile_64x64: wmask_in unknown while wen_in is high");
      if ($isunknown(waddr_in)) begin
        for (int i = 0; i < 64; i++) begin
          mem[i] <= 'x;
        end
      end else begin
        mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
    end else if (wen_in === 1'b0) begin
      write_started <= 1'b1;
    end else begin
      assert (!write_started)
      else $error("fakeregfile_64x64: wen_in unknown");
      for (int i = 0; i < 64; i++) begin
        mem[i] <= 'x;
      end
    end
  end

endmodule
