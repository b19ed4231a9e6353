// Post-reset tag sweep
module llc_bank_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       sweeping,
  output logic [5:0] sweep_set,
  output logic       swept
);

  // Step through the sets once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_set <= '0;
    end else if (sweeping) begin
      sweep_set <= sweep_set + 6'd1;
      if (sweep_set == 6'd63) begin
        sweeping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept <= 1'b0;
    end else begin
      swept <= !sweeping;
    end
  end

endmodule
