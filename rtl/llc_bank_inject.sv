// Parity injection flag
module llc_bank_inject (
  input  logic clk,
  input  logic rst_n,
  input  logic inj_arm,
  input  logic qualify,
  output logic inject,
  output logic inj_done,
  output logic busy
);

  logic arm;
  logic armed;

  // Capture the arming pulse at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
    end else begin
      arm <= inj_arm;
    end
  end

  assign inject = armed & qualify;

  // Hold the flag until a qualifying tag write uses it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      inj_done <= 1'b0;
    end else begin
      armed <= (armed & !qualify) | arm;
      inj_done <= inject;
    end
  end

  assign busy = arm | inj_done;

endmodule
