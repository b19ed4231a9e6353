// Bank clock control
module llc_top_clock_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [7:0] launch,
  input  logic [7:0] bank_busy,
  input  logic [7:0] bank_swept,

  output logic [7:0] bank_clk,
  output logic [7:0] bank_rst_n,
  output logic       banks_swept
);

  localparam logic [1:0] HOLD_CYCLES = 2'd3;

  logic [7:0]      busy;
  logic [7:0]      swept;
  logic [7:0][1:0] hold;
  logic [7:0]      enable;
  logic            bank_reset_n;

  // Capture bank status. Busy resets to 1 so that no gate closes before the
  // banks have seen their reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '1;
      swept <= '0;
      banks_swept <= 1'b0;
    end else begin
      busy <= bank_busy;
      swept <= bank_swept;
      banks_swept <= swept == '1;
    end
  end

  // Keep each gate open for three cycles after the last launch toward its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= {8{HOLD_CYCLES}};
    end else begin
      for (int bank = 0; bank < 8; bank++) begin
        if (launch[bank]) begin
          hold[bank] <= HOLD_CYCLES;
        end else if (hold[bank] != '0) begin
          hold[bank] <= hold[bank] - 2'd1;
        end
      end
    end
  end

  // Open every gate during reset, while the bank is busy, and in the launch cycle
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      enable[bank] = !rst_n || busy[bank] || launch[bank] || hold[bank] != '0;
    end
  end

  // Register the reset once more for the banks
  always_ff @(posedge clk) begin
    bank_reset_n <= rst_n;
  end

  assign bank_rst_n = {8{bank_reset_n}};

  llc_clock_gate u_gate0 (
    .clk(clk),
    .enable(enable[0]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[0])
  );

  llc_clock_gate u_gate1 (
    .clk(clk),
    .enable(enable[1]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[1])
  );

  llc_clock_gate u_gate2 (
    .clk(clk),
    .enable(enable[2]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[2])
  );

  llc_clock_gate u_gate3 (
    .clk(clk),
    .enable(enable[3]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[3])
  );

  llc_clock_gate u_gate4 (
    .clk(clk),
    .enable(enable[4]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[4])
  );

  llc_clock_gate u_gate5 (
    .clk(clk),
    .enable(enable[5]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[5])
  );

  llc_clock_gate u_gate6 (
    .clk(clk),
    .enable(enable[6]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[6])
  );

  llc_clock_gate u_gate7 (
    .clk(clk),
    .enable(enable[7]),
    .test_enable(scan_en),
    .gated_clk(bank_clk[7])
  );

endmodule
